import argparse
import os
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
PLATFORM_RC = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"

# Per-layer resistance and capacitance per micron of routed wire, fitted by least squares over every
# routed net: each net's extracted total capacitance and the sum of its resistors against its wire
# length on each layer and its via count on each cut layer. The extraction is read as nominal, so
# the SPEF's C_UNIT scale is taken out again.
# The global routes are longer than the routed wires on the lower layers, so the estimate's
# capacitance is fitted a second time, against each net's length per layer in the global routes
# (written by scripts/measure_route_lengths.tcl), and that fit goes into the estimate.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
parser.add_argument("--spef", type=Path, required=True, help="its extraction")
parser.add_argument("--run", required=True, help="run name, written into the generated files")
parser.add_argument("--table", type=Path, required=True, help="result table to write")
parser.add_argument("--route-lengths", type=Path, required=True,
                    help="folder of per-layer estimates from scripts/measure_route_lengths.tcl")
parser.add_argument("--tcl", type=Path, help="wire RC script for the flow to write")
parser.add_argument("--slow-scale", type=float, default=1.12)
parser.add_argument("--fast-scale", type=float, default=0.88)
args = parser.parse_args()

probes = {layer: args.route_lengths / f"{layer}_slow.spef" for layer in LAYERS[1:]}
for path in (args.def_file, args.spef, PLATFORM_RC, *probes.values()):
    if not path.exists():
        sys.exit(f"measure_wire_rc: {path} does not exist")


def plain(name):
    return name.replace("\\", "")


# ROUTED LENGTH FROM THE DEF
def read_def(path):
    nets = {}
    unit = None
    in_nets = False
    statement = []
    with open(path) as file:
        for line in file:
            if unit is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    unit = float(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, figures = route_figures(" ".join(statement).split(), unit)
                nets[name] = figures
                statement = []
    if unit is None or not nets:
        sys.exit(f"measure_wire_rc: no units or no nets in {path}")
    return nets


def via_layers(via):
    match = re.match(r"(?i)via(\d)", via)
    if not match:
        return None
    index = int(match.group(1))
    return f"Via{index}", f"Metal{index}", f"Metal{index + 1}"


def route_figures(tokens, unit):
    name = plain(tokens[1])
    figures = {"use": "SIGNAL", "length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0)}
    if "USE" in tokens:
        figures["use"] = tokens[tokens.index("USE") + 1]
    figures["ndr"] = "NONDEFAULTRULE" in tokens
    position = 0
    layer = None
    point = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[position + 1]
            point = None
            position += 2
            continue
        if layer is None:
            position += 1
            continue
        if token == "RECT" or token == "VIRTUAL":
            closing = tokens.index(")", position)
            position = closing + 1
            continue
        if token == "(":
            closing = tokens.index(")", position)
            values = tokens[position + 1:closing]
            x = point[0] if point and values[0] == "*" else float(values[0])
            y = point[1] if point and values[1] == "*" else float(values[1])
            if point is not None and layer in figures["length"]:
                figures["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / unit
            point = (x, y)
            position = closing + 1
            continue
        layers = via_layers(token)
        if layers:
            cut, bottom, top = layers
            if cut in figures["vias"]:
                figures["vias"][cut] += 1
            layer = top if layer == bottom else bottom
        position += 1
    return name, figures


# EXTRACTED R AND C FROM THE SPEF
def read_spef(path):
    names = {}
    totals = {}
    scale = None
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1])
                unit = {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = plain(words[1])
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], plain(words[1]))
                totals[net] = [float(words[2]), 0.0, 0.0]
                section = None
                continue
            if line.startswith("*RES") or line.startswith("*CAP"):
                section = line[1:4].lower()
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            if line.startswith("*"):
                section = None
                continue
            if section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3])
            if section == "cap" and net is not None:
                words = line.split()
                if len(words) in (3, 4):
                    totals[net][2] += float(words[-1])
    if scale is None or not totals:
        sys.exit(f"measure_wire_rc: no C_UNIT or no nets in {path}")
    for figures in totals.values():
        figures[0] *= unit
        figures[2] *= unit
    return totals, scale


# PLATFORM'S ESTIMATE
def read_platform():
    layers = {}
    wire = {}
    for line in PLATFORM_RC.read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), None)
        match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            wire[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return layers, wire


routes = read_def(args.def_file)
extracted, spef_scale = read_spef(args.spef)
platform_layers, platform_wire = read_platform()

# FIT
columns = LAYERS + CUTS
fits = {}
for use in ("SIGNAL", "CLOCK"):
    rows = []
    capacitance = []
    resistance = []
    for name, figures in routes.items():
        if figures["use"] != use or name not in extracted:
            continue
        if sum(figures["length"].values()) <= 0:
            continue
        rows.append([figures["length"][layer] for layer in LAYERS] + [figures["vias"][cut] for cut in CUTS])
        capacitance.append(extracted[name][0])
        resistance.append(extracted[name][1])
    if len(rows) < 100:
        sys.exit(f"measure_wire_rc: only {len(rows)} {use.lower()} nets found in both files")
    matrix = numpy.array(rows)
    capacitance = numpy.array(capacitance)
    resistance = numpy.array(resistance)
    used = [i for i, column in enumerate(columns) if matrix[:, i].sum() > 0]

    # capacitance against length only, as the estimator takes it
    length_columns = [i for i in used if columns[i] in LAYERS]
    c_fit, *_ = numpy.linalg.lstsq(matrix[:, length_columns], capacitance, rcond=None)
    r_fit, *_ = numpy.linalg.lstsq(matrix[:, used], resistance, rcond=None)
    c_model = matrix[:, length_columns] @ c_fit
    r_model = matrix[:, used] @ r_fit
    total_length = matrix[:, :len(LAYERS)].sum()
    wire_resistance = resistance.sum() - sum(r_fit[j] * matrix[:, i].sum() for j, i in enumerate(used) if columns[i] in CUTS)
    fits[use] = {
        "nets": len(rows),
        "length": {columns[i]: matrix[:, i].sum() for i in range(len(LAYERS))},
        "vias": {columns[i]: matrix[:, i].sum() for i in range(len(LAYERS), len(columns))},
        "c": {columns[i]: c_fit[j] for j, i in enumerate(length_columns)},
        "r": {columns[i]: r_fit[j] for j, i in enumerate(used)},
        "c_error": numpy.abs(c_model - capacitance).sum() / capacitance.sum(),
        "r_error": numpy.abs(r_model - resistance).sum() / resistance.sum(),
        "c_mean": capacitance.sum() / total_length,
        "r_mean": wire_resistance / total_length,
    }

# FIT ON THE GLOBAL ROUTES
# A probe SPEF carries 1 fF per um on its own layer and 1e-7 fF per um elsewhere. Its node
# capacitances are summed, since the estimate's D_NET totals count them twice.
route_lengths = {layer: {name: figures[2] / 1e-3 for name, figures in read_spef(path)[0].items()}
                 for layer, path in probes.items()}
estimated_nets = [name for name in extracted if all(name in lengths for lengths in route_lengths.values())]
if len(estimated_nets) < 0.9 * len(extracted):
    sys.exit(f"measure_wire_rc: only {len(estimated_nets)} of {len(extracted)} nets found in the global routes")
matrix = numpy.array([[route_lengths[layer][name] for layer in probes] for name in estimated_nets])
capacitance = numpy.array([extracted[name][0] for name in estimated_nets])
c_fit, *_ = numpy.linalg.lstsq(matrix, capacitance, rcond=None)
estimate_c = dict(zip(probes, c_fit))
estimate_model = matrix @ c_fit
estimate_bins = []
for low, high in ((0, 0.005), (0.005, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 10)):
    selected = (capacitance >= low) & (capacitance < high)
    if selected.any():
        estimate_bins.append((low, high, int(selected.sum()), capacitance[selected].sum() / estimate_model[selected].sum()))
estimate_length = dict(zip(probes, matrix.sum(axis=0)))

# TABLE
# Resistance in ohm per um and per cut, capacitance in fF per um, both nominal.
lines = [
    f"Generated by scripts/measure_wire_rc.py from run {args.run}",
    f"({args.def_file.name}, {args.spef.name} read with C_UNIT {spef_scale:g} pF taken out).",
    "",
]
for use, fit in fits.items():
    lines.append(f"{use.lower()} nets fitted: {fit['nets']}, "
                 f"mean absolute error {100 * fit['c_error']:.1f}% on C and {100 * fit['r_error']:.1f}% on R")
lines.append("")
lines.append("Per layer, nominal: routed signal wire length and the fit on it (R, C), the global routes'")
lines.append("length and the fit on it (estimate C), the platform's figures, and the fit on clock nets.")
lines.append("")
header = (f"{'layer':<8} {'routed um':>10} {'R ohm/um':>9} {'C fF/um':>8} {'GR um':>10} {'estimate C':>11} "
          f"{'platform R':>11} {'platform C':>11} {'clock C':>8}")
lines += [header, "-" * len(header)]
signal = fits["SIGNAL"]
clock = fits["CLOCK"]
nan = float("nan")
for layer in LAYERS:
    platform_r, platform_c = platform_layers.get(layer, (nan, nan))
    lines.append(f"{layer:<8} {signal['length'][layer]:10.0f} {signal['r'].get(layer, nan):9.3f} "
                 f"{1e3 * signal['c'].get(layer, nan):8.4f} {estimate_length.get(layer, nan):10.0f} "
                 f"{1e3 * estimate_c.get(layer, nan):11.4f} {1e3 * platform_r:11.3f} {1e3 * platform_c:11.4f} "
                 f"{1e3 * clock['c'].get(layer, nan):8.4f}")
for cut in CUTS:
    platform_r, _ = platform_layers.get(cut, (nan, None))
    lines.append(f"{cut:<8} {signal['vias'][cut]:10.0f} {signal['r'].get(cut, nan):9.3f} {'':>8} {'':>10} {'':>11} "
                 f"{1e3 * platform_r:11.3f}")
lines.append("")
lines.append("Extracted over estimated capacitance per net, by extracted capacitance:")
for low, high, count, ratio in estimate_bins:
    lines.append(f"  {1e3 * low:5.0f} to {1e3 * high:5.0f} fF   {count:6d} nets   {ratio:.3f}")
lines.append("")
for use, key in (("SIGNAL", "signal"), ("CLOCK", "clock")):
    platform_r, platform_c = platform_wire[key]
    fit = fits[use]
    lines.append(f"{key} mean: R {fit['r_mean']:.3f} ohm/um, C {1e3 * fit['c_mean']:.4f} fF/um "
                 f"(platform R {1e3 * platform_r:.3f}, C {1e3 * platform_c:.4f})")
args.table.write_text("\n".join(lines) + "\n")
print("\n".join(lines))

# WIRE RC SCRIPT
# Resistance is written in kohm and capacitance in pF per um, the Liberty units. Capacitance is
# scaled per corner as the extraction is scaled. The layers take the global-route fit and the
# placement's single figure the routed mean. Metal1, which carries no signal wire, keeps the
# platform's figures.
if args.tcl:
    out = [
        f"# Generated by scripts/measure_wire_rc.py from run {args.run} ({args.def_file.name}, {args.spef.name},",
        f"# global routes in {args.route_lengths.name}).",
        "# Layer R fitted on the routed wires, layer C on the global routes, the mean of both on the routed wires;",
        "# C scaled per corner as the extraction is.",
    ]
    for corner, scale in (("slow", args.slow_scale), ("fast", args.fast_scale)):
        out.append("")
        out.append(f"# {corner.upper()} CORNER")
        for layer in LAYERS:
            r = signal["r"].get(layer)
            c = estimate_c.get(layer)
            if r is None or c is None or r <= 0 or c <= 0:
                r, c = platform_layers[layer][0] * 1e3, platform_layers[layer][1]
            out.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r / 1e3:.5e} -capacitance {c * scale:.5e}")
        for cut in CUTS:
            r = signal["r"].get(cut)
            if r is None or r <= 0:
                r = platform_layers[cut][0] * 1e3
            out.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {r / 1e3:.5e}")
        for use, key in (("SIGNAL", "signal"), ("CLOCK", "clock")):
            fit = fits[use]
            out.append(f"set_wire_rc -corner {corner} -{key} -resistance {fit['r_mean'] / 1e3:.5e} "
                       f"-capacitance {fit['c_mean'] * scale:.5e}")
    args.tcl.write_text("\n".join(out) + "\n")
    print(f"wrote {args.tcl}")
