#!/usr/bin/env python3
"""Read-back checks of the hand-off views."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict


class CheckFailed(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error.strerror}")


def read_rows(path):
    """Rows of a tab-separated file that a read-back session wrote."""
    rows = defaultdict(list)
    for line in read_text(path).splitlines():
        if line:
            fields = line.split("\t")
            rows[fields[0]].append(fields[1:])
    return rows


def require_finished(log_path):
    """A session that stopped early leaves no closing mark."""
    text = read_text(log_path)
    if "VIEWS-CHECK finished" not in text:
        raise CheckFailed(f"{log_path} has no closing mark, so its session stopped early")
    return text


def section(text, name):
    begin = f"VIEWS-CHECK begin {name}"
    end = f"VIEWS-CHECK end {name}"
    if begin not in text or end not in text:
        raise CheckFailed(f"the log has no {name} section")
    return text[text.index(begin):text.index(end)]


def messages(text):
    return [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)\b", line)]


# Netlist ports

def netlist_ports(path):
    """Ports of module dhf, bit by bit, with their directions."""
    text = read_text(path)
    match = re.search(r"\bmodule\s+dhf\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise CheckFailed(f"{path} has no module dhf")
    ports = {}
    declarations = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            declarations.append((direction, msb, lsb, name))
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckFailed(f"module dhf in {path} declares no port")
    return ports, declarations


def write_wrapper(arguments):
    """A top that holds one instance of the timing model, port for port."""
    ports, declarations = netlist_ports(arguments.netlist)
    lines = ["module dhf_wrapper (" + ", ".join(name for _, _, _, name in declarations) + ");"]
    for direction, msb, lsb, name in declarations:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, _, name in declarations)
    lines.append(f"  dhf u_dhf (\n    {connections});")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Constraints

def sdc_commands(path):
    """Commands of an SDC file, with continued lines joined."""
    text = read_text(path).replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


PORT_DELAY = re.compile(
    r"^(set_input_delay|set_output_delay)\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+"
    r"(-min|-max)\s+-add_delay(?:\s+-reference_pin\s+\[get_pins\s+\{(\S+)\}\])?\s+\[get_ports\s+\{(\S+)\}\]$")


def port_delays(path):
    """{(port, min or max): (command, delay, clock, reference pin)} of a resolved SDC."""
    delays = {}
    for command in sdc_commands(path):
        if command.startswith(("set_input_delay", "set_output_delay")):
            match = PORT_DELAY.match(command)
            if not match:
                raise CheckFailed(f"{path}: cannot read the port delay '{command[:120]}'")
            kind, delay, clock, side, reference, port = match.groups()
            delays[(port, side[1:])] = (kind, float(delay), clock, reference)
    if not delays:
        raise CheckFailed(f"{path} sets no port delay")
    return delays


def constant_ports(path):
    return {match.group(1) for command in sdc_commands(path)
            for match in [re.match(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{(\S+)\}\]", command)] if match}


def clock_source_ports(path):
    return {port for command in sdc_commands(path) if command.startswith("create_clock")
            for port in re.findall(r"get_ports\s+\{(\S+)\}", command)}


def print_references(arguments):
    print(" ".join(sorted({reference for _, _, _, reference in port_delays(arguments.sdc).values() if reference})))


def write_model_sdc(arguments):
    """The resolved constraints for the model's top: each port delay as a number against the clock at the pin.

    A reference pin is an inner pin of the block, which the model lacks, so its clock arrival at this corner moves
    the delay: later for an input, earlier for an output, whose required time it sets. The model's delay arcs carry
    no derate, so the block's derates stay for the top to apply, but not those of the SRAM cells or the inner
    exceptions, which the model's arcs already hold."""
    arrivals = {fields[0]: (float(fields[1]), float(fields[2])) for fields in read_rows(arguments.block)["reference"]}
    kept = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell", "set_load",
            "set_case_analysis", "set_timing_derate")
    lines = []
    for command in sdc_commands(arguments.sdc):
        if command.startswith(kept) and "get_lib_cells" not in command:
            lines.append(command)
    for (port, side), (kind, delay, clock, reference) in sorted(port_delays(arguments.sdc).items()):
        if reference:
            if reference not in arrivals:
                raise CheckFailed(f"no clock arrival for the reference pin {reference}")
            arrival = arrivals[reference][0 if side == "max" else 1]
            delay += arrival if kind == "set_input_delay" else -arrival
        lines.append(f"{kind} {delay:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay [get_ports {{{port}}}]")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_sdc(arguments):
    """A resolved SDC read alone: every name found, no error, the clocks of its mode, and no helper left."""
    failures = []
    for log_path in arguments.logs:
        text = require_finished(log_path)
        found = messages(section(text, "read_sdc"))
        for line in found[:10]:
            failures.append(f"{log_path}: {line.strip()}")
        print(f"{log_path}: {len(found)} warnings or errors while the constraints were read")
    for sdc in arguments.sdcs:
        text = read_text(sdc)
        for pattern in (r"^\s*source\b", r"::env", r"\bat_mean_arrival\b", r"^\s*if\b"):
            if re.search(pattern, text, re.M):
                failures.append(f"{sdc} still holds '{pattern}'")
    if failures:
        raise CheckFailed("\n".join(failures))


def slacks(path):
    rows = read_rows(path)
    if "sdc_error" in rows:
        raise CheckFailed(f"{path}: the constraints stopped with an error: {rows['sdc_error'][0][0]}")
    table = {}
    for port, late, early in rows["slack"]:
        table[port] = (float(late), float(early))
    if not table:
        raise CheckFailed(f"{path} holds no port slack")
    return table, rows


def finite(value):
    return abs(value) < 1e20


def check_resolution(arguments):
    """The resolved constraints time the block as the project's own do.

    The project's constraints pick the register that a budget counts from at each corner alone, and the resolved
    ones pick one register for both corners, so the two may differ by that register's offset in clock arrival.
    Every port of a clock then moves by the same amount, and that amount is bounded by the tolerance."""
    resolved, resolved_rows = slacks(arguments.resolved)
    project, project_rows = slacks(arguments.project)
    delays = port_delays(arguments.sdc)
    skipped = constant_ports(arguments.sdc) | clock_source_ports(arguments.sdc)
    clock_of = {port: (clock, kind) for (port, _), (kind, _, clock, _) in delays.items()}
    groups = defaultdict(list)
    for port, values in project.items():
        if port not in resolved:
            raise CheckFailed(f"{port} is timed by the project's constraints but missing under the resolved ones")
        if port in skipped:
            continue
        for side, (theirs, ours) in enumerate(zip(values, resolved[port])):
            if finite(theirs) != finite(ours):
                raise CheckFailed(f"{port}: {'setup' if side == 0 else 'hold'} slack {ours} resolved, "
                                  f"{theirs} with the project's constraints")
            if finite(theirs):
                clock, kind = clock_of.get(port, ("", ""))
                check = "setup" if side == 0 else "hold"
                if not clock:
                    label = f"ports without a budget, {check}"
                else:
                    label = f"{clock} {'inputs' if kind == 'set_input_delay' else 'outputs'}, {check}"
                groups[label].append(ours - theirs)
    failures = []
    for label, differences in sorted(groups.items()):
        low, high = min(differences), max(differences)
        print(f"{label}: {len(differences)} ports, resolved minus project {low:+.3f} to {high:+.3f} ps")
        if high - low > arguments.spread:
            failures.append(f"{label}: the differences spread over {high - low:.3f} ps, more than one offset")
        if max(abs(low), abs(high)) > arguments.tolerance:
            failures.append(f"{label}: the resolved constraints differ from the project's by up to "
                            f"{max(abs(low), abs(high)):.3f} ps")
    for side in ("max", "min"):
        theirs = float([row for row in project_rows["worst"] if row[0] == side][0][1])
        ours = float([row for row in resolved_rows["worst"] if row[0] == side][0][1])
        print(f"worst {side} slack: {ours:.2f} ps resolved, {theirs:.2f} ps with the project's constraints")
        if abs(ours - theirs) > arguments.tolerance:
            failures.append(f"worst {side} slack differs by {abs(ours - theirs):.3f} ps")
    if failures:
        raise CheckFailed("\n".join(failures))


# Parasitics

def check_spef(arguments):
    text = require_finished(arguments.log)
    found = messages(section(text, "read_spef"))
    rows = read_rows(arguments.block)
    loaded = int(rows["unannotated_loaded_drivers"][0][0])
    drivers = int(rows["unannotated_drivers"][0][0])
    print(f"{arguments.block}: {len(found)} warnings while reading the SPEF; {drivers} drivers without a SPEF net, "
          f"{loaded} of them with a load")
    if found or loaded:
        raise CheckFailed("\n".join([line.strip() for line in found[:10]] +
                                    [f"{row[0]} drives a load but has no parasitics"
                                     for row in rows["unannotated_loaded"][:10]]))


# Timing model

def liberty_pins(path):
    """{pin: {(related pin, timing type)}} and the clock tree tables of a Liberty model."""
    text = read_text(path)
    if not re.search(r"\bcell\s*\(\s*\"?dhf\"?\s*\)", text):
        raise CheckFailed(f"{path} has no cell dhf")
    arcs = defaultdict(set)
    trees = {}
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing)
            kind = kind.group(1) if kind else "combinational"
            arcs[match.group(1)].add((related.group(1) if related else "", kind))
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                trees[(match.group(1), kind)] = timing
    return arcs, trees


def table_at(timing, group, template_indices, slew):
    """A clock tree table read at one input slew, by linear interpolation."""
    block = re.search(group + r"\s*\((\w+)\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", timing)
    if not block:
        raise CheckFailed(f"no {group} table in a clock tree arc")
    template, values = block.groups()
    values = [float(value) for value in values.split(",")]
    index = template_indices[template]
    if len(index) != len(values):
        raise CheckFailed(f"template {template} does not fit its table")
    if slew <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if slew <= index[position]:
            share = (slew - index[position - 1]) / (index[position] - index[position - 1])
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[-1]


def template_indices(path):
    text = read_text(path)
    found = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body)
        if index:
            found[name] = [float(value) for value in index.group(1).split(",")]
    return found


def check_liberty(arguments):
    """The model's port arcs, clock tree delays and slacks against the routed block at the same corner."""
    failures = []
    arcs, trees = liberty_pins(arguments.liberty)
    delays = port_delays(arguments.sdc)
    constant = constant_ports(arguments.sdc)
    clocks = {clock for _, _, clock, _ in delays.values()}
    clock_ports = {}
    for command in sdc_commands(arguments.sdc):
        match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+\S+\s+(?:-waveform\s+\{[^}]*\}\s+)?"
                         r"\[get_ports\s+\{(\S+)\}\]", command)
        if match:
            clock_ports[match.group(1)] = match.group(2)
    if not clocks <= set(clock_ports):
        raise CheckFailed(f"clocks {sorted(clocks - set(clock_ports))} have no clock port in {arguments.sdc}")

    # Arcs of every budgeted port
    needed = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}
    counted = defaultdict(int)
    for (port, side), (kind, _, clock, _) in delays.items():
        if port in constant or side != "max":
            continue
        direction = "input" if kind == "set_input_delay" else "output"
        for timing_type in needed[direction]:
            if (clock_ports[clock], timing_type) not in arcs.get(port, set()):
                failures.append(f"{port} has no {timing_type} arc from {clock_ports[clock]}")
            else:
                counted[timing_type] += 1
    print(f"{arguments.liberty}: arcs for every budgeted port: " +
          ", ".join(f"{count} {kind}" for kind, count in sorted(counted.items())))

    # Clock tree delays, read at the slew that the budget's driver gives the clock pin
    indices = template_indices(arguments.liberty)
    model_rows = read_rows(arguments.model)
    pin_slews = {row[0].split("/")[-1]: float(row[1]) for row in model_rows["pin_slew"]}
    for clock, port in sorted(clock_ports.items()):
        if port not in pin_slews:
            failures.append(f"no slew measured at the model's pin {port}")
            continue
        figures = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            timing = trees.get((port, kind))
            if timing is None:
                failures.append(f"{port} has no {kind} arc")
                continue
            rise = table_at(timing, "cell_rise", indices, pin_slews[port])
            figures.append(f"{kind.split('_')[0]} {rise:.1f}")
        print(f"insertion delay of {clock} at {arguments.corner}, rising, at a pin slew of "
              f"{pin_slews[port]:.1f} ps: " + ", ".join(figures) + " ps")

    # Slack at the ports, block against model
    block, _ = slacks(arguments.block)
    model, _ = slacks(arguments.model)
    groups = defaultdict(list)
    for (port, side), (kind, _, clock, _) in delays.items():
        if port in constant or side != "max":
            continue
        family = re.sub(r"\[\d+\]$", "", port)
        groups[(family, kind)].append(port)
    rows = []
    worst = 0.0
    for (family, kind), ports in sorted(groups.items()):
        for side, label in ((0, "setup"), (1, "hold")):
            chosen = min(ports, key=lambda port: block[port][side])
            theirs, ours = block[chosen][side], model[chosen][side]
            if not (finite(theirs) and finite(ours)):
                failures.append(f"{chosen}: {label} slack {theirs} in the block, {ours} in the model")
                continue
            difference = ours - theirs
            worst = max(worst, abs(difference))
            rows.append((chosen, label, theirs, ours, difference))
    print(f"{'port':<20} {'check':<6} {'block':>9} {'model':>9} {'model - block':>14}")
    for chosen, label, theirs, ours, difference in rows:
        flag = "  over tolerance" if abs(difference) > arguments.tolerance else ""
        print(f"{chosen:<20} {label:<6} {theirs:9.2f} {ours:9.2f} {difference:14.2f}{flag}")
    all_differences = [model[port][side] - block[port][side]
                       for ports in groups.values() for port in ports for side in (0, 1)
                       if finite(block[port][side]) and finite(model[port][side])]
    print(f"{len(rows)} port paths compared, the worst of each port group, largest difference {worst:.2f} ps "
          f"(tolerance {arguments.tolerance} ps); over all {len(all_differences)} budgeted port checks the model "
          f"lies {min(all_differences):.2f} to {max(all_differences):.2f} ps from the block")
    if worst > arguments.tolerance:
        failures.append(f"the model's port slack is {worst:.2f} ps from the block's")
    if max(all_differences) > arguments.tolerance:
        failures.append(f"the model is {max(all_differences):.2f} ps optimistic at some port")
    if failures:
        raise CheckFailed("\n".join(failures[:20]))


# Pins, abstract and GDS

def rectangle(fields):
    return tuple(round(float(value), 3) for value in fields)


def inside(x, y, box):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def signal_routes_above(def_path, layers):
    """Lines of the DEF's NETS section that route a signal on one of these layers."""
    pattern = re.compile(r"\b(" + "|".join(layers) + r")\b")
    found = []
    in_nets = False
    try:
        with open(def_path) as handle:
            for line in handle:
                if not in_nets:
                    in_nets = line.startswith("NETS ")
                    continue
                if line.startswith("END NETS"):
                    return found
                if pattern.search(line):
                    found.append(line.strip())
    except OSError as error:
        raise CheckFailed(f"cannot read {def_path}: {error.strerror}")
    raise CheckFailed(f"{def_path} has no complete NETS section")


def pin_order(path):
    order = {"south": [], "west": []}
    for line in read_text(path).splitlines():
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            order[edge].append(name)
    return order


def check_pins(arguments):
    """Pins of the LEF, the GDS and the netlist against each other, the layout and the pin order file."""
    failures = []
    abstract = read_rows(arguments.abstract)
    gds = read_rows(arguments.gds)
    timer = read_rows(arguments.ports)
    require_finished(arguments.abstract_log)
    require_finished(arguments.ports_log)

    # Netlist ports, as the timer reads them
    ports = {name: direction for name, direction in timer["port"]}
    if not ports:
        raise CheckFailed(f"{arguments.ports} lists no port")

    # LEF pins: names, directions and use
    lef_shapes = defaultdict(set)
    lef_kind = {}
    for name, direction, use, layer, *box in abstract["lef_pin"]:
        lef_shapes[name].add((layer, rectangle(box)))
        lef_kind[name] = (direction.lower(), use)
    signal = {name for name, (_, use) in lef_kind.items() if use not in ("POWER", "GROUND")}
    supply = {name: use for name, (_, use) in lef_kind.items() if use in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signal)[:10]:
        failures.append(f"netlist port {name} has no LEF pin")
    for name in sorted(signal - set(ports))[:10]:
        failures.append(f"LEF pin {name} is no netlist port")
    for name in sorted(signal & set(ports)):
        if lef_kind[name][0] != ports[name]:
            failures.append(f"{name} is {lef_kind[name][0]} in the LEF and {ports[name]} in the netlist")
    if supply != {"VDD": "POWER", "VSS": "GROUND"}:
        failures.append(f"the LEF's supply pins are {supply}, not VDD as POWER and VSS as GROUND")
    print(f"netlist: {len(ports)} ports; LEF: {len(signal)} signal pins, supply pins "
          f"{', '.join(f'{name} ({use})' for name, use in sorted(supply.items()))}")

    # LEF against the layout
    layout_shapes = defaultdict(set)
    for name, direction, use, layer, *box in abstract["def_pin"]:
        if use not in ("POWER", "GROUND"):
            layout_shapes[name].add((layer, rectangle(box)))
    for name in sorted(signal | set(layout_shapes)):
        if lef_shapes.get(name) != layout_shapes.get(name):
            failures.append(f"pin {name}: LEF {sorted(lef_shapes.get(name, []))} against layout "
                            f"{sorted(layout_shapes.get(name, []))}")
    straps = defaultdict(set)
    for net, use, *box in abstract["def_strap"]:
        straps[net].add(("M9", rectangle(box)))
    for name in supply:
        if lef_shapes[name] != straps.get(name, set()):
            failures.append(f"supply pin {name}: {len(lef_shapes[name])} LEF shapes against "
                            f"{len(straps.get(name, set()))} M9 straps in the layout")
    print(f"supply pins: " + ", ".join(f"{name} {len(lef_shapes[name])} straps on "
                                       f"{'/'.join(sorted({layer for layer, _ in lef_shapes[name]}))}"
                                       for name in sorted(supply)) +
          f"; layout: " + ", ".join(f"{net} {len(boxes)}" for net, boxes in sorted(straps.items())))

    # Outline and obstructions
    die = rectangle(abstract["def_die"][0])
    width, height, kind = abstract["lef_size"][0]
    if (round(float(width), 3), round(float(height), 3)) != (die[2] - die[0], die[3] - die[1]) or kind != "BLOCK":
        failures.append(f"LEF size {width} x {height} ({kind}) against the die {die}")
    blocked = {}
    for layer, *box in abstract["lef_obstruction"]:
        blocked.setdefault(layer, set()).add(rectangle(box))
    for layer in arguments.blocked:
        if blocked.get(layer) != {die}:
            failures.append(f"{layer} is not blocked over the whole die: {sorted(blocked.get(layer, []))[:3]}")
    for layer in sorted(set(blocked) - set(arguments.blocked)):
        failures.append(f"unexpected obstruction on {layer}")
    m8_obstructions = int(abstract["lef_m8_obstructions"][0][0])
    m8_shapes = int(abstract["def_m8_shapes"][0][0])
    uncovered = int(abstract["m8_uncovered_count"][0][0])
    if uncovered:
        failures.append(f"{uncovered} pieces of the layout's M8 lie outside the M8 obstructions, "
                        f"e.g. {abstract['m8_uncovered'][:3]}")
    routes = signal_routes_above(arguments.def_file, arguments.free)
    if routes:
        failures.append(f"{len(routes)} signal routes on {', '.join(arguments.free)}, which the abstract leaves "
                        f"open, e.g. {routes[0][:100]}")
    print(f"obstructions: {', '.join(sorted(blocked))} over the die; {m8_obstructions} M8 rectangles cover the "
          f"layout's {m8_shapes} M8 shapes ({uncovered} uncovered); {len(routes)} signal routes on "
          f"{', '.join(arguments.free)}")

    # GDS labels against the LEF pins
    labels = defaultdict(list)
    for name, metal, kind, x, y in gds["label"]:
        labels[name].append((metal, float(x), float(y)))
    pin_shapes = defaultdict(list)
    for metal, *box in gds["pin_shape"]:
        pin_shapes[metal].append(rectangle(box))
    for name in sorted(set(labels) - set(lef_kind))[:10]:
        failures.append(f"GDS label {name} is no LEF pin")
    placed = 0
    for name in sorted(lef_kind):
        found = [(metal, x, y) for metal, x, y in labels.get(name, [])
                 if any(layer == metal and inside(x, y, box) for layer, box in lef_shapes[name])]
        if not found:
            failures.append(f"LEF pin {name} has no GDS label on its shapes")
            continue
        metal, x, y = found[0]
        if not any(inside(x, y, box) for box in pin_shapes[metal]):
            failures.append(f"GDS label {name} has no pin shape under it on {metal}")
            continue
        placed += 1
    print(f"GDS: {sum(len(found) for found in labels.values())} labels, {placed} of {len(lef_kind)} LEF pins "
          f"labelled on their own shapes over a GDS pin shape")

    # Pin order file
    order = pin_order(arguments.pin_order)
    if read_text(arguments.pin_order) != read_text(arguments.pin_order_source):
        failures.append(f"{arguments.pin_order} differs from {arguments.pin_order_source}")
    edges = {"south": [], "west": []}
    for name in signal:
        boxes = [box for _, box in lef_shapes[name]]
        if any(box[1] <= die[1] for box in boxes):
            edges["south"].append((min(box[0] for box in boxes), name))
        elif any(box[0] <= die[0] for box in boxes):
            edges["west"].append((min(box[1] for box in boxes), name))
        else:
            failures.append(f"{name} lies on neither the south nor the west edge")
    for edge in ("south", "west"):
        in_lef = [name for _, name in sorted(edges[edge])]
        if in_lef != order[edge]:
            first = next((index for index, (ours, theirs) in enumerate(zip(in_lef, order[edge])) if ours != theirs),
                         min(len(in_lef), len(order[edge])))
            failures.append(f"{edge} pins in the LEF differ from the pin order file from position {first}")
        print(f"{edge} edge: {len(in_lef)} pins in the LEF, {len(order[edge])} in the pin order file")

    # Reference model
    if read_text(arguments.model) != read_text(arguments.model_source):
        failures.append(f"{arguments.model} differs from {arguments.model_source}")

    if failures:
        raise CheckFailed("\n".join(failures[:30]))


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 24), b""):
                digest.update(chunk)
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def check_gds(arguments):
    """The GDS view is sign-off's GDS, with every placed cell's layout merged in."""
    failures = []
    same = sha256(arguments.view) == sha256(arguments.signoff)
    if not same:
        failures.append(f"{arguments.view} is not the GDS that sign-off reads ({arguments.signoff})")
    gds = read_rows(arguments.gds)
    tops = [row[0] for row in gds["top"]]
    if tops != ["dhf"]:
        failures.append(f"the GDS has top cells {tops}, not dhf alone")
    cells = {name: int(shapes) for name, shapes, _ in gds["cell"]}
    masters = {name: (int(count), kind) for name, count, kind in read_rows(arguments.abstract)["def_master"]}
    drawn = empty_macros = 0
    for name, (count, kind) in sorted(masters.items()):
        if name not in cells:
            failures.append(f"{name}, placed {count} times, has no cell in the GDS")
        elif cells[name] > 0:
            drawn += 1
        elif kind == "BLOCK":
            empty_macros += 1
            print(f"note: {name} ({count} placed) is an empty cell, as the kit has no layout for it")
        else:
            failures.append(f"{name}, placed {count} times, is an empty cell in the GDS, so its layout was not merged")
    print(f"GDS: top cell {', '.join(tops)}; {len(masters)} masters placed, {drawn} drawn in the GDS, "
          f"{empty_macros} empty macro cells; {'the same file as' if same else 'a different file from'} "
          f"sign-off's GDS")
    if failures:
        raise CheckFailed("\n".join(failures[:20]))


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)")


def instances(path):
    """{instance: (master, {pin: net})} of module dhf."""
    text = read_text(path)
    start = re.search(r"\bmodule\s+dhf\b", text)
    end = text.rfind("endmodule")
    if not start or end < 0:
        raise CheckFailed(f"{path} has no module dhf")
    found = {}
    for statement in text[start.end():end].split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckFailed(f"{path}: cannot read '{statement[:100]}'")
        master, name, body = match.groups()
        found[name.strip()] = (master, dict(CONNECTION.findall(body)))
    return found


def check_netlist(arguments):
    """The netlist with supply pins holds the routed netlist, every cell of the layout and every supply pin."""
    failures = []
    require_finished(arguments.router_log)
    router = read_rows(arguments.router)
    count = int(router["instances"][0][0])
    connected = int(router["supply_connected"][0][0])
    wrong = int(router["supply_wrong_count"][0][0])
    supply_ports = {name: direction for name, direction in router["supply_port"]}
    placed = sum(int(row[1]) for row in read_rows(arguments.abstract)["def_master"])
    if supply_ports != {"VDD": "INOUT", "VSS": "INOUT"}:
        failures.append(f"supply ports {supply_ports}, not VDD and VSS as inout")
    if wrong:
        failures.append(f"{wrong} supply pins are not on the net of their kind, e.g. {router['supply_wrong'][:3]}")
    if count != placed:
        failures.append(f"{count} instances in the netlist with supply pins, {placed} in the layout")

    plain = instances(arguments.netlist)
    powered = instances(arguments.pg_netlist)
    supplies = {"VDD", "VSS"}
    for name, (master, pins) in plain.items():
        if name not in powered:
            failures.append(f"{name} is missing from {arguments.pg_netlist}")
            continue
        other_master, other_pins = powered[name]
        signal_pins = {pin: net for pin, net in other_pins.items() if pin not in supplies and net}
        if other_master != master or signal_pins != {pin: net for pin, net in pins.items() if net}:
            failures.append(f"{name} differs between the netlists")
    physical = defaultdict(int)
    for name, (master, pins) in powered.items():
        if name not in plain:
            physical[master] += 1
            if set(pins) - supplies:
                failures.append(f"{name}, only in {arguments.pg_netlist}, has signal pins")
    print(f"netlist with supply pins: {len(powered)} instances ({len(plain)} of the routed netlist and "
          f"{sum(physical.values())} taps, fill and decap cells); layout {placed}; {connected} supply pins on "
          f"VDD or VSS, {wrong} not")
    if failures:
        raise CheckFailed("\n".join(failures[:20]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("wrapper")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=write_wrapper)

    command = commands.add_parser("references")
    command.add_argument("sdc")
    command.set_defaults(run=print_references)

    command = commands.add_parser("model-sdc")
    command.add_argument("sdc")
    command.add_argument("block")
    command.add_argument("output")
    command.set_defaults(run=write_model_sdc)

    command = commands.add_parser("sdc")
    command.add_argument("--logs", nargs="+", required=True)
    command.add_argument("--sdcs", nargs="+", required=True)
    command.set_defaults(run=check_sdc)

    command = commands.add_parser("resolution")
    command.add_argument("resolved")
    command.add_argument("project")
    command.add_argument("--sdc", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--spread", type=float, required=True)
    command.set_defaults(run=check_resolution)

    command = commands.add_parser("spef")
    command.add_argument("log")
    command.add_argument("block")
    command.set_defaults(run=check_spef)

    command = commands.add_parser("liberty")
    command.add_argument("--corner", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--block", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.set_defaults(run=check_liberty)

    command = commands.add_parser("pins")
    command.add_argument("--abstract", required=True)
    command.add_argument("--abstract-log", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--ports-log", required=True)
    command.add_argument("--def-file", required=True)
    command.add_argument("--blocked", nargs="+", required=True)
    command.add_argument("--free", nargs="+", required=True)
    command.add_argument("--pin-order", required=True)
    command.add_argument("--pin-order-source", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--model-source", required=True)
    command.set_defaults(run=check_pins)

    command = commands.add_parser("gds")
    command.add_argument("--view", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--abstract", required=True)
    command.set_defaults(run=check_gds)

    command = commands.add_parser("netlist")
    command.add_argument("--router", required=True)
    command.add_argument("--router-log", required=True)
    command.add_argument("--abstract", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--pg-netlist", required=True)
    command.set_defaults(run=check_netlist)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except CheckFailed as failure:
        print(f"FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
