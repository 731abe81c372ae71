#!/usr/bin/env python3
"""Functional ECO patch from a synthesized netlist into a routed one.

Registers of the synthesized netlist of the patched RTL are matched to the routed netlist by name. Both netlists
are simulated on the same random values of registers, macros and inputs, 64-bit words at a time, with the cell
functions of the Liberty files. A register that only the new netlist has is new, and one whose data inputs
compute another function is changed. The fan-in cone of each is copied into the routed netlist, where every net
whose simulated values match a routed net is taken from the routed netlist instead. A changed register keeps its
routed gates where the two cones have the same cells, and only the inputs that differ are rewired. The result is
a Tcl script of database edits and a JSON record; equivalence of the patched netlist is proved afterwards.
"""

import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

import numpy as np

# Each source gets 64 words of even odds, 64 of mostly zeros and 64 of mostly ones, so that wide AND and OR terms
# are seen both ways.
FAMILIES = (0.5, 0.05, 0.95)
WORDS = 64 * len(FAMILIES)
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)

# Scan and clock pins are not compared, and scan_en is held at 0 as in functional mode.
SKIPPED_INPUT_PINS = {"CLK", "SE", "SI", "clk"}
HELD_PORTS = {"scan_en": 0}
# A net whose values are almost constant says little about its function, so such nets are copied, not matched.
MIN_ONES = 16


# Liberty

def read_liberty(paths):
    """Cell name -> {'outputs': {pin: function or None}, 'inputs': [pins], 'sequential': bool}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            depth = 0
            cell_depth = None
            pin = None
            pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = {"outputs": {}, "inputs": [], "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                    if match and pin is None:
                        pin = {"name": match.group(2), "direction": None, "function": None}
                        pin_depth = depth
                    elif re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped) or \
                            "clock_gating_integrated_cell" in stripped:
                        cell["sequential"] = True
                    elif pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                        if match and depth == pin_depth + 1:
                            pin["direction"] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match and depth == pin_depth + 1:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    expression = text.strip()
    if expression in ("0", "1"):
        return None, expression
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# Netlists

def unescape(name):
    """Name as the database keeps it: brackets of an escaped identifier stay escaped, a bus bit's do not."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def split_connection(text):
    """A connection's nets, most significant first, with constants as '1'b0' and '1'b1'."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = []
        for item in re.split(r",(?![^\[]*\])", text[1:-1]):
            parts.extend(split_connection(item))
        return parts
    return [unescape(text)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.insts = {}       # name -> (master, {pin: net})
        self.order = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split(" ", 1)[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
                names = [unescape(n) for n in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword in ("wire", "assign", "supply0", "supply1"):
                if keyword == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise SystemExit(f"{path}: cannot read statement: {statement[:120]}")
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                nets = split_connection(pin_match.group(2))
                if len(nets) == 1:
                    pins[pin_match.group(1)] = nets[0]
                elif nets:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin_match.group(1)}[{index}]"] = net
            self.insts[name] = (master, pins)
            self.order.append(name)

    def index(self, library):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("", port)
        for name in self.order:
            master, pins = self.insts[name]
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"{self.path}: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell["outputs"] or pin in cell["outputs"]:
                    if net in self.driver:
                        raise SystemExit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("", port))


def source_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    rng = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    parts = []
    for odds in FAMILIES:
        bits = (rng.random((64, 64)) < odds).astype(np.uint64)
        parts.append((bits * weights).sum(axis=1, dtype=np.uint64))
    return np.concatenate(parts)


def simulate(netlist, library, compiled):
    """Values of every net: sources random by name, combinational cells by their functions."""
    values = {}
    zeros = np.zeros(WORDS, dtype=np.uint64)
    ones = np.full(WORDS, ALL_ONES, dtype=np.uint64)
    values["1'b0"] = zeros
    values["1'b1"] = ones
    for port in netlist.inputs:
        held = HELD_PORTS.get(port.split("[")[0])
        values[port] = (ones if held else zeros) if held is not None else source_value("port:" + port)
    waiting = {}
    ready = collections.deque()
    for name in netlist.order:
        master, pins = netlist.insts[name]
        cell = library[master]
        if cell["sequential"] or not cell["outputs"] or any(f is None for f in cell["outputs"].values()):
            for pin, net in pins.items():
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    values[net] = source_value(f"reg:{name}/{pin}")
            continue
        needed = {net for pin, net in pins.items() if pin in cell["inputs"]}
        waiting[name] = needed
    for name, needed in waiting.items():
        if all(net in values for net in needed):
            ready.append(name)
    pending = {}
    for name, needed in waiting.items():
        for net in needed:
            pending.setdefault(net, []).append(name)
    remaining = {name: sum(1 for net in needed if net not in values) for name, needed in waiting.items()}
    done = set()
    while ready:
        name = ready.popleft()
        if name in done:
            continue
        done.add(name)
        master, pins = netlist.insts[name]
        cell = library[master]
        for out_pin, function in cell["outputs"].items():
            net = pins.get(out_pin)
            if net is None:
                continue
            names, code = compiled[function]
            if names is None:
                values[net] = ones if code == "1" else zeros
            else:
                env = {n: values[pins[n]] for n in names}
                values[net] = eval(code, {}, env)
            for load in pending.get(net, []):
                remaining[load] -= 1
                if remaining[load] == 0:
                    ready.append(load)
    unevaluated = [name for name in waiting if name not in done]
    if unevaluated:
        raise SystemExit(f"{netlist.path}: {len(unevaluated)} cells not evaluated (a loop or an undriven net), "
                         f"such as {unevaluated[:3]}")
    return values


def signature(value):
    return value.tobytes()


def ones_count(value):
    return int(sum(bin(int(word)).count("1") for word in value))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--routed", required=True, help="routed netlist of the start database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L", help="cell for each tap on a routed net")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--scan-twin", default="", help="PATTERN=REPLACEMENT from a register's cell to its scan twin")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    compiled = {}
    for cell in library.values():
        for function in cell["outputs"].values():
            if function is not None and function not in compiled:
                compiled[function] = compile_function(function)

    routed = Netlist(args.routed)
    synth = Netlist(args.synth)
    routed.index(library)
    synth.index(library)
    routed_values = simulate(routed, library, compiled)
    synth_values = simulate(synth, library, compiled)

    def is_register(netlist, name):
        master = netlist.insts[name][0]
        cell = library[master]
        return cell["sequential"] or any(f is None for f in cell["outputs"].values())

    synth_registers = [n for n in synth.order if is_register(synth, n)]
    routed_registers = {n for n in routed.order if is_register(routed, n)}
    new_registers = [n for n in synth_registers if n not in routed_registers]
    changed = []
    for name in synth_registers:
        if name not in routed_registers:
            continue
        _, synth_pins = synth.insts[name]
        _, routed_pins = routed.insts[name]
        for pin, net in synth_pins.items():
            if pin in SKIPPED_INPUT_PINS or synth.driver.get(net, (None, None))[0] == name:
                continue
            if pin not in library[synth.insts[name][0]]["inputs"] and pin.split("[")[0] not in \
                    library[synth.insts[name][0]]["inputs"]:
                continue
            routed_net = routed_pins.get(pin)
            if routed_net is None:
                raise SystemExit(f"register {name} has no pin {pin} in the routed netlist")
            if signature(synth_values[net]) != signature(routed_values[routed_net]):
                changed.append((name, pin))
    missing = [n for n in routed_registers if n not in set(synth_registers)
               and not routed.insts[n][0].startswith(("DLL", "ICG"))]
    outputs_changed = [p for p in synth.outputs if not p.startswith("scan_out")
                       and signature(synth_values[p]) != signature(routed_values[p])]

    # Routed nets by their values, for the nets of the new cones that already exist
    clock_like = set()
    for name in routed.order:
        master, pins = routed.insts[name]
        for pin in ("CLK", "GCLK"):
            if pin in pins and library[master]["sequential"] is False:
                pass
    by_value = {}
    for net, value in routed_values.items():
        if net.startswith("1'b"):
            continue
        by_value.setdefault(signature(value), []).append(net)

    edits = []            # Tcl lines
    created_insts = []
    created_nets = []
    taps = {}             # routed net -> tap net name
    reused = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}_{counter[0]}"

    def tap(routed_net):
        if routed_net not in taps:
            buffer_name = new_name("tap")
            tap_net = buffer_name + "_net"
            taps[routed_net] = tap_net
            created_insts.append({"name": buffer_name, "master": args.buffer, "kind": "tap",
                                  "pins": {"A": routed_net, "Y": tap_net}})
            created_nets.append(tap_net)
        return taps[routed_net]

    resolved = {}
    register_nets = {}

    def support(netlist, net, limit=256):
        """Registers, macros and inputs that a net reads, or None past the limit"""
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            inst, pin = netlist.driver.get(current, (None, None))
            if inst is None:
                continue
            if inst == "":
                found.add("port:" + current)
            elif is_register(netlist, inst):
                found.add(f"reg:{inst}/{pin}")
            else:
                master, pins = netlist.insts[inst]
                stack.extend(pins[p] for p in library[master]["inputs"])
            if len(found) > limit:
                return None
        return frozenset(found)

    def register_net(inst, pin):
        if (inst, pin) not in register_nets:
            register_nets[(inst, pin)] = f"{args.prefix}reg_{len(register_nets) + 1}_{pin}"
        return register_nets[(inst, pin)]

    def resolve(net):
        """Net of the patched netlist that carries the synthesized net, as (net, is_routed)"""
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            result = (net, False)
        else:
            inst, pin = synth.driver.get(net, (None, None))
            if inst is None:
                raise SystemExit(f"synthesized net {net} has no driver")
            if inst == "":
                result = (net, True)
            elif is_register(synth, inst):
                if inst in routed_registers:
                    result = (routed.insts[inst][1][pin], True)
                else:
                    result = (register_net(inst, pin), False)
            else:
                value = synth_values[net]
                count = ones_count(value)
                candidates = by_value.get(signature(value), []) \
                    if MIN_ONES <= count <= WORDS * 64 - MIN_ONES else []
                # A net is only taken over if it reads the same registers and inputs, so that
                # values that the patterns never reach (a rare register address, say) cannot
                # hide a difference.
                wanted = support(synth, net)
                candidates = [c for c in candidates if wanted is not None and support(routed, c) == wanted]
                if candidates:
                    chosen = sorted(candidates, key=lambda n: (len(routed.loads.get(n, [])), n))[0]
                    reused[net] = chosen
                    result = (chosen, True)
                else:
                    master, pins = synth.insts[inst]
                    cell = library[master]
                    copy_name = new_name("cell")
                    copy_pins = {}
                    for input_pin in cell["inputs"]:
                        source, is_routed = resolve(pins[input_pin])
                        copy_pins[input_pin] = tap(source) if is_routed else source
                    out_net = None
                    for output_pin in cell["outputs"]:
                        if output_pin in pins:
                            copy_net = copy_name + "_" + output_pin
                            copy_pins[output_pin] = copy_net
                            created_nets.append(copy_net)
                            if pins[output_pin] == net:
                                out_net = copy_net
                            resolved[pins[output_pin]] = (copy_net, False)
                    created_insts.append({"name": copy_name, "master": master, "kind": "logic",
                                          "source": inst, "pins": copy_pins})
                    result = (out_net, False)
        resolved[net] = result
        return result

    # New registers, with their data inputs
    new_flops = []
    for name in new_registers:
        master, pins = synth.insts[name]
        cell = library[master]
        flop_pins = {}
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if pin in cell["outputs"] or base in cell["outputs"]:
                out_net = register_net(name, pin)
                flop_pins[pin] = out_net
            elif pin in SKIPPED_INPUT_PINS:
                flop_pins[pin] = net
        twin = master
        if args.scan_twin:
            pattern, replacement = args.scan_twin.split("=", 1)
            twin = re.sub(pattern, replacement, master)
            if twin not in library:
                raise SystemExit(f"no scan twin {twin} for {master}")
        created_insts.append({"name": name, "master": twin, "kind": "register", "pins": flop_pins})
        new_flops.append(name)
    for name in new_registers:
        master, pins = synth.insts[name]
        entry = next(e for e in created_insts if e["name"] == name)
        for pin, net in pins.items():
            if pin in SKIPPED_INPUT_PINS or pin in entry["pins"]:
                continue
            source, is_routed = resolve(net)
            entry["pins"][pin] = tap(source) if is_routed else source
    for (inst, pin), net in register_nets.items():
        if net not in created_nets:
            created_nets.append(net)

    # Changed registers: keep the routed cone where its cells match, rewire what differs
    rewires = []          # (instance, pin, new net)
    kept_gates = []

    def buffer_cell(master):
        cell = library[master]
        if cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        function = next(iter(cell["outputs"].values()))
        return function == cell["inputs"][0] and cell["inputs"][0]

    def inverter_cell(master):
        cell = library[master]
        if cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        function = next(iter(cell["outputs"].values()))
        return function.replace(" ", "") in ("(!%s)" % cell["inputs"][0], "!%s" % cell["inputs"][0]) \
            and cell["inputs"][0]

    def exclusive(routed_net, load):
        return routed.loads.get(routed_net, []) == [load]

    def rectify(load, routed_net, synth_net):
        """Make the routed net at the given load pin carry the synthesized net's function."""
        if signature(routed_values[routed_net]) == signature(synth_values[synth_net]):
            return
        routed_inst, routed_pin = routed.driver.get(routed_net, (None, None))
        synth_inst, synth_pin = synth.driver.get(synth_net, (None, None))
        # through the routed buffers that the net alone drives
        while routed_inst and exclusive(routed_net, load) and buffer_cell(routed.insts[routed_inst][0]):
            input_pin = buffer_cell(routed.insts[routed_inst][0])
            load = (routed_inst, input_pin)
            routed_net = routed.insts[routed_inst][1][input_pin]
            routed_inst, routed_pin = routed.driver.get(routed_net, (None, None))
        if routed_inst and synth_inst and exclusive(routed_net, load) \
                and not is_register(routed, routed_inst) and not is_register(synth, synth_inst):
            routed_cell = library[routed.insts[routed_inst][0]]
            synth_cell = library[synth.insts[synth_inst][0]]
            if routed_cell["outputs"] == synth_cell["outputs"] and routed_pin == synth_pin \
                    and len(routed_cell["outputs"]) == 1:
                kept_gates.append(routed_inst)
                for pin in synth_cell["inputs"]:
                    rectify((routed_inst, pin), routed.insts[routed_inst][1][pin], synth.insts[synth_inst][1][pin])
                return
        if routed_inst and exclusive(routed_net, load) and not is_register(routed, routed_inst) \
                and substitute(routed_inst, routed_pin, synth_net):
            return
        source, is_routed = resolve(synth_net)
        rewires.append((load[0], load[1], tap(source) if is_routed else source, routed_net))

    def cone_nets(net, limit=600):
        found, queue = [], collections.deque([net])
        seen = {net}
        while queue and len(found) < limit:
            current = queue.popleft()
            inst = synth.driver.get(current, (None, None))[0]
            if not inst or is_register(synth, inst):
                continue
            master, pins = synth.insts[inst]
            for pin in library[master]["inputs"]:
                source = pins[pin]
                if source not in seen and not source.startswith("1'b"):
                    seen.add(source)
                    found.append(source)
                    queue.append(source)
        return found

    def rewire_input(inst, input_net, source):
        """Connect the source where the gate read input_net, ahead of buffers that only fed this gate."""
        loads = [(inst, pin) for pin, net in routed.insts[inst][1].items() if net == input_net
                 and pin in library[routed.insts[inst][0]]["inputs"]]
        inverted = False
        while True:
            driver = routed.driver.get(input_net, ("", ""))[0]
            if not driver or sorted(routed.loads.get(input_net, [])) != sorted(loads):
                break
            pin = buffer_cell(routed.insts[driver][0]) or inverter_cell(routed.insts[driver][0])
            if not pin:
                break
            inverted ^= bool(inverter_cell(routed.insts[driver][0]))
            loads = [(driver, pin)]
            input_net = routed.insts[driver][1][pin]
        if inverted:
            inverter = new_name("cell")
            created_insts.append({"name": inverter, "master": args.inverter, "kind": "logic",
                                  "source": "inverted " + source, "pins": {"A": source, "Y": inverter + "_Y"}})
            created_nets.append(inverter + "_Y")
            source = inverter + "_Y"
        for load_inst, load_pin in loads:
            rewires.append((load_inst, load_pin, source, input_net))

    def substitute(routed_inst, routed_pin, synth_net):
        """Rewire one input net of a routed gate so that its output carries the synthesized net's function."""
        master, pins = routed.insts[routed_inst]
        names, code = compiled[library[master]["outputs"][routed_pin]]
        if names is None:
            return False
        target = signature(synth_values[synth_net])
        candidates = cone_nets(synth_net)
        for input_net in sorted({pins[n] for n in names}):
            for candidate in candidates:
                for inverted in (False, True):
                    value = synth_values[candidate]
                    if inverted:
                        value = ~value
                    env = {n: (value if pins[n] == input_net else routed_values[pins[n]]) for n in names}
                    if signature(eval(code, {}, env)) != target:
                        continue
                    source, is_routed = resolve(candidate)
                    source = tap(source) if is_routed else source
                    if inverted:
                        inverter = new_name("cell")
                        created_insts.append({"name": inverter, "master": args.inverter, "kind": "logic",
                                              "source": "inverted " + candidate,
                                              "pins": {"A": source, "Y": inverter + "_Y"}})
                        created_nets.append(inverter + "_Y")
                        source = inverter + "_Y"
                    rewire_input(routed_inst, input_net, source)
                    substituted.append(f"{routed_inst}/{input_net}")
                    return True
        # A two-input gate of nets near the top of the cone
        near = candidates[:40]
        gates = [("AND2x2_ASAP7_75t_L", lambda a, b: a & b), ("OR2x2_ASAP7_75t_L", lambda a, b: a | b),
                 ("NAND2x1_ASAP7_75t_L", lambda a, b: ~(a & b)), ("NOR2x1_ASAP7_75t_L", lambda a, b: ~(a | b))]
        for input_net in sorted({pins[n] for n in names}):
            for first in range(len(near)):
                for second in range(first + 1, len(near)):
                    for gate_master, gate in gates:
                        value = gate(synth_values[near[first]], synth_values[near[second]])
                        env = {n: (value if pins[n] == input_net else routed_values[pins[n]]) for n in names}
                        if signature(eval(code, {}, env)) != target:
                            continue
                        gate_name = new_name("cell")
                        gate_pins = {"Y": gate_name + "_Y"}
                        for gate_pin, net in (("A", near[first]), ("B", near[second])):
                            source, is_routed = resolve(net)
                            gate_pins[gate_pin] = tap(source) if is_routed else source
                        created_insts.append({"name": gate_name, "master": gate_master, "kind": "logic",
                                              "source": f"{near[first]} {near[second]}", "pins": gate_pins})
                        created_nets.append(gate_name + "_Y")
                        rewire_input(routed_inst, input_net, gate_name + "_Y")
                        substituted.append(f"{routed_inst}/{input_net} by a gate")
                        return True
        return False

    substituted = []
    for name, pin in changed:
        rectify((name, pin), routed.insts[name][1][pin], synth.insts[name][1][pin])

    # Routed gates that nothing reads any more
    rewired_pins = {(inst, pin) for inst, pin, _, _ in rewires}
    load_count = {net: len([l for l in loads if l not in rewired_pins]) for net, loads in routed.loads.items()}
    for net in taps:
        load_count[net] = load_count.get(net, 0) + 1
    dead = []
    queue = [routed.driver.get(old_net, ("", ""))[0] for _, _, _, old_net in rewires]
    seen = set()
    while queue:
        inst = queue.pop()
        if inst in seen or inst == "":
            continue
        master, pins = routed.insts[inst]
        cell = library[master]
        if is_register(routed, inst):
            continue
        outputs = [net for pin, net in pins.items() if pin in cell["outputs"]]
        if outputs and all(load_count.get(net, 0) == 0 for net in outputs):
            seen.add(inst)
            dead.append(inst)
            for pin in cell["inputs"]:
                net = pins[pin]
                load_count[net] -= 1
                driver = routed.driver.get(net, (None, None))[0]
                if driver:
                    queue.append(driver)
        # a rewired gate is looked at once its old driver was

    # Tcl edits
    lines = ["# ECO netlist patch, written by scripts/eco_patch.py", "set block [ord::get_db_block]",
             "set db [ord::get_db]", ""]
    lines.append("proc eco_net {name} {")
    lines.append("  set net [[ord::get_db_block] findNet $name]")
    lines.append("  if {$net eq \"NULL\"} { set net [odb::dbNet_create [ord::get_db_block] $name] }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc eco_routed_net {name} {")
    lines.append("  set net [[ord::get_db_block] findNet $name]")
    lines.append("  if {$net eq \"NULL\"} { utl::error ECO 1 \"routed net $name is missing\" }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc eco_inst {name master} {")
    lines.append("  set cell [[ord::get_db] findMaster $master]")
    lines.append("  if {$cell eq \"NULL\"} { utl::error ECO 2 \"no cell $master\" }")
    lines.append("  return [odb::dbInst_create [ord::get_db_block] $cell $name]")
    lines.append("}")
    lines.append("proc eco_pin {inst pin} {")
    lines.append("  set iterm [$inst findITerm $pin]")
    lines.append("  if {$iterm eq \"NULL\"} { utl::error ECO 3 \"[$inst getName] has no pin $pin\" }")
    lines.append("  return $iterm")
    lines.append("}")
    lines.append("")

    routed_nets = set(routed_values)

    def tcl_net(net):
        if net in routed_nets:
            return f"[eco_routed_net {{{net}}}]"
        return f"[eco_net {{{net}}}]"

    constants = []
    for entry in created_insts:
        lines.append(f"set inst [eco_inst {{{entry['name']}}} {entry['master']}]")
        for pin, net in sorted(entry["pins"].items()):
            if net.startswith("1'b"):
                constants.append((entry["name"], pin, net))
                continue
            lines.append(f"[eco_pin $inst {pin}] connect {tcl_net(net)}")
    for inst, pin, net, _ in rewires:
        lines.append(f"set iterm [eco_pin [$block findInst {{{inst}}}] {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {tcl_net(net)}")
    for inst in dead:
        lines.append(f"odb::dbInst_destroy [$block findInst {{{inst}}}]")
    def tcl_list(names):
        return "[list " + " ".join("{%s}" % n for n in names) + "]"
    lines.append("")
    lines.append("set eco_new_cells " + tcl_list([e["name"] for e in created_insts]))
    lines.append("set eco_new_flops " + tcl_list(new_flops))
    lines.append("set eco_released_nets " + tcl_list(sorted({old_net for _, _, _, old_net in rewires})))
    lines.append("set eco_tap_buffers " + tcl_list([e["name"] for e in created_insts if e["kind"] == "tap"]))
    if constants:
        raise SystemExit(f"constant connections are not handled: {constants[:5]}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    record = {
        "routed": args.routed,
        "synth": args.synth,
        "patterns": WORDS * 64,
        "new_registers": new_registers,
        "changed_register_pins": [f"{n}/{p}" for n, p in changed],
        "registers_only_in_routed": sorted(missing),
        "outputs_changed": outputs_changed,
        "cells_added": len(created_insts),
        "cells_added_by_kind": dict(collections.Counter(e["kind"] for e in created_insts)),
        "taps": len(taps),
        "tapped_nets": sorted(taps),
        "nets_reused": len(reused),
        "reused_nets": reused,
        "rewired_pins": [f"{i}/{p}" for i, p, _, _ in rewires],
        "substituted_inputs": substituted,
        "routed_gates_kept_on_changed_cones": len(kept_gates),
        "dead_routed_gates_removed": dead,
        "new_flops": new_flops,
        "instances": created_insts,
    }
    json.dump(record, open(args.record, "w"), indent=1)
    print(f"new registers {len(new_registers)}, changed register pins {len(changed)}, "
          f"cells added {len(created_insts)} {record['cells_added_by_kind']}, taps {len(taps)}, "
          f"nets reused {len(reused)}, pins rewired {len(rewires)}, routed gates kept {len(kept_gates)}, "
          f"dead routed gates {len(dead)}, outputs changed {len(outputs_changed)}, "
          f"registers only in the routed netlist {len(missing)}")
    if outputs_changed:
        print("outputs whose function changed: " + " ".join(outputs_changed[:10]))
    if missing:
        print("registers only in the routed netlist: " + " ".join(sorted(missing)[:10]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
