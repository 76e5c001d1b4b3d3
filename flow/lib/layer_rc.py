#!/usr/bin/env python3
# Layer RC set

import argparse
import csv
import math
import os
import re
import subprocess
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
MIN_LENGTH_UM = 20.0
ERROR_LIMIT = 0.10
SHARE_LIMIT = 0.90
CENTRE_LIMIT = 0.05
MIN_GROUP = 20
SCRIPT = os.path.abspath(__file__)
DEFAULT_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def fail(message):
    print(f"layer rc: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"layer rc: {message}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


# Tables

def read_table(path, columns):
    rows = []
    with open(need_file(path)) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    missing = [column for column in columns if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path}: no column {' '.join(missing)}")
    for number, row in enumerate(reader, 2):
        try:
            values = {key: (value if key in ("net", "type") else float(value)) for key, value in row.items()}
            if not all(math.isfinite(value) for key, value in values.items() if key not in ("net", "type")):
                raise ValueError
            rows.append(values)
        except (TypeError, ValueError):
            fail(f"{path}: unparsed row {number} of the table, net {row.get('net')}")
    if not rows:
        fail(f"{path} holds no nets")
    return rows


def write_table(path, header, columns, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {header}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(rows)


NET_COLUMNS = ["net", "type", "pins"] + LAYERS + VIAS + ["cap_ff", "coupling_ff", "res_ohm"]


# RC set and kit RC script

def read_rc(path):
    layers, vias, wires = {}, {}, {}
    layer_line = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
    via_line = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$")
    wire_line = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
    with open(need_file(path)) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            try:
                if match := layer_line.match(line):
                    layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                elif match := via_line.match(line):
                    vias[match.group(1)] = float(match.group(2))
                elif match := wire_line.match(line):
                    wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line}")
    for name in LAYERS:
        if name not in layers:
            fail(f"{path} gives no RC for {name}")
    for name in VIAS:
        if name not in vias:
            fail(f"{path} gives no resistance for {name}")
    return layers, vias, wires


# Sessions inside OpenROAD

def tcl(design, command):
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ set message \"error: $message\" }} "
                                  "else { set message ok }")
    if result != "ok":
        raise RuntimeError(f"{command}: {result}")


def routed_session(db_path, rules, out):
    import odb
    import openroad

    # Hold the technology object for the session, since the design does not keep it alive
    technology = openroad.Tech()
    design = openroad.Design(technology)
    design.readDb(db_path)
    block = design.getBlock()
    unit = block.getDbUnitsPerMicron()

    # Measure every routed net by layer before extraction, which drops the router's patches
    decoder_type = odb.dbWireDecoder
    geometry = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0)
        vias = dict.fromkeys(VIAS, 0)
        decoder = decoder_type()
        decoder.begin(net.getWire())
        layer, previous = None, None
        opcode = decoder.next()
        while opcode != decoder_type.END_DECODE:
            if opcode in (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE):
                layer, previous = decoder.getLayer(), None
            elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if opcode == decoder_type.POINT else decoder.getPoint_ext()[:2]
                if previous is not None:
                    name = layer.getName()
                    if name not in lengths:
                        raise RuntimeError(f"net {net.getName()} has wire on {name}")
                    lengths[name] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            elif opcode in (decoder_type.TECH_VIA, decoder_type.VIA):
                via = decoder.getTechVia() if opcode == decoder_type.TECH_VIA else decoder.getVia()
                bottom = via.getBottomLayer()
                vias["V" + bottom.getName()[1:]] += 1
                layer = via.getTopLayer() if layer == bottom else bottom
            opcode = decoder.next()
        geometry[net.getName()] = (net.getSigType(), net.getITermCount() + net.getBTermCount(), lengths, vias)
    print(f"layer rc: measured {len(geometry)} routed nets", flush=True)

    # Extract as the flow does, with the kit's rules
    tcl(design, "define_process_corner -ext_model_index 0 X")
    tcl(design, f"extract_parasitics -ext_model_file {rules}")

    # Write each net's ground and coupling capacitance together, without pin capacitance
    rows = []
    for net in block.getNets():
        if net.getName() not in geometry:
            continue
        kind, pins, lengths, vias = geometry[net.getName()]
        rows.append([net.getName(), kind.lower(), pins]
                    + [f"{lengths[name] / unit:.3f}" for name in LAYERS] + [vias[name] for name in VIAS]
                    + [f"{net.getTotalCapacitance(0, True):.5f}", f"{net.getTotalCouplingCap(0):.5f}",
                       f"{net.getTotalResistance(0):.3f}"])
    write_table(out, f"Generated by flow/lib/layer_rc.py routed from {os.path.basename(db_path)}; do not edit",
                NET_COLUMNS, rows)
    print(f"layer rc: session done, {len(rows)} nets", flush=True)


def global_session(db_path, rc_set, liberty, spef, out):
    import openroad

    technology = openroad.Tech()
    design = openroad.Design(technology)

    # Read one kit Liberty for the command units, in which the RC set is written
    tcl(design, f"read_liberty {liberty}")
    design.readDb(db_path)
    block = design.getBlock()
    tcl(design, f"source {rc_set}")
    tcl(design, f"estimate_parasitics -global_routing -spef_file {spef}")

    # Sum each net's capacitors and resistors from the estimate
    pins = {net.getName(): net.getITermCount() + net.getBTermCount() for net in block.getNets()
            if net.getSigType() in ("SIGNAL", "CLOCK")}
    totals = {}
    name, section = None, None
    scales = {"FF": 1.0, "PF": 1000.0, "OHM": 1.0, "KOHM": 1000.0}
    cap_scale, res_scale = None, None
    with open(spef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                cap_scale = float(words[1]) * scales[words[2].upper()]
            elif words[0] == "*R_UNIT":
                res_scale = float(words[1]) * scales[words[2].upper()]
            elif words[0] == "*D_NET":
                name, section = words[1], None
                totals[name] = [0.0, 0.0]
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                name = None
            elif name is not None and section == "*CAP":
                totals[name][0] += float(words[-1])
            elif name is not None and section == "*RES":
                totals[name][1] += float(words[-1])
    if not totals or cap_scale is None or res_scale is None:
        raise RuntimeError(f"no nets or no units in {spef}")
    rows = [[net, pins[net], f"{cap * cap_scale:.5f}", f"{res * res_scale:.3f}"] for net, (cap, res) in totals.items()
            if net in pins]
    write_table(out, f"Generated by flow/lib/layer_rc.py global from {os.path.basename(db_path)} with "
                f"{os.path.basename(rc_set)}; do not edit", ["net", "pins", "cap_ff", "res_ohm"], rows)
    print(f"layer rc: session done, {len(rows)} nets", flush=True)


def run_session(arguments, out):
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "2", SCRIPT] + arguments
    say(f"running {' '.join(command)}")
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    done = False
    for line in result.stdout.splitlines():
        if line.startswith("layer rc: ") or "ERROR" in line or "Traceback" in line:
            print(line)
        done = done or line.startswith("layer rc: session done")
    if result.returncode != 0 or not done or not os.path.isfile(out):
        fail(f"the OpenROAD session did not finish (exit {result.returncode})")


# Fitting

# Find the least absolute relative error by reweighted least squares, with the fixed columns held
def fit_relative(matrix, target, fixed, iterations=60):
    import numpy

    free = [index for index in range(matrix.shape[1]) if index not in fixed]
    known = numpy.zeros(matrix.shape[1])
    for index, value in fixed.items():
        known[index] = value
    remainder = target - matrix @ known
    weights = 1.0 / target
    values = known.copy()
    for _ in range(iterations):
        scaled = matrix[:, free] * weights[:, None]
        solution = numpy.linalg.lstsq(scaled, remainder * weights, rcond=None)[0]
        values[free] = solution
        error = numpy.abs(matrix @ values / target - 1.0)
        weights = 1.0 / target / numpy.sqrt(numpy.maximum(error, 1e-3))
    return values


# Fit every value at once, then raise each one that falls below the kit's to the kit's value
def fit_with_floor(names, matrix, target, kit, what):
    import numpy

    fixed = {}
    for index, name in enumerate(names):
        if not numpy.any(matrix[:, index] > 0):
            say(f"{name} {what}: no routed data, the kit's {kit[index]:.6E} kept")
            fixed[index] = kit[index]
    values = fit_relative(matrix, target, fixed)
    for index, name in enumerate(names):
        if index in fixed:
            continue
        if values[index] < kit[index]:
            say(f"{name} {what}: fitted {values[index]:.6E} is below the kit's {kit[index]:.6E}, the kit's value kept")
            values[index] = kit[index]
        else:
            say(f"{name} {what}: fitted {values[index]:.6E} (kit {kit[index]:.6E})")
    return values


def net_length(row):
    return sum(row[name] for name in LAYERS)


def fit(args):
    import numpy

    rows = [row for row in read_table(args.table, NET_COLUMNS) if net_length(row) > MIN_LENGTH_UM]
    say(f"fitting on {len(rows)} nets longer than {MIN_LENGTH_UM:g} um from {args.table}")
    for row in rows:
        if not row["cap_ff"] > 0 or not row["res_ohm"] > 0:
            fail(f"net {row['net']} has no extracted capacitance or resistance")
    kit_layers, kit_vias, kit_wires = read_rc(os.path.join(args.platform, "setRC.tcl"))
    extra_vias = [name for name in kit_vias if name not in VIAS]

    lengths = numpy.array([[row[name] for name in LAYERS] for row in rows])
    counts = numpy.array([[row[name] for name in VIAS] for row in rows])
    capacitance = numpy.array([row["cap_ff"] for row in rows])
    resistance = numpy.array([row["res_ohm"] for row in rows]) / 1000.0
    signal = numpy.array([row["type"] == "signal" for row in rows])

    # Fit capacitance per layer, then resistance per layer and via
    layer_cap = fit_with_floor(LAYERS, lengths, capacitance, [kit_layers[name][1] for name in LAYERS], "C")
    both = numpy.hstack([lengths, counts])
    kit_res = [kit_layers[name][0] for name in LAYERS] + [kit_vias[name] for name in VIAS]
    both_res = fit_with_floor(LAYERS + VIAS, both, resistance, kit_res, "R")

    # Fit one value per unit length for each wire kind, for the estimates before global routing
    wires = {}
    for kind, members in (("signal", signal), ("clock", ~signal)):
        if members.sum() < MIN_GROUP:
            fail(f"only {members.sum()} {kind} nets to fit")
        total = lengths[members].sum(axis=1)[:, None]
        res = fit_with_floor([kind], total, resistance[members], [kit_wires[kind][0]], "wire R")[0]
        cap = fit_with_floor([kind], total, capacitance[members], [kit_wires[kind][1]], "wire C")[0]
        wires[kind] = (res, cap)

    # Write the RC set
    with open(args.out, "w") as handle:
        handle.write("# ASAP7 layer RC set\n")
        handle.write(f"# Generated by flow/lib/layer_rc.py fit from {args.label}, {len(rows)} nets longer than "
                     f"{MIN_LENGTH_UM:g} um; do not edit.\n")
        handle.write("# Values are per um and per cut in the kit's Liberty units (kohm, fF). A value that fitted "
                     "below the kit's setRC.tcl is the kit's.\n\n")
        for index, name in enumerate(LAYERS):
            handle.write(f"set_layer_rc -layer {name} -resistance {both_res[index]:.6E} "
                         f"-capacitance {layer_cap[index]:.6E}\n")
        for kind, (res, cap) in wires.items():
            handle.write(f"set_wire_rc -{kind} -resistance {res:.6E} -capacitance {cap:.6E}\n")
        handle.write("\n")
        for index, name in enumerate(VIAS):
            handle.write(f"set_layer_rc -via {name} -resistance {both_res[len(LAYERS) + index]:.6E}\n")
        for name in extra_vias:
            handle.write(f"set_layer_rc -via {name} -resistance {kit_vias[name]:.6E}\n")
    say(f"wrote {args.out}")


# Checking

def estimate(row, layers, vias):
    cap = sum(row[name] * layers[name][1] for name in LAYERS)
    res = sum(row[name] * layers[name][0] for name in LAYERS) + sum(row[name] * vias[name] for name in VIAS)
    return cap, res * 1000.0


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def summary(errors):
    if not errors:
        return None
    within = sum(1 for error in errors if abs(error) <= ERROR_LIMIT) / len(errors)
    return within, percentile([abs(error) for error in errors], 0.9), percentile(errors, 0.5), len(errors)


def check(args):
    rows = read_table(args.table, NET_COLUMNS)
    layers, vias, _ = read_rc(args.rc_set)
    say(f"checking {args.rc_set} against {args.table}")
    population = [row for row in rows if net_length(row) > MIN_LENGTH_UM]
    if len(population) < MIN_GROUP:
        fail(f"only {len(population)} nets longer than {MIN_LENGTH_UM:g} um")
    say(f"{len(population)} of {len(rows)} nets are longer than {MIN_LENGTH_UM:g} um")

    # Read the global route estimate of the same nets
    global_rows = {}
    if args.global_estimate:
        for row in read_table(args.global_estimate, ["net", "pins", "cap_ff", "res_ohm"]):
            global_rows[row["net"]] = row

    # Compare each net's estimate with its extraction, grouped by its longest layer
    groups = {"all": {"cap": [], "res": [], "global_cap": [], "global_res": []}}
    for row in population:
        if not row["cap_ff"] > 0 or not row["res_ohm"] > 0:
            fail(f"net {row['net']} has no extracted capacitance or resistance")
        cap, res = estimate(row, layers, vias)
        dominant = max(LAYERS, key=lambda name: row[name])
        for key in ("all", dominant):
            group = groups.setdefault(key, {"cap": [], "res": [], "global_cap": [], "global_res": []})
            group["cap"].append(cap / row["cap_ff"] - 1.0)
            group["res"].append(res / row["res_ohm"] - 1.0)
            other = global_rows.get(row["net"])
            if other is not None and other["pins"] == row["pins"]:
                group["global_cap"].append(other["cap_ff"] / row["cap_ff"] - 1.0)
                group["global_res"].append(other["res_ohm"] / row["res_ohm"] - 1.0)

    # Print the table
    say(f"{'group':>6} {'nets':>6} {'C within':>9} {'C p90':>6} {'C median':>9} {'R within':>9} {'R p90':>6} "
        f"{'R median':>9} {'global nets':>11} {'C within':>9} {'C p90':>6} {'R within':>9}")
    centre_failures = []
    for key in ["all"] + [name for name in LAYERS if name in groups]:
        group = groups[key]
        cap, res = summary(group["cap"]), summary(group["res"])
        line = (f"{key:>6} {cap[3]:>6} {cap[0]:>9.1%} {cap[1]:>6.1%} {cap[2]:>+9.1%} {res[0]:>9.1%} {res[1]:>6.1%} "
                f"{res[2]:>+9.1%}")
        other_cap, other_res = summary(group["global_cap"]), summary(group["global_res"])
        if other_cap:
            line += f" {other_cap[3]:>11} {other_cap[0]:>9.1%} {other_cap[1]:>6.1%} {other_res[0]:>9.1%}"
        say(line)
        if key != "all" and cap[3] >= MIN_GROUP and abs(cap[2]) > CENTRE_LIMIT:
            centre_failures.append(f"{key} {cap[2]:+.1%}")

    # Show the error against each net's coupling share, which a value per layer cannot follow
    bands = [(0.0, 0.4), (0.4, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 1.0)]
    for low, high in bands:
        errors = [estimate(row, layers, vias)[0] / row["cap_ff"] - 1.0 for row in population
                  if low < row["coupling_ff"] / row["cap_ff"] <= high or (low == 0.0 and row["coupling_ff"] == 0.0)]
        if errors:
            share = summary(errors)
            say(f"coupling {low:.0%} to {high:.0%} of C: {share[3]} nets, C median {share[2]:+.1%}, "
                f"within {ERROR_LIMIT:.0%} {share[0]:.1%}")
    if args.global_estimate and not groups["all"]["global_cap"]:
        fail(f"no net of {args.global_estimate} matches the routed nets")

    # Judge the layer centring and the share within the limit
    within = summary(groups["all"]["cap"])[0]
    failed = False
    if centre_failures:
        say(f"FAIL median C error beyond {CENTRE_LIMIT:.0%} on {', '.join(centre_failures)}")
        failed = True
    else:
        say(f"pass median C error within {CENTRE_LIMIT:.0%} on every layer with {MIN_GROUP} nets or more")
    if args.centring_only:
        say(f"C within {ERROR_LIMIT:.0%} for {within:.1%} of nets, not judged here")
    elif within < SHARE_LIMIT:
        say(f"FAIL C within {ERROR_LIMIT:.0%} for {within:.1%} of nets, below {SHARE_LIMIT:.0%}")
        failed = True
    else:
        say(f"pass C within {ERROR_LIMIT:.0%} for {within:.1%} of nets")
    if failed:
        sys.exit(1)


# Sampling for the test cases

def sample(args):
    rows = read_table(args.table, NET_COLUMNS)
    groups = {}
    for row in sorted(rows, key=lambda row: row["net"]):
        if net_length(row) > MIN_LENGTH_UM:
            groups.setdefault(max(LAYERS, key=lambda name: row[name]), []).append(row)
        else:
            groups.setdefault("short", []).append(row)
    chosen = []
    for key, members in sorted(groups.items()):
        step = max(1, len(members) // args.per_group)
        chosen.extend(members[::step][:args.per_group])
        say(f"{key}: {min(len(members), args.per_group)} of {len(members)} nets")
    write_table(args.out, f"Generated by flow/lib/layer_rc.py sample from {args.label}; do not edit", NET_COLUMNS,
                [[row["net"], row["type"], int(row["pins"])] + [f"{row[name]:.3f}" for name in LAYERS]
                 + [int(row[name]) for name in VIAS]
                 + [f"{row['cap_ff']:.5f}", f"{row['coupling_ff']:.5f}", f"{row['res_ohm']:.3f}"]
                 for row in sorted(chosen, key=lambda row: row["net"])])
    say(f"wrote {len(chosen)} nets to {args.out}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] in ("routed-session", "global-session"):
        try:
            if sys.argv[1] == "routed-session":
                routed_session(*sys.argv[2:5])
            else:
                global_session(*sys.argv[2:7])
        except Exception as error:
            print(f"layer rc: session failed: {error}", flush=True)
            sys.exit(1)
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=DEFAULT_PLATFORM)
    commands = parser.add_subparsers(dest="command", required=True)
    routed = commands.add_parser("routed", help="measure and extract every net of a routed database")
    routed.add_argument("--db", required=True)
    routed.add_argument("--out", required=True)
    estimating = commands.add_parser("global", help="estimate every net of a globally routed database with an RC set")
    estimating.add_argument("--db", required=True)
    estimating.add_argument("--rc-set", required=True)
    estimating.add_argument("--out", required=True)
    fitting = commands.add_parser("fit", help="fit an RC set to a net table")
    fitting.add_argument("--table", required=True)
    fitting.add_argument("--label", required=True, help="the database and run that the table came from")
    fitting.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="compare an RC set's estimates with a net table")
    checking.add_argument("--table", required=True)
    checking.add_argument("--rc-set", required=True)
    checking.add_argument("--global-estimate")
    checking.add_argument("--centring-only", action="store_true")
    sampling = commands.add_parser("sample", help="keep a few nets of each layer for the test cases")
    sampling.add_argument("--table", required=True)
    sampling.add_argument("--label", required=True)
    sampling.add_argument("--per-group", type=int, default=150)
    sampling.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "routed":
        rules = need_file(os.path.join(args.platform, "rcx_patterns.rules"))
        run_session(["routed-session", os.path.abspath(need_file(args.db)), rules, os.path.abspath(args.out)], args.out)
        say(f"wrote {args.out}")
    elif args.command == "global":
        read_rc(args.rc_set)
        liberty = need_file(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"))
        spef = os.path.abspath(args.out) + ".spef"
        run_session(["global-session", os.path.abspath(need_file(args.db)), os.path.abspath(need_file(args.rc_set)),
                     liberty, spef, os.path.abspath(args.out)], args.out)
        os.remove(spef)
        say(f"wrote {args.out}")
    elif args.command == "fit":
        fit(args)
    elif args.command == "check":
        check(args)
    else:
        sample(args)


if __name__ == "__main__":
    main()
