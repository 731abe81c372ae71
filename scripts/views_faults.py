#!/usr/bin/env python3
"""Run each read-back of the views on a copy with one spoiled file, which it must reject."""

import argparse
import os
import re
import shutil
import subprocess
import sys

VIEWS = ["dhf.gds", "dhf.lef", "dhf.v", "dhf_pg.v", "dhf.pins", "dhf_model.sv", "dhf_ss.lib", "dhf_ff.lib",
         "dhf_ss.spef", "dhf_ff.spef", "dhf_func.sdc", "dhf_shift.sdc"]


def edit_text(path, change):
    with open(path) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        sys.exit(f"views_faults: the change left {path} as it was")
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(changed)


def drop_lef_pin(text):
    return re.sub(r"\n  PIN cam_a_data\[7\]\n.*?\n  END cam_a_data\[7\]", "", text, count=1, flags=re.S)


def drop_supply_pin(text):
    return re.sub(r"(TAPCELL_ASAP7_75t_L \S+ \()\.VDD\(VDD\),\s*", r"\1", text, count=1)


def misspell_port(text):
    return text.replace("[get_ports {cam_a_data[0]}]", "[get_ports {cam_a_dat[0]}]", 1)


def move_port_delay(text):
    return re.sub(r"(set_input_delay )250\.0000( -clock \[get_clocks \{clk\}\] -max -add_delay -reference_pin "
                  r"\[get_pins \{[^}]*\}\] \[get_ports \{cam_b_valid\}\])", r"\g<1>240.0000\2", text, count=1)


def drop_spef_net(text):
    """Removes the parasitics of the net that drives the port cam_a_ready."""
    port = text.find("\n*P cam_a_ready O")
    if port < 0:
        return text
    start = text.rfind("\n*D_NET ", 0, port)
    end = text.index("*END", port) + len("*END")
    return text[:start] + text[end:]


def late_setup(text):
    """Makes every setup value of cam_b_valid 20 ps larger."""
    start = text.index('pin("cam_b_valid")')
    end = text.index("pin(", start + 10)
    block = text[start:end]

    def shift(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + 20:g}", match.group(1))
        return f'values({values})'

    timings = re.split(r"(?=timing\(\))", block)
    block = "".join(re.sub(r"values\(((?:\"[^\"]*\",?\s*\\?\s*)+)\)", shift, part)
                    if "setup_rising" in part else part for part in timings)
    return text[:start] + block + text[end:]


def clear_cell(path):
    """Takes the layout out of one standard cell, as a GDS without the merged cells would have it."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell("INVx2_ASAP7_75t_L")
    if cell is None:
        sys.exit("views_faults: the GDS has no INVx2_ASAP7_75t_L")
    cell.clear_shapes()
    os.remove(path)
    layout.write(path)


FAULTS = [
    ("pins", "views-check-pins", "dhf.lef", "a LEF without the pin cam_a_data[7]", drop_lef_pin, []),
    ("gds", "views-check-gds", "dhf.gds", "a GDS with an empty INVx2 cell", None, []),
    ("netlist", "views-check-netlist", "dhf_pg.v", "a supply netlist with one tap's VDD open", drop_supply_pin, []),
    ("sdc-name", "views-check-sdc", "dhf_func.sdc", "a resolved SDC naming the port cam_a_dat[0]", misspell_port,
     ["VIEWS_CORNERS=ss"]),
    ("sdc-delay", "views-check-sdc", "dhf_func.sdc", "a resolved SDC with cam_b_valid's budget 10 ps early",
     move_port_delay, ["VIEWS_CORNERS=ss"]),
    ("spef", "views-check-spef", "dhf_ss.spef", "a SPEF without the net to cam_a_ready", drop_spef_net,
     ["VIEWS_CORNERS=ss"]),
    ("liberty", "views-check-liberty", "dhf_ss.lib", "an SS model with cam_b_valid's setup 20 ps late", late_setup,
     ["VIEWS_CORNERS=ss"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("work")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    caught = missed = 0
    for name, target, spoiled, description, change, variables in FAULTS:
        if arguments.only and name not in arguments.only:
            continue
        folder = os.path.abspath(os.path.join(arguments.work, name))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for view in VIEWS:
            source = os.path.abspath(os.path.join(arguments.views, view))
            if view == spoiled:
                shutil.copyfile(source, os.path.join(folder, view))
            else:
                os.symlink(source, os.path.join(folder, view))
        path = os.path.join(folder, spoiled)
        if change is None:
            clear_cell(path)
        else:
            edit_text(path, change)
        command = ["make", "--no-print-directory", "-j", "4", target, f"VIEWS_CHECK_VIEWS={folder}",
                   f"VIEWS_CHECK_DIR={folder}/check"] + variables
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout)
        reasons = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and reasons:
            caught += 1
            print(f"{name}: caught, {description}: {reasons[0][:200]}")
        else:
            missed += 1
            print(f"{name}: MISSED, {description} (exit {result.returncode})")
    print(f"{caught} faults caught, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
