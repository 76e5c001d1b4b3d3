#!/usr/bin/env python3
# ASAP7 cell lists

import argparse
import fnmatch
import gzip
import os
import re
import sys

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def fail(message):
    print(f"cells: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing kit file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read the platform's make settings, joining continued lines
def platform_settings(config_mk):
    settings = {}
    with open_text(config_mk) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*(\+?[?:]?=)\s*(.*?)\s*$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "+=":
            settings[name] = f"{settings.get(name, '')} {value}".strip()
        else:
            settings.setdefault(name, value)
    return settings


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.clocked_on = None
        self.gating = False
        self.latch = False
        self.width = None
        self.lef_class = None

    @property
    def inputs(self):
        return sorted(pin for pin, (direction, _) in self.pins.items() if direction == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, (direction, _) in self.pins.items() if direction == "output")

    @property
    def drive(self):
        match = re.search(r"x(\d+(?:p\d+)?)[a-zA-Z]*_ASAP7", self.name)
        return float(match.group(1).replace("p", ".")) if match else 0.0


# Parse the cell groups of a Liberty file, one level of pins deep
def read_liberty(path, cells):
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if match := re.match(r"^cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped):
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            elif cell and (match := re.match(r"^pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)):
                pin = match.group(1)
                pin_depth = depth
                cell.pins.setdefault(pin, [None, None])
            elif cell and pin and (match := re.match(r"^direction\s*:\s*(\w+)", stripped)):
                cell.pins[pin][0] = match.group(1)
            elif cell and pin and (match := re.match(r"^function\s*:\s*\"([^\"]*)\"", stripped)):
                cell.pins[pin][1] = match.group(1)
            elif cell and (match := re.match(r"^area\s*:\s*([\d.]+)", stripped)):
                cell.area = float(match.group(1))
            elif cell and (match := re.match(r"^clocked_on\s*:\s*\"([^\"]*)\"", stripped)):
                cell.clocked_on = match.group(1)
            elif cell and stripped.startswith("clock_gating_integrated_cell"):
                cell.gating = True
            elif cell and re.match(r"^latch\s*\(", stripped):
                cell.latch = True
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
    if depth != 0:
        fail(f"{path}: unbalanced braces")


def read_lef(path, cells):
    name = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells.setdefault(name, Cell(name))
            elif name and words[:1] == ["CLASS"]:
                cells[name].lef_class = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                cells[name].width = float(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None


def barred(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def is_buffer(cell):
    return cell.inputs == ["A"] and cell.outputs == ["Y"] and cell.pins["Y"][1] == "A"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"], help="primary first")
    parser.add_argument("--clock-min-drive", type=float, default=4)
    parser.add_argument("--clock-vt", default="SLVT", help="flavour of the clock buffers and clock gates")
    parser.add_argument("--clock-gate-drive", type=float, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for vt in args.vt:
        if vt not in VT_TAGS:
            fail(f"unknown threshold flavour {vt}")
    primary = VT_TAGS[args.vt[0]]
    tags = [VT_TAGS[vt] for vt in args.vt]
    if args.clock_vt not in args.vt:
        fail(f"clock flavour {args.clock_vt} is not among {' '.join(args.vt)}")
    clock_tag = VT_TAGS[args.clock_vt]

    # Read the kit's Liberty at SS and the cell LEFs
    settings = platform_settings(os.path.join(args.platform, "config.mk"))
    template = settings.get("WC_NLDM_LIB_FILES_T")
    if not template:
        fail("no WC_NLDM_LIB_FILES_T in the platform settings")
    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    cells = {}
    for tag in tags:
        for entry in template.split():
            path = os.path.join(lib_dir, os.path.basename(entry).replace("PLACEHOLDER", tag))
            print(f"cells: reading {os.path.basename(path)}")
            read_liberty(path, cells)
        read_lef(os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"), cells)
    used = {name: cell for name, cell in cells.items()
            if any(name.endswith(f"_ASAP7_75t_{tag}") for tag in tags)}
    missing = [name for name, cell in used.items() if cell.width is None
               or (cell.area is None and cell.lef_class not in ("CORE SPACER", "CORE WELLTAP"))]
    if missing:
        fail(f"cells without both Liberty and LEF views: {' '.join(sorted(missing)[:10])}")
    print(f"cells: {len(used)} cells in {' '.join(args.vt)}")

    # Keep the platform's bars
    kit_bars = settings.get("DONT_USE_CELLS", "").split()
    if not kit_bars:
        fail("the platform bars no cells, which is not the kit this script was written for")

    # Bar every flip-flop that has no scan twin, so that the scan swap can reach every register
    def signature(cell):
        async_pins = [pin for pin in cell.inputs if pin not in ("CLK", "D", "SE", "SI")]
        return (cell.clocked_on, tuple(cell.outputs), tuple(async_pins), cell.drive, cell.name.rsplit("_", 1)[1])

    scan_cells = [cell for cell in used.values() if cell.clocked_on and "SE" in cell.inputs]
    twins = {signature(cell) for cell in scan_cells}
    no_twin = sorted(cell.name for cell in used.values()
                     if cell.clocked_on and "SE" not in cell.inputs and not cell.gating
                     and signature(cell) not in twins)
    if not scan_cells:
        fail("no scan flip-flops found")

    # Free the hold delay cells of the primary flavour, which the platform's bar on its smallest cells also
    # catches. Without them, hold repair after the clock tree took about 12,800 two-stage buffers.
    buffers = sorted((cell for cell in used.values()
                      if is_buffer(cell) and cell.name.endswith(f"_{primary}")), key=lambda cell: cell.area)
    hold_delay = [cell.name for cell in buffers if cell.name.startswith("HB")]
    if not hold_delay:
        fail("no hold delay cells found")
    kit_barred = sorted(name for name in used if barred(name, kit_bars) and name not in hold_delay)
    dont_use = kit_barred + no_twin

    # Clock tree, hold fix, tie, tap and filler cells
    # The tree and its clock gates take the fastest flavour. With LVT buffers and the RVT ICGx1 from synthesis,
    # the tree builder needed about 470 ps of insertion at SS against 350 ps allowed.
    clock_flavour = sorted((cell for cell in used.values()
                            if is_buffer(cell) and cell.name.endswith(f"_{clock_tag}")), key=lambda cell: cell.area)
    clock_buffers = [cell.name for cell in clock_flavour
                     if not barred(cell.name, dont_use) and not cell.name.startswith("HB")
                     and cell.drive >= args.clock_min_drive]
    clock_gate = next((cell.name for cell in used.values()
                       if cell.gating and re.fullmatch(rf"ICGx\d+_ASAP7_75t_{clock_tag}", cell.name)
                       and cell.drive == args.clock_gate_drive), None)
    hold_buffer = next((cell.name for cell in buffers
                        if not barred(cell.name, dont_use) and cell.name not in hold_delay), None)

    def by_class(lef_class, tag_list):
        return sorted((cell for cell in used.values()
                       if cell.lef_class == lef_class and cell.name.rsplit("_", 1)[1] in tag_list),
                      key=lambda cell: (cell.width, cell.name))

    tie_high = by_class("CORE TIEHIGH", [primary])
    tie_low = by_class("CORE TIELOW", [primary])
    taps = by_class("CORE WELLTAP", [primary])

    # Keep one spacer of each width and flavour, since DECAPx2b only repeats DECAPx2
    fillers = {}
    for cell in by_class("CORE SPACER", tags):
        key = (cell.width, cell.name.rsplit("_", 1)[1])
        if key not in fillers or len(cell.name) < len(fillers[key].name):
            fillers[key] = cell
    fill_cells = [cell.name for cell in sorted(fillers.values(), key=lambda cell: (cell.width, cell.name))]

    for label, found in (("clock buffer", clock_buffers), ("clock gate", clock_gate), ("hold buffer", hold_buffer),
                         ("tie high", tie_high),
                         ("tie low", tie_low), ("tap", taps), ("filler", fill_cells)):
        if not found:
            fail(f"no {label} cell found")
    for cell in tie_high + tie_low:
        if len(cell.outputs) != 1:
            fail(f"{cell.name} has {len(cell.outputs)} outputs")

    os.makedirs(args.out, exist_ok=True)
    target = os.path.join(args.out, "cells.mk")
    with open(f"{target}.new", "w") as handle:
        handle.write("# Cell lists\n\n")
        handle.write("# Override the platform's list, which it sets after the block's settings\n")
        handle.write(f"override export DONT_USE_CELLS = {' '.join(dont_use)}\n")
        handle.write(f"export CTS_BUF_LIST = {' '.join(clock_buffers)}\n")
        handle.write(f"export CLOCK_BUF_CELL = {clock_buffers[-1]}\n")
        handle.write(f"export CLOCK_GATE_CELL = {clock_gate}\n")
        handle.write(f"export HOLD_BUF_CELL = {hold_buffer}\n")
        handle.write(f"export HOLD_DELAY_CELLS = {' '.join(hold_delay)}\n")
        handle.write(f"export TIEHI_CELL_AND_PORT = {tie_high[0].name} {tie_high[0].outputs[0]}\n")
        handle.write(f"export TIELO_CELL_AND_PORT = {tie_low[0].name} {tie_low[0].outputs[0]}\n")
        handle.write(f"export TAP_CELL_NAME = {taps[0].name}\n")
        handle.write(f"export FILL_CELLS = {' '.join(fill_cells)}\n")
    os.replace(f"{target}.new", target)
    print(f"cells: {len(no_twin)} flip-flops without a scan twin barred: {' '.join(no_twin)}")
    print(f"cells: clock tree {' '.join(clock_buffers)}, clock gate {clock_gate}")
    print(f"cells: hold {hold_buffer}, delay cells {' '.join(hold_delay)}")
    print(f"cells: tie {tie_high[0].name} {tie_low[0].name}, tap {taps[0].name}, {len(fill_cells)} fillers")
    print(f"cells: wrote {os.path.join(args.out, 'cells.mk')}")


if __name__ == "__main__":
    main()
