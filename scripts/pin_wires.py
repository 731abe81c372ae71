#!/usr/bin/env python3
"""Wire delay between each port of the routed block and its first cell, from the extraction."""

import argparse
import gzip
import heapq
import re
import statistics
import sys
import traceback
from collections import defaultdict


class InputError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", encoding="utf-8", errors="replace")
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def count(items, noun):
    number = items if isinstance(items, int) else len(items)
    return f"{number} {noun}" + ("" if number == 1 else "s")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def interface_of(port):
    for prefix, interface in (("cam_a_", "camera A"), ("eye_", "eye"), ("cam_b_", "camera B")):
        if port.startswith(prefix):
            return interface
    return "west"


INTERFACES = ("camera A", "eye", "camera B", "west")


def layer_order(name):
    digits = re.sub(r"\D", "", name)
    return (re.sub(r"\d", "", name), int(digits) if digits else 0)


# DEF

def def_statements(lines):
    """Yield the tokens of each '- name ... ;' statement until the section's END line."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            return
        tokens.extend(words)
        if tokens[-1] == ";":
            yield tokens
            tokens = []
    raise InputError("DEF ends inside a section")


def orient_offset(dx, dy, orient):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FW": (-dy, -dx), "FE": (dy, dx),
    }[orient]


def read_pin(tokens):
    name = plain(tokens[1])
    pin = {"name": name, "net": name, "direction": "INPUT", "use": "SIGNAL", "at": None}
    offset = (0.0, 0.0)
    ports = 0
    index = 2
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word != "+":
            index += 1
            continue
        if following == "NET":
            pin["net"] = plain(tokens[index + 2])
        elif following == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif following == "USE":
            pin["use"] = tokens[index + 2]
        elif following == "PORT":
            ports += 1
        elif following == "LAYER" and ports <= 1 and pin["at"] is None:
            numbers = []
            scan = index + 3
            while len(numbers) < 4 and scan < len(tokens):
                if tokens[scan] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    scan += 2
                    continue
                if tokens[scan] not in ("(", ")"):
                    numbers.append(float(tokens[scan]))
                scan += 1
            offset = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
        elif following in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
            x, y, orient = float(tokens[index + 3]), float(tokens[index + 4]), tokens[index + 6]
            dx, dy = orient_offset(offset[0], offset[1], orient)
            pin["at"] = (x + dx, y + dy)
        index += 2
    return pin


ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def route_length(tokens):
    """Wire length in DEF units per layer, from the routing statements of one net."""
    lengths = defaultdict(float)
    layer = None
    last = None
    index = 0
    starting = False
    while index < len(tokens):
        word = tokens[index]
        if word in ROUTE_KEYWORDS or word == "NEW":
            starting = True
            last = None
            index += 1
            continue
        if starting:
            layer = word
            starting = False
            index += 1
            continue
        if word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise InputError(f"routing point {' '.join(tokens[index:close + 1])} is not understood")
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            index = tokens.index(")", index) + 1
        elif word == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            last = (x, y)
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            # a via or TAPER: the path goes on from the same point
            index += 1
    return lengths


def read_net(tokens):
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
        index = close + 1
    routing = []
    in_route = False
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and index + 1 < len(tokens):
            in_route = tokens[index + 1] in ROUTE_KEYWORDS
            if in_route:
                routing.append(tokens[index + 1])
            index += 2
            continue
        if word == ";":
            break
        if in_route:
            routing.append(word)
        index += 1
    return connections, route_length(routing)


def read_def(path):
    design = None
    units = None
    pins = {}
    nets = {}
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif keyword == "PINS":
                for tokens in def_statements(lines):
                    pin = read_pin(tokens)
                    if pin["use"] not in ("POWER", "GROUND"):
                        pins[pin["name"]] = pin
            elif keyword == "NETS":
                if not pins:
                    raise InputError(f"{path}: NETS come before PINS, or no signal pin is listed")
                wanted = {pin["net"] for pin in pins.values()}
                for tokens in def_statements(lines):
                    name = plain(tokens[1])
                    if name in wanted:
                        nets[name] = read_net(tokens)
                break
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not pins:
        raise InputError(f"{path}: no signal pin")

    # Cells of the port nets
    cells = {}
    for connections, _ in nets.values():
        cells.update({instance: None for instance, _ in connections if instance != "PIN"})
    with open_text(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                for tokens in def_statements(lines):
                    name = plain(tokens[1])
                    if name not in cells:
                        continue
                    at = None
                    for index, word in enumerate(tokens):
                        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                            at = (float(tokens[index + 2]), float(tokens[index + 3]))
                            break
                    cells[name] = {"master": tokens[2], "at": at}
                break
    lost = [name for name, cell in cells.items() if cell is None]
    if lost:
        raise InputError(f"{path}: {count(lost, 'cell')} of the port nets missing from the COMPONENTS ({lost[0]})")
    return {"design": design, "units": units, "pins": pins, "nets": nets, "cells": cells}


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\})|(\w+)\s*:\s*([^;]*);')
CAP_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}


def read_liberty(paths, wanted):
    """Input capacitance in farads of each (master, pin) in wanted."""
    found = {}
    masters = {master for master, _ in wanted}
    for path in paths:
        unit = None
        stack = []
        in_comment = False
        with open_text(path) as lines:
            for line in lines:
                if in_comment or "/*" in line:
                    text = ""
                    rest = line
                    while rest:
                        if in_comment:
                            end = rest.find("*/")
                            if end < 0:
                                rest = ""
                            else:
                                rest = rest[end + 2:]
                                in_comment = False
                        else:
                            start = rest.find("/*")
                            if start < 0:
                                text += rest
                                rest = ""
                            else:
                                text += rest[:start]
                                rest = rest[start + 2:]
                                in_comment = True
                    line = text
                for match in LIBERTY_TOKEN.finditer(line):
                    group, arguments, ending, closing, attribute, value = match.groups()
                    if closing:
                        if stack:
                            stack.pop()
                    elif group and ending == "{":
                        stack.append((group, [plain(name.strip().strip('"')) for name in arguments.split(",")]))
                    elif group == "capacitive_load_unit":
                        scale, name = [part.strip().strip('"').lower() for part in arguments.split(",")]
                        unit = float(scale) * CAP_UNITS[name]
                    elif attribute == "capacitance" and len(stack) >= 3 and stack[-1][0] == "pin":
                        cell = stack[-2][1][0] if stack[-2][0] == "cell" else None
                        if cell in masters:
                            if unit is None:
                                raise InputError(f"{path}: pin capacitance before capacitive_load_unit")
                            for pin in stack[-1][1]:
                                found.setdefault((cell, pin), float(value.strip().strip('"')) * unit)
    missing = sorted(wanted - set(found))
    if missing:
        raise InputError(f"no Liberty file gives the capacitance of {count(missing, 'pin')} "
                         f"({', '.join(master + '/' + pin for master, pin in missing[:3])})")
    return found


# SPEF

SPEF_UNITS = {
    "T_UNIT": {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15},
    "C_UNIT": {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6},
}
CONN_MODIFIERS = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}


def spef_words(line):
    return line.split("//", 1)[0].split()


def skip_net(path, lines, number):
    for line in lines:
        number += 1
        if line.startswith("*END"):
            return number
    raise InputError(f"{path}: file ends inside a net")


def read_spef(path, port_nets, instances):
    """Parasitics of the port nets only. The rest of the file is skipped line by line."""
    header = {}
    names = {}
    nets = {}
    wanted = port_nets | instances
    section = None
    with open_text(path) as lines:
        number = 0
        for line in lines:
            number += 1
            words = spef_words(line)
            if not words:
                continue
            keyword = words[0]
            if keyword == "*D_NET":
                section = None
                if "C_UNIT" not in header or "R_UNIT" not in header or "T_UNIT" not in header:
                    raise InputError(f"{path}: *T_UNIT, *C_UNIT and *R_UNIT must come before the first net")
                name = plain(names.get(words[1], words[1]))
                if name in port_nets:
                    if name in nets:
                        raise InputError(f"{path}:{number}: net {name} is given twice")
                    nets[name], number = read_spef_net(path, words, lines, number, header, names)
                else:
                    number = skip_net(path, lines, number)
                continue
            if keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
                name = plain(names.get(words[1], words[1]))
                if name in port_nets:
                    raise InputError(f"{path}:{number}: port net {name} is given as {keyword}, which is not read")
                number = skip_net(path, lines, number)
                continue
            if keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                unit = keyword[1:]
                try:
                    header[unit] = float(words[1]) * SPEF_UNITS[unit][words[2].upper()]
                    header[unit + " text"] = f"{words[1]} {words[2]}"
                except (IndexError, KeyError, ValueError):
                    raise InputError(f"{path}:{number}: unit line not understood: {line.strip()}")
            elif keyword in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                header[keyword[1:]] = " ".join(words[1:]).strip('"')
            elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE",
                             "*VARIATION_PARAMETERS"):
                section = keyword
            elif section == "*NAME_MAP" and keyword.startswith("*") and len(words) == 2:
                if plain(words[1]) in wanted:
                    names[keyword] = words[1]
    missing = sorted(port_nets - set(nets))
    if missing:
        raise InputError(f"{path}: {count(missing, 'port net')} without parasitics ({', '.join(missing[:5])})")
    return header, nets


def read_spef_net(path, words, lines, number, header, names):
    if len(words) != 3:
        raise InputError(f"{path}:{number}: net line not understood: {' '.join(words)}")
    try:
        total = float(words[2]) * header["C_UNIT"]
    except ValueError:
        raise InputError(f"{path}:{number}: net line not understood: {' '.join(words)}")
    net = {"name": plain(names.get(words[1], words[1])), "total": total, "ports": [], "pins": [],
           "ground": [], "coupling": [], "resistors": []}
    section = None
    delimiter = header.get("DELIMITER", ":")

    def node(token):
        prefix, mark, rest = token.rpartition(delimiter)
        if mark:
            return plain(names.get(prefix, prefix)) + ":" + rest
        return plain(names.get(token, token))

    for line in lines:
        number += 1
        words = spef_words(line)
        if not words:
            continue
        keyword = words[0]
        try:
            if keyword == "*END":
                return net, number
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*V" and section is None and len(words) == 2:
                pass
            elif keyword in ("*P", "*I") and section == "*CONN":
                entry = {"node": node(words[1]), "direction": words[2], "master": None}
                if entry["direction"] not in ("I", "O", "B"):
                    raise ValueError
                index = 3
                while index < len(words):
                    size = CONN_MODIFIERS[words[index]]
                    if words[index] == "*D":
                        entry["master"] = words[index + 1]
                    if index + size >= len(words):
                        raise ValueError
                    index += size + 1
                (net["ports"] if keyword == "*P" else net["pins"]).append(entry)
            elif keyword == "*N" and section == "*CONN" and len(words) == 5 and words[2] == "*C":
                pass
            elif section == "*CAP" and len(words) == 3:
                net["ground"].append((node(words[1]), float(words[2]) * header["C_UNIT"]))
            elif section == "*CAP" and len(words) == 4:
                net["coupling"].append((node(words[1]), node(words[2]), float(words[3]) * header["C_UNIT"]))
            elif section == "*RES" and len(words) == 4:
                net["resistors"].append((node(words[1]), node(words[2]), float(words[3]) * header["R_UNIT"]))
            else:
                raise ValueError
        except (ValueError, KeyError, IndexError):
            raise InputError(f"{path}:{number}: line of net {net['name']} not understood: {line.strip()}")
    raise InputError(f"{path}: file ends inside net {net['name']}")


# Elmore delay

def elmore(source, resistors, caps):
    """Delays in seconds from source over the least-resistance tree, and the resistors left out."""
    neighbours = defaultdict(list)
    for index, (first, second, ohms) in enumerate(resistors):
        neighbours[first].append((second, ohms, index))
        neighbours[second].append((first, ohms, index))
    if source not in neighbours:
        return {}, 0, set()
    distance = {source: 0.0}
    parent = {source: None}
    order = []
    done = set()
    heap = [(0.0, source)]
    while heap:
        reach, here = heapq.heappop(heap)
        if here in done:
            continue
        done.add(here)
        order.append(here)
        for there, ohms, index in neighbours[here]:
            if there not in done and (there not in distance or reach + ohms < distance[there]):
                distance[there] = reach + ohms
                parent[there] = (here, ohms, index)
                heapq.heappush(heap, (reach + ohms, there))

    downstream = {here: caps.get(here, 0.0) for here in order}
    for here in reversed(order[1:]):
        downstream[parent[here][0]] += downstream[here]
    delay = {source: 0.0}
    for here in order[1:]:
        above, ohms, _ = parent[here]
        delay[here] = delay[above] + ohms * downstream[here]

    used = {parent[here][2] for here in order[1:]}
    dropped = sum(1 for index, (first, second, _) in enumerate(resistors)
                  if index not in used and first in done and second in done)
    return delay, dropped, done


def measure(name, pin, route, cells, spef_net, pin_caps, units):
    note = []
    ports = [entry for entry in spef_net["ports"] if entry["node"] == name]
    if len(ports) != 1:
        raise InputError(f"port {name}: its net {pin['net']} names the port {count(ports, 'time')} in the SPEF")
    port_node = ports[0]["node"]

    connections, lengths = route
    def_pins = {f"{instance}:{cell_pin}" for instance, cell_pin in connections if instance != "PIN"}
    spef_pins = {entry["node"]: entry for entry in spef_net["pins"]}
    if not def_pins and not spef_pins:
        raise InputError(f"port {name}: no cell on net {pin['net']}")
    for side, here, there in (("DEF", def_pins, set(spef_pins)), ("SPEF", set(spef_pins), def_pins)):
        if here - there:
            raise InputError(f"port {name}: net {pin['net']} reaches {sorted(here - there)[0]} "
                             f"in the {side} only")
    for key, entry in spef_pins.items():
        master = cells[key.rsplit(":", 1)[0]]["master"]
        if entry["master"] and entry["master"] != master:
            raise InputError(f"port {name}: {key} is a {master} in the DEF and a {entry['master']} in the SPEF")

    # Node capacitance, with coupling taken as grounded at the net's own node
    members = {port_node} | set(spef_pins)
    for first, second, _ in spef_net["resistors"]:
        members.update((first, second))
    members.update(here for here, _ in spef_net["ground"])
    own = spef_net["name"] + ":"
    members.update(here for first, second, _ in spef_net["coupling"] for here in (first, second)
                   if here.startswith(own))
    caps = defaultdict(float)
    for here, farads in spef_net["ground"]:
        caps[here] += farads
    for first, second, farads in spef_net["coupling"]:
        if first in members:
            caps[first] += farads
        if second in members:
            caps[second] += farads
        if first not in members and second not in members:
            raise InputError(f"port {name}: coupling {first} {second} has no node on net {pin['net']}")
    wire_caps = sum(caps.values())
    if abs(wire_caps - spef_net["total"]) > 0.01 * spef_net["total"] + 1e-18:
        note.append(f"node caps sum to {wire_caps * 1e15:.3f} fF")

    loads = [key for key, entry in spef_pins.items() if entry["direction"] in ("I", "B")]
    for key in loads:
        if pin_caps is not None:
            caps[key] += pin_caps[(cells[key.rsplit(":", 1)[0]]["master"], key.rsplit(":", 1)[1])]

    if pin["direction"] == "INPUT":
        source = port_node
        sinks = loads
        if not sinks:
            raise InputError(f"port {name}: no cell input on net {pin['net']}")
    elif pin["direction"] == "OUTPUT":
        drivers = [key for key, entry in spef_pins.items() if entry["direction"] == "O"]
        if len(drivers) != 1:
            raise InputError(f"port {name}: {len(drivers)} cell outputs drive net {pin['net']}")
        source = drivers[0]
        sinks = [port_node]
    else:
        raise InputError(f"port {name}: direction {pin['direction']} is not measured")

    delay, dropped, reached = elmore(source, spef_net["resistors"], caps)
    if dropped:
        note.append(f"RC loops: {count(dropped, 'resistor')} left out of the tree from the source")
    unreached = [here for here in members if here not in reached and caps.get(here, 0.0) > 0]
    if unreached:
        note.append(f"{count(unreached, 'node')} with capacitance not connected to the source")
    lost = [sink for sink in sinks if sink not in delay]
    if lost:
        raise InputError(f"port {name}: no resistor path from {source} to {lost[0]}")

    sink = min(sinks, key=lambda key: delay[key])
    cell_pin = source if pin["direction"] == "OUTPUT" else sink
    instance, _, cell_pin_name = cell_pin.rpartition(":")
    cell = cells[instance]
    # The cell's placement origin stands for its pin, so the distance can be off by the cell's width.
    if pin["at"] is None or cell["at"] is None:
        raise InputError(f"port {name}: the pin or {instance} is not placed in the DEF")
    distance = (abs(pin["at"][0] - cell["at"][0]) + abs(pin["at"][1] - cell["at"][1])) / units
    if len(sinks) > 1:
        note.append(f"{len(sinks)} loads, the nearest is given")
    layers = sorted((layer for layer, length in lengths.items() if length > 0), key=layer_order)
    return {
        "port": name,
        "interface": interface_of(name),
        "direction": pin["direction"].lower(),
        "cell": f"{instance}/{cell_pin_name}",
        "master": cell["master"],
        "delay": delay[sink] * 1e12,
        "cap": spef_net["total"] * 1e15,
        "length": sum(lengths.values()) / units,
        "distance": distance,
        "layers": ",".join(layers) or "-",
        "pins": len(spef_pins),
        "note": "; ".join(note),
    }


# Report

def read_listed(path):
    listed = {}
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split(None, 1)
            if not words:
                continue
            if len(words) < 2 or not words[1].strip():
                raise InputError(f"{path}:{number}: port {words[0]} is listed without a reason")
            if words[0] in listed:
                raise InputError(f"{path}:{number}: port {words[0]} is listed twice")
            listed[words[0]] = words[1].strip()
    return listed


def percentile(values, fraction):
    ordered = sorted(values)
    if len(ordered) == 1:
        return ordered[0]
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def figures(row):
    return (f"{row['delay']:.2f} ps, {row['cap']:.2f} fF, {row['length']:.1f} um routed, "
            f"{row['distance']:.1f} um apart, {row['layers']}, {row['cell']} ({row['master']})")


def print_summary(rows, bound):
    heading = ["interface", "ports", "median ps", "p90 ps", "largest ps", "at port", "largest fF", "at port",
               "longest um", "at port"]
    if bound is not None:
        heading.append(f"over {bound:g} ps")
    table = [heading]
    for interface in INTERFACES + ("all",):
        group = [row for row in rows if interface in ("all", row["interface"])]
        if not group:
            continue
        delays = [row["delay"] for row in group]
        slowest = max(group, key=lambda row: row["delay"])
        heaviest = max(group, key=lambda row: row["cap"])
        longest = max(group, key=lambda row: row["length"])
        line = [interface, str(len(group)), f"{statistics.median(delays):.2f}", f"{percentile(delays, 0.9):.2f}",
                f"{slowest['delay']:.2f}", slowest["port"], f"{heaviest['cap']:.2f}", heaviest["port"],
                f"{longest['length']:.1f}", longest["port"]]
        if bound is not None:
            line.append(str(sum(1 for row in group if row["delay"] > bound)))
        table.append(line)
    widths = [max(len(line[column]) for line in table) for column in range(len(heading))]
    for line in table:
        print("  ".join(cell.ljust(width) if column in (0, 5, 7, 9) else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))).rstrip())


TSV_COLUMNS = ["port", "interface", "direction", "first cell", "master", "wire delay ps", "wire cap fF",
               "routed length um", "pin to cell um", "layers", "cell pins on net", "note"]


def write_tsv(path, rows):
    with open(path, "w") as out:
        out.write("\t".join(TSV_COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join([row["port"], row["interface"], row["direction"], row["cell"], row["master"],
                                 f"{row['delay']:.3f}", f"{row['cap']:.3f}", f"{row['length']:.2f}",
                                 f"{row['distance']:.2f}", row["layers"], str(row["pins"]), row["note"]]) + "\n")


def run(args):
    layout = read_def(args.def_file)
    pins = layout["pins"]
    print(f"pin_wires: DEF {args.def_file}, design {layout['design']}, {len(pins)} signal ports, "
          f"{layout['units']:g} units per um")
    missing_nets = sorted(pin["name"] for pin in pins.values() if pin["net"] not in layout["nets"])
    if missing_nets:
        raise InputError(f"{count(missing_nets, 'port')} without a net in the DEF's NETS ({missing_nets[0]})")

    port_nets = {pin["net"] for pin in pins.values()}
    header, spef_nets = read_spef(args.spef, port_nets, set(layout["cells"]) | set(pins))
    if header.get("DESIGN") and layout["design"] and header["DESIGN"] != layout["design"]:
        raise InputError(f"the SPEF is of {header['DESIGN']}, the DEF of {layout['design']}")
    print(f"pin_wires: SPEF {args.spef}, units {header['T_UNIT text']}, {header['C_UNIT text']}, "
          f"{header['R_UNIT text']}, {len(spef_nets)} port nets read")

    pin_caps = None
    if args.liberty:
        wanted = set()
        for net in spef_nets.values():
            for entry in net["pins"]:
                if entry["direction"] in ("I", "B"):
                    instance, _, cell_pin = entry["node"].rpartition(":")
                    if instance in layout["cells"]:
                        wanted.add((layout["cells"][instance]["master"], cell_pin))
        pin_caps = read_liberty(args.liberty, wanted)
        print(f"pin_wires: cell pin capacitance from {len(args.liberty)} Liberty files is in the delay")
    else:
        print("pin_wires: no Liberty file, the delay leaves out the cells' pin capacitance")

    rows = [measure(name, pin, layout["nets"][pin["net"]], layout["cells"], spef_nets[pin["net"]], pin_caps,
                    layout["units"])
            for name, pin in sorted(pins.items())]
    loops = sum(1 for row in rows if "RC loops" in row["note"])
    if loops:
        print(f"pin_wires: {count(loops, 'port net')} with RC loops, measured on the least-resistance tree "
              "from the source")
    if args.tsv:
        write_tsv(args.tsv, rows)

    print()
    print_summary(rows, args.bound)
    if args.worst:
        print()
        print(f"worst {min(args.worst, len(rows))}:")
        for row in sorted(rows, key=lambda row: -row["delay"])[:args.worst]:
            print(f"  {row['port']:<20} {row['interface']:<9} {figures(row)}")

    if args.bound is None:
        if args.listed or args.over:
            raise InputError("--listed and --over need --bound")
        return []

    listed = read_listed(args.listed) if args.listed else {}
    over = [row for row in sorted(rows, key=lambda row: -row["delay"]) if row["delay"] > args.bound]
    if args.over:
        with open(args.over, "w") as out:
            out.writelines(row["port"] + "\n" for row in over)

    problems = []
    failing = [row for row in over if row["port"] not in listed]
    accepted = [row for row in over if row["port"] in listed]
    if failing or accepted:
        print()
    for row in failing:
        print(f"over {args.bound:g} ps: {row['port']} {figures(row)}")
    for row in accepted:
        print(f"listed miss: {row['port']} {figures(row)}, {listed[row['port']]}")
    if failing:
        problems.append(f"{count(failing, 'port')} over {args.bound:g} ps")
    by_name = {row["port"]: row for row in rows}
    for port in listed:
        if port not in by_name:
            print(f"listed port {port} is not a signal port of the layout")
            problems.append(f"listed port {port} does not exist")
        elif by_name[port]["delay"] <= args.bound:
            print(f"listed port {port} meets the bound at {by_name[port]['delay']:.2f} ps")
            problems.append(f"listed port {port} is not over the bound")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Elmore delay, capacitance and length of the wire between each signal port and its first "
                    "cell. Exits 1 when the check fails and 2 when an input cannot be read.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of that layout")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for the cells' pin capacitance")
    parser.add_argument("--tsv", help="table of every port")
    parser.add_argument("--bound", type=float, help="largest wire delay in ps")
    parser.add_argument("--listed", help="ports allowed over the bound, lines of 'port reason'")
    parser.add_argument("--over", help="names of the ports over the bound")
    parser.add_argument("--worst", type=int, default=10, help="ports printed with the largest delays")
    args = parser.parse_args()
    try:
        problems = run(args)
    except InputError as error:
        print(f"pin_wires: FAIL ({error})")
        return 2
    except Exception as error:
        sys.stdout.flush()
        traceback.print_exc()
        print(f"pin_wires: FAIL (crashed: {type(error).__name__}: {error})")
        return 2
    print()
    if problems:
        print(f"pin_wires: FAIL ({', '.join(problems)})")
        return 1
    print("pin_wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
