#!/usr/bin/env python3
"""Cell kinds of the control logic in a synthesized netlist.

Control logic is the fan-in of the control units' registers (register file, register port, sequencer, reset
stretcher, hole counters), traced back through combinational cells to the first register or port. The table
ranks the cell functions (name without drive strength and Vt) by count, and gives the flops' masters. Used by the
specification's section Spare cells and port buffers for the spare clusters' kinds.
"""
import argparse
import collections
import re
import sys

INST = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def function(master):
    return re.sub(r"(x\d+\w*|xp\d+\w*)?_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--units", default="u_regs.,u_reg_port.,u_sequencer.,u_reset.,u_hole_count.")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = {}
    driver = {}
    for match in INST.finditer(text):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        conns = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)}
        cells[name] = (master, conns)
        for pin, net in conns.items():
            if pin in OUTPUTS and net:
                driver[net] = name
    if not cells:
        sys.exit("no cells read from %s" % args.netlist)
    units = tuple(args.units.split(","))
    sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
    flops = [name for name, (master, _) in cells.items() if name.startswith(units) and sequential.match(master)]
    if not flops:
        sys.exit("no control register found for %s" % args.units)
    seen = set()
    pending = []
    for flop in flops:
        for pin, net in cells[flop][1].items():
            if pin not in OUTPUTS:
                pending.append(net)
    while pending:
        net = pending.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        master, conns = cells[name]
        if sequential.match(master):
            continue
        seen.add(name)
        pending.extend(net for pin, net in conns.items() if pin not in OUTPUTS)
    kinds = collections.Counter(function(cells[name][0]) for name in seen)
    masters = collections.Counter(cells[name][0] for name in flops)
    total = sum(kinds.values())
    print("control registers: %d (%s)" % (len(flops), ", ".join("%s %d" % item for item in masters.most_common())))
    print("control logic cells: %d" % total)
    print("%-10s %6s %6s" % ("function", "cells", "share"))
    for kind, count in kinds.most_common(args.top):
        print("%-10s %6d %5.1f%%" % (kind, count, 100.0 * count / total))


if __name__ == "__main__":
    main()
