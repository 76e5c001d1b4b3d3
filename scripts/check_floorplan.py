#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Knapweed-HA architecture, Power, clock and test: the chain plan
CHAIN_COUNT = 16
CHAIN_LENGTH = 1000
PCLK_CHAINS = 1
# The kit's maximum east-west width of M7 (rule M7.W.2), in um
M7_MAX_WIDTH = 0.64

# Knapweed-HA architecture, Ports: interface, edge and part of the edge
INTERFACES = [
    ("mesh requests", ["mesh_req_*"], "north", "west"),
    ("completion acknowledge", ["mesh_ack_*"], "north", "west"),
    ("responses to the mesh", ["mesh_rsp_*"], "north", "east"),
    ("snoops", ["sock?_snp_*"], "east", "north"),
    ("snoop responses", ["sock?_rsp_*"], "east", "north"),
    ("snoop data", ["sock?_dat_*"], "east", "south"),
    ("memory commands", ["mem_req_*"], "south", "west"),
    ("memory data", ["mem_rdat_*", "mem_wdat_*", "mem_wack_*"], "south", "east"),
    ("APB", ["pclk", "presetn", "apb_*"], "west", None),
    ("clock, reset, test", ["core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"], "west", None),
]

REQUIRED_SETTINGS = [
    "CORE_TARGET_UTILIZATION", "CORE_TARGET_ASPECT", "FROZEN_CORE_SIZE", "MACRO_HALO",
    "HINT_MACRO", "DATA_MACRO", "HINT_CHANNEL_WIDTH", "DATA_CHANNEL_WIDTH", "MIN_EDGE_GAP",
    "PLACE_DENSITY", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
]

# Channel widths may grow by one site when a macro is snapped to the grid
TOLERANCE = 0.06


def extract(args):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    if args.def_file:
        for lef in args.lef:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(args.def_file)
    else:
        design = Design(tech)
        design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDefUnits()

    def um(value):
        return value / dbu

    def box(rect):
        return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

    result = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}
    rows = block.getRows()
    result["rows"] = [box(row.getBBox()) for row in rows]
    if rows:
        site = rows[0].getSite()
        result["site"] = [um(site.getWidth()), um(site.getHeight())]

    # Cells and macros
    cell_area = 0.0
    filler_count = 0
    tap_count = 0
    unplaced = 0
    masters = {}
    macros = []
    cells = []
    unconnected_supply = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        masters[name] = masters.get(name, 0) + 1
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += 1
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    unconnected_supply.append(inst.getName() + "/" + iterm.getMTerm().getName())
        if master.isBlock():
            halo = inst.getHalo()
            pin_x = []
            for iterm in inst.getITerms():
                if iterm.getSigType() == "SIGNAL":
                    for geometry in iterm.getGeometries():
                        rect = geometry[1]
                        pin_x.append(um((rect.xMin() + rect.xMax()) / 2))
            macros.append({
                "name": inst.getName(), "master": name, "box": box(inst.getBBox()),
                "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
                "halo": None if halo is None else [um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())],
                "pin_x": sum(pin_x) / len(pin_x) if pin_x else None,
            })
        elif master.isFiller():
            # Filler and decap cells (CORE SPACER) of a finished block occupy no placement room
            filler_count += 1
        else:
            cell_area += um(master.getWidth()) * um(master.getHeight())
            if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
                tap_count += 1
            cells.append(box(inst.getBBox()))
    result.update(cell_area=cell_area, fillers=filler_count, taps=tap_count, unplaced=unplaced, masters=masters,
                  macros=macros, unconnected_supply=unconnected_supply[:20],
                  unconnected_supply_count=len(unconnected_supply))

    # Keep cells near macros only, to keep the output small
    near = []
    for cell in cells:
        for macro in macros:
            left, bottom, right, top = macro["box"]
            if cell[0] < right + 5 and cell[2] > left - 5 and cell[1] < top + 5 and cell[3] > bottom - 5:
                near.append(cell)
                break
    result["cells_near_macros"] = near

    # Ports
    ports = []
    for bterm in block.getBTerms():
        pins = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.append({"layer": shape.getTechLayer().getName(), "box": box(shape),
                             "status": bpin.getPlacementStatus()})
        ports.append({"name": bterm.getName(), "type": bterm.getSigType(), "pins": pins})
    result["ports"] = ports

    result["blockages"] = [{"box": box(blockage.getBBox()), "soft": blockage.isSoft()}
                           for blockage in block.getBlockages()]

    # Wiring layers by net kind
    supply_layers = {}
    supply_wire_layers = {}
    signal_layers = {}
    m7_widest = 0
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getBlockVia()
                        layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                    else:
                        layers = [shape.getTechLayer().getName()]
                        supply_wire_layers[layers[0]] = supply_wire_layers.get(layers[0], 0) + 1
                    for layer in layers:
                        supply_layers[layer] = supply_layers.get(layer, 0) + 1
                    # A via's box spans its metal on both layers, so it bounds the M7 pad it leaves
                    if "M7" in layers:
                        m7_widest = max(m7_widest, shape.xMax() - shape.xMin())
        else:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        layer = shape.getTechLayer().getName()
                        signal_layers[layer] = signal_layers.get(layer, 0) + 1
            wire = net.getWire()
            if wire is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while True:
                    opcode = decoder.next()
                    if opcode == odb.dbWireDecoder.END_DECODE:
                        break
                    layer = decoder.getLayer()
                    if layer is not None:
                        signal_layers[layer.getName()] = signal_layers.get(layer.getName(), 0) + 1
    result.update(supply_layers=supply_layers, supply_wire_layers=supply_wire_layers,
                  signal_layers=signal_layers, supply_m7_widest_um=m7_widest / dbu)

    # Scan: drivers through buffers, clock roots through buffers and gates
    def driver(net):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName(), None)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return ("inst", iterm.getInst(), iterm.getMTerm().getName())
        return None

    def trace(net, through):
        seen = 0
        while seen < 64:
            found = driver(net)
            if found is None or found[0] == "port":
                return found
            inst = found[1]
            master = inst.getMaster().getName()
            entry = next((pin for prefix, pin in through if master.startswith(prefix)), None)
            if entry is None:
                return found
            net = inst.findITerm(entry).getNet()
            seen += 1
        return None

    buffers = [("BUF", "A"), ("HB", "A")]
    clock_cells = buffers + [("INV", "A"), ("ICG", "CLK")]
    def tie_master(net):
        if net is None:
            return None
        drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) == 1 and drivers[0].startswith("TIE"):
            return drivers[0]
        return None

    scan = {"flops": 0, "stitched": 0, "unstitched": 0, "other_si": 0, "enable_ok": 0,
            "domains": {}, "links": {}, "heads": {}, "tails": {}}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        scan["flops"] += 1
        name = inst.getName()
        root = trace(inst.findITerm("CLK").getNet(), clock_cells)
        domain = root[1] if root and root[0] == "port" else "unknown"
        scan["domains"][domain] = scan["domains"].get(domain, 0) + 1
        enable = trace(inst.findITerm("SE").getNet(), buffers)
        if enable and enable[0] == "port" and enable[1] == "scan_en":
            scan["enable_ok"] += 1
        si_net = inst.findITerm("SI").getNet()
        d_net = inst.findITerm("D").getNet()
        if si_net is not None and si_net == d_net:
            scan["unstitched"] += 1
            continue

        # Count a constant flop as unstitched, since the flow gives SI and D a tie cell each
        if tie_master(si_net) is not None and tie_master(si_net) == tie_master(d_net):
            scan["unstitched"] += 1
            continue
        source = trace(si_net, buffers)
        if source and source[0] == "port" and source[1].startswith("scan_in"):
            scan["heads"][name] = source[1]
            scan["stitched"] += 1
        elif source and source[0] == "inst" and source[1].getMaster().getName().startswith("SDF"):
            scan["links"][name] = source[1].getName()
            scan["stitched"] += 1
        else:
            scan["other_si"] += 1
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_out") and bterm.getNet() is not None:
            source = trace(bterm.getNet(), buffers)
            if source and source[0] == "inst":
                scan["tails"][bterm.getName()] = source[1].getName()
    result["scan"] = scan
    with open(args.out, "w") as handle:
        json.dump(result, handle)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def read_settings(path, checker):
    # Either make's print-ISSUE_VARIABLES output or the flow's vars.sh
    settings = {}
    listed = re.compile(r"^(?:ISSUE_VARIABLES:)?\s+([A-Za-z_][A-Za-z0-9_]*)=(.*)$")
    exported = re.compile(r'^export ([A-Za-z_][A-Za-z0-9_]*)=(?:"(.*)"|(\S*))$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = exported.match(line)
            if match:
                settings[match.group(1)] = match.group(2) if match.group(2) is not None else match.group(3)
                continue
            match = listed.match(line)
            if match:
                value = match.group(2).strip()
                settings[match.group(1)] = "" if value == "''" else value
                continue
            checker.report(False, "settings", f"{path}:{number}: cannot parse: {line[:80]}")
    missing = [key for key in REQUIRED_SETTINGS if key not in settings]
    checker.report(not missing, "settings", f"{len(settings)} read from {path}"
                   + (f", missing {' '.join(missing)}" if missing else ""))
    return settings


def run_extract(script, args, path, label, checker):
    handle, out = tempfile.mkstemp(suffix=".json")
    os.close(handle)
    command = ["openroad", "-python", "-no_init", "-exit", script, "--extract", "--out", out]
    if path.endswith(".def"):
        command += ["--def-file", path, "--lef", *args.lef]
    else:
        command += ["--db", path]
    print(f"check_floorplan: reading {label} {path}", flush=True)
    try:
        completed = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        checker.report(False, "read " + label, "openroad is not installed")
        return None
    except subprocess.TimeoutExpired:
        checker.report(False, "read " + label, f"openroad ran past {args.timeout} s")
        return None
    data = None
    if completed.returncode == 0 and os.path.getsize(out) > 0:
        with open(out) as result:
            data = json.load(result)
    os.remove(out)
    if data is None:
        tail = (completed.stdout + completed.stderr).strip().splitlines()[-5:]
        checker.report(False, "read " + label, f"openroad exit {completed.returncode}: {' | '.join(tail)}")
        return None
    checker.report(True, "read " + label, f"{sum(data['masters'].values())} instances, {len(data['ports'])} ports")
    return data


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def expand(rect, margin):
    return [rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_utilization(data, start, settings, checker):
    core = data["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    target_aspect = float(settings["CORE_TARGET_ASPECT"])
    checker.report(abs(aspect - target_aspect) <= 0.01 * target_aspect, "aspect",
                   f"core {width:.3f} x {height:.3f} um, height over width {aspect:.3f}, target {target_aspect}")

    macro_area = sum(area(macro["box"]) for macro in data["macros"])
    target = float(settings["CORE_TARGET_UTILIZATION"])
    if start is not None:
        starting = 100.0 * (start["cell_area"] + macro_area) / area(start["core"])
        if settings["FROZEN_CORE_SIZE"].strip():
            checker.report(True, "starting utilization", f"{starting:.1f}% on the frozen outline, target {target}%")
        else:
            checker.report(abs(starting - target) <= 1.0, "starting utilization",
                           f"{starting:.1f}% of the core at floorplan, target {target}% within 1 point")
    placed = 100.0 * (data["cell_area"] + macro_area) / area(core)
    blocked = sum(area(expand(macro["box"], float(settings["MACRO_HALO"]))) for macro in data["macros"])
    density = data["cell_area"] / (area(core) - blocked)
    limit = float(settings["PLACE_DENSITY"])
    checker.report(density <= limit, "placed utilization",
                   f"{placed:.1f}% with taps and macros, {100 * density:.1f}% of the free core, placement density {limit}"
                   + (f", {data['fillers']} filler and decap cells left out" if data.get("fillers") else ""))


def check_keepouts(data, settings, checker):
    halo = float(settings["MACRO_HALO"])
    short = [macro["name"] for macro in data["macros"]
             if macro["halo"] is None or min(macro["halo"]) < halo - 1e-3]
    checker.report(bool(data["macros"]) and not short, "halos",
                   f"{len(data['macros']) - len(short)} of {len(data['macros'])} macros with a halo of {halo} um"
                   + (f", short: {' '.join(short[:4])}" if short else ""))

    rows_in = sum(1 for row in data["rows"] for macro in data["macros"] if overlaps(row, expand(macro["box"], halo - 1e-3)))
    cells_in = sum(1 for cell in data["cells_near_macros"] for macro in data["macros"]
                   if overlaps(cell, expand(macro["box"], halo - 1e-3)))
    checker.report(bool(data["rows"]) and rows_in == 0 and cells_in == 0, "macro keep-out",
                   f"{len(data['rows'])} rows, {rows_in} rows and {cells_in} cells inside a macro halo")

    soft = [blockage["box"] for blockage in data["blockages"] if blockage["soft"]]

    def covered(left, right, y):
        return any(b[0] >= left - 1e-3 and b[2] <= right + 1e-3 and b[1] <= y <= b[3] for b in soft)

    channels = []
    data_macros = sorted((m for m in data["macros"] if m["master"] == settings["DATA_MACRO"]), key=lambda m: m["box"][0])
    if len(data_macros) == 2:
        west, east = data_macros
        channels.append(("data", west["box"][2], east["box"][0], west["box"][1], west["box"][3]))
    hint = sorted((m for m in data["macros"] if m["master"] == settings["HINT_MACRO"]), key=lambda m: (m["box"][1], m["box"][0]))
    if len(hint) == 8:
        lower, upper = hint[:4], hint[4:]
        for pair in (0, 2):
            channels.append((f"hint {pair // 2}", upper[pair]["box"][2], upper[pair + 1]["box"][0],
                             lower[pair]["box"][1], upper[pair]["box"][3]))
    open_mouths = [f"{name} {end}" for name, left, right, bottom, top in channels
                   for end, y in (("south", bottom), ("north", top)) if not covered(left, right, y)]
    checker.report(len(channels) == 3 and not open_mouths, "channel mouths",
                   f"{len(soft)} soft blockages over {len(channels)} channels"
                   + (f", open: {' '.join(open_mouths)}" if open_mouths else ", every mouth covered"))


def pin_edge(pin, die):
    left, bottom, right, top = pin["box"]
    if abs(left - die[0]) < 1e-3:
        return "west"
    if abs(right - die[2]) < 1e-3:
        return "east"
    if abs(bottom - die[1]) < 1e-3:
        return "south"
    if abs(top - die[3]) < 1e-3:
        return "north"
    return None


def check_pins(data, checker):
    die = data["die"]
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    signals = {port["name"]: port for port in data["ports"] if port["type"] not in ("POWER", "GROUND")}
    claimed = set()
    counts = {"north": 0, "east": 0, "south": 0, "west": 0}
    for label, patterns, edge, part in INTERFACES:
        names = sorted(n for n in signals if any(re.fullmatch(p.replace("*", ".*").replace("?", "."), n) for p in patterns))
        claimed.update(names)
        wrong = []
        for name in names:
            pins = signals[name]["pins"]
            if not pins:
                wrong.append(name + " (unplaced)")
                continue
            pin = pins[0]
            side = pin_edge(pin, die)
            center_x = (pin["box"][0] + pin["box"][2]) / 2
            center_y = (pin["box"][1] + pin["box"][3]) / 2
            inside = {"west": center_x <= middle_x, "east": center_x >= middle_x,
                      "north": center_y >= middle_y, "south": center_y <= middle_y}
            if side in counts:
                counts[side] += 1
            if side != edge or (part is not None and not inside[part]):
                wrong.append(f"{name} ({side}, {center_x:.1f} {center_y:.1f})")
        where = edge + ("" if part is None else f", {part} {'half' if edge in ('north', 'south') else 'part'}")
        checker.report(bool(names) and not wrong, "pins " + label,
                       f"{len(names)} on the {where}" + (f", misplaced {len(wrong)}: {' '.join(wrong[:3])}" if wrong else ""))
    clock = signals.get("core_clk")
    if clock and clock["pins"]:
        offset = (clock["pins"][0]["box"][1] + clock["pins"][0]["box"][3]) / 2 - middle_y
        checker.report(pin_edge(clock["pins"][0], die) == "west" and abs(offset) <= 0.02 * (die[3] - die[1]),
                       "pins core_clk", f"{offset:+.2f} um from the middle of the west edge")
    else:
        checker.report(False, "pins core_clk", "no placed core_clk port")
    others = sorted(set(signals) - claimed)
    checker.report(not others, "pins assigned", f"{len(signals)} signal ports, per edge "
                   + ", ".join(f"{side} {count}" for side, count in counts.items())
                   + (f", on no interface: {' '.join(others[:5])}" if others else ""))


def check_macros(data, settings, checker):
    core = data["core"]
    site_width, row_height = data.get("site", [0, 0])
    gap_rule = float(settings["MIN_EDGE_GAP"])
    problems = []
    for macro in data["macros"]:
        left, bottom, right, top = macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{macro['name']} not fixed")
        if site_width == 0 or abs(round((left - core[0]) / site_width) * site_width - (left - core[0])) > 1e-3 \
                or abs(round((bottom - core[1]) / row_height) * row_height - (bottom - core[1])) > 1e-3:
            problems.append(f"{macro['name']} off the placement grid")
        for gap in (left - core[0], bottom - core[1], core[2] - right, core[3] - top):
            if gap < -1e-3 or 1e-3 < gap < gap_rule:
                problems.append(f"{macro['name']} {gap:.2f} um from a core edge")
    checker.report(bool(data["macros"]) and not problems, "macro placement",
                   f"{len(data['macros'])} macros fixed, on the grid, flush or {gap_rule} um from the core edges"
                   + (f"; {'; '.join(problems[:4])}" if problems else ""))

    def facing(pair, channel):
        west, east = sorted(pair, key=lambda m: m["box"][0])
        gap = east["box"][0] - west["box"][2]
        faces = (west["pin_x"] is not None and east["pin_x"] is not None
                 and west["pin_x"] > (west["box"][0] + west["box"][2]) / 2
                 and east["pin_x"] < (east["box"][0] + east["box"][2]) / 2)
        ok = west["orient"] == "MY" and east["orient"] == "R0" and faces and abs(gap - channel) <= TOLERANCE \
            and abs(west["box"][1] - east["box"][1]) < 1e-3
        return ok, f"{west['name']} {west['orient']} | {gap:.2f} um | {east['name']} {east['orient']}"

    hint = [m for m in data["macros"] if m["master"] == settings["HINT_MACRO"]]
    rows = {}
    for macro in hint:
        rows.setdefault(round(macro["box"][1], 3), []).append(macro)
    results = []
    if len(hint) == 8 and len(rows) == 2 and all(len(row) == 4 for row in rows.values()):
        for row in rows.values():
            row.sort(key=lambda m: m["box"][0])
            results += [facing(row[0:2], float(settings["HINT_CHANNEL_WIDTH"])),
                        facing(row[2:4], float(settings["HINT_CHANNEL_WIDTH"]))]
    checker.report(len(results) == 4 and all(ok for ok, _ in results), "hint pairs",
                   f"{len(hint)} {settings['HINT_MACRO']} in {len(rows)} rows; " + "; ".join(text for _, text in results))
    data_macros = [m for m in data["macros"] if m["master"] == settings["DATA_MACRO"]]
    ok, text = facing(data_macros, float(settings["DATA_CHANNEL_WIDTH"])) if len(data_macros) == 2 else (False, "")
    checker.report(ok, "data pair", f"{len(data_macros)} {settings['DATA_MACRO']}; {text}")


def check_chains(data, checker):
    scan = data["scan"]
    masters = data["masters"]
    plain = {name: count for name, count in masters.items() if re.match(r"DFFHQN?x", name)}
    others = {name: count for name, count in masters.items() if re.match(r"(DFF|DHL|DLL)", name) and name not in plain}
    checker.report(scan["flops"] > 0 and not plain, "scan flops",
                   f"{scan['flops']} scan flops, {sum(plain.values())} plain flops left"
                   + (f", not scanned: {others}" if others else ""))
    checker.report(scan["enable_ok"] == scan["flops"], "scan enable",
                   f"{scan['enable_ok']} of {scan['flops']} SE pins reach scan_en")
    domains = scan["domains"]
    pclk = domains.get("pclk", 0)
    unknown = domains.get("unknown", 0)
    capacity = CHAIN_COUNT * CHAIN_LENGTH
    checker.report(unknown == 0 and pclk <= PCLK_CHAINS * CHAIN_LENGTH
                   and scan["flops"] - pclk <= (CHAIN_COUNT - PCLK_CHAINS) * CHAIN_LENGTH,
                   "chain plan", f"scan flops by clock {domains}; the plan allows {capacity} "
                   f"({CHAIN_COUNT} chains of {CHAIN_LENGTH}, {PCLK_CHAINS} for pclk alone)")
    if scan["stitched"] == 0 and scan["other_si"] == 0:
        checker.report(scan["unstitched"] == scan["flops"], "chains",
                       f"stitching is not done yet: {scan['unstitched']} SI pins still share the D net")
        return
    if scan["unstitched"] or scan["other_si"]:
        checker.report(False, "chains", f"partly stitched: {scan['stitched']} stitched, "
                       f"{scan['unstitched']} on D, {scan['other_si']} from elsewhere")
        return
    successors = {}
    for flop, previous in scan["links"].items():
        successors.setdefault(previous, []).append(flop)
    lengths = []
    problems = []
    for flop, port in sorted(scan["heads"].items(), key=lambda item: item[1]):
        length, current = 1, flop
        while successors.get(current):
            if len(successors[current]) > 1:
                problems.append(f"{current} feeds {len(successors[current])} SI pins")
                break
            current = successors[current][0]
            length += 1
        if current not in scan["tails"].values():
            problems.append(f"chain from {port} ends at {current}, not at a scan_out")
        lengths.append(length)
    covered = sum(lengths)
    ok = (len(lengths) == CHAIN_COUNT and max(lengths) <= CHAIN_LENGTH and covered == scan["flops"] and not problems)
    checker.report(ok, "chains", f"{len(lengths)} chains, longest {max(lengths) if lengths else 0}, "
                   f"{covered} of {scan['flops']} flops" + (f"; {'; '.join(problems[:3])}" if problems else ""))


def check_layers(data, settings, checker):
    def number(layer):
        match = re.fullmatch(r"M(\d+)", layer)
        return int(match.group(1)) if match else None

    top = number(settings["MAX_ROUTING_LAYER"])
    bottom = number(settings["MIN_ROUTING_LAYER"])
    checker.report(top is not None and bottom is not None and 1 <= bottom <= top <= 7, "routing layers setting",
                   f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, at most M7")

    pin_layers = {pin["layer"] for port in data["ports"] if port["type"] not in ("POWER", "GROUND") for pin in port["pins"]}
    high = sorted(layer for layer in pin_layers | set(data["signal_layers"]) if (number(layer) or 99) > 7)
    wired = sum(data["signal_layers"].values())
    checker.report(not high and bool(pin_layers), "signal layers",
                   f"signal pins on {' '.join(sorted(pin_layers))}, {wired} signal wire shapes"
                   + (f", above M7: {' '.join(high)}" if high else ""))

    supply_pins = {}
    for port in data["ports"]:
        if port["type"] in ("POWER", "GROUND"):
            supply_pins[port["name"]] = sorted({pin["layer"] for pin in port["pins"]})
    # M7 runs north-south, and the kit's deck allows M7 at most 0.64 um wide east-west (M7.W.2)
    straps = data["supply_wire_layers"]
    m7_widest = data["supply_m7_widest_um"]
    ok = (len(supply_pins) == 2 and all(layers == ["M8", "M9"] for layers in supply_pins.values())
          and all(layer in straps for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"))
          and 0 < m7_widest <= M7_MAX_WIDTH)
    checker.report(ok, "power layers", f"supply pins {supply_pins}, straps on {' '.join(sorted(straps))}, "
                   f"widest supply M7 shape {m7_widest:.3f} um (at most {M7_MAX_WIDTH})")
    checker.report(data["unconnected_supply_count"] == 0 and data["unplaced"] == 0, "supply and placement",
                   f"{data['unconnected_supply_count']} supply pins off the grid, {data['unplaced']} unplaced instances"
                   + (f": {' '.join(data['unconnected_supply'][:3])}" if data["unconnected_supply"] else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed block to its floorplan and scan targets.")
    parser.add_argument("--db", help="placed database (.odb), or a .def with --lef")
    parser.add_argument("--start", help="floorplan database or DEF, for the starting utilization")
    parser.add_argument("--vars", help="the flow's settings, from make print-ISSUE_VARIABLES or make vars")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, technology first, for a DEF")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--extract", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--def-file", help=argparse.SUPPRESS)
    parser.add_argument("--out", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.extract:
        extract(args)
        return 0

    checker = Checker()
    for label, path in (("database", args.db), ("settings", args.vars), ("start", args.start)):
        if label == "start" and path is None:
            continue
        if path is None or not os.path.isfile(path):
            checker.report(False, "inputs", f"{label} file {path} is missing")
    if checker.failed:
        print(f"check_floorplan: {checker.passed} passed, {checker.failed} failed")
        return 1

    settings = read_settings(args.vars, checker)
    script = os.path.abspath(__file__)
    data = run_extract(script, args, args.db, "database", checker)
    start = run_extract(script, args, args.start, "start", checker) if args.start else None
    if data is not None and not checker.failed:
        check_utilization(data, start, settings, checker)
        check_keepouts(data, settings, checker)
        check_pins(data, checker)
        check_macros(data, settings, checker)
        check_chains(data, checker)
        check_layers(data, settings, checker)
    print(f"check_floorplan: {checker.passed} passed, {checker.failed} failed")
    return 0 if checker.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
