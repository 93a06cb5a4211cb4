#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VIEWS = ROOT / "build/flow/views"
WORK = ROOT / "build/timing_model"
GROUPS = ["tx", "fb", "coef", "pkt", "scan"]
TOLERANCE_NS = 0.010
TOLERANCE_RELATIVE = 0.02
LOADS_PF = [0.001, 0.04, 0.1, 0.25, 0.5, 1.0]
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CORNER_LIBRARIES = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib"],
}


class CheckError(Exception):
    pass


# LIBERTY READER
# A whole-file parse of groups, simple and complex attributes. Anything else stops the check.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    """(kind, text, line) of each token."""
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unparsed Liberty text at line {line}")
        line = text.count("\n", 0, match.start(match.lastindex)) + 1
        position = match.end()
        comment, string, symbol, continuation, word = match.groups()
        if comment is not None or continuation is not None:
            continue
        if string is not None:
            found.append(("string", string[1:-1], line))
        elif symbol is not None:
            found.append(("symbol", symbol, line))
        else:
            found.append(("word", word, line))
    return found


def parse_group(items, index):
    """Statements up to the closing brace: (name, arguments, body or None, value)."""
    statements = []

    def symbol(position, text):
        return position < len(items) and items[position][0] == "symbol" and items[position][1] == text

    while index < len(items):
        if symbol(index, "}"):
            return statements, index + 1
        kind, name, line = items[index]
        if kind == "symbol":
            raise CheckError(f"unexpected '{name}' at line {line} of the Liberty file")
        index += 1
        if symbol(index, ":"):
            # A simple attribute ends at its semicolon or, where that is left out, at the end of the line.
            index += 1
            words = []
            while index < len(items) and not symbol(index, ";"):
                kind, word, word_line = items[index]
                if word_line != line:
                    break
                if kind == "symbol":
                    raise CheckError(f"unparsed value of {name} at line {line}")
                words.append(word)
                index += 1
            if symbol(index, ";"):
                index += 1
            statements.append((name, [], None, " ".join(words)))
        elif symbol(index, "("):
            index += 1
            arguments = []
            while not symbol(index, ")"):
                if index >= len(items):
                    raise CheckError(f"unclosed arguments of {name} at line {line}")
                if not symbol(index, ","):
                    arguments.append(items[index][1])
                index += 1
            index += 1
            if symbol(index, "{"):
                body, index = parse_group(items, index + 1)
                statements.append((name, arguments, body, None))
            else:
                if symbol(index, ";"):
                    index += 1
                statements.append((name, arguments, None, None))
        else:
            raise CheckError(f"unparsed statement {name} at line {line}")
    raise CheckError("the Liberty file ends inside a group")


def numbers(text):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise CheckError(f"not a list of numbers: {text}")


def read_liberty(path, output_kind="output"):
    """{(port, clock, kind, edge): value or [(load, value)]} and {port: capacitance} of the block's cell."""
    items = tokens(path.read_text())
    heading = [(kind, text) for kind, text, _ in items[:5]]
    if len(heading) < 5 or heading[0] != ("word", "library") or heading[1] != ("symbol", "(") \
            or heading[3:] != [("symbol", ")"), ("symbol", "{")]:
        raise CheckError(f"{path} is not a Liberty library")
    statements, end = parse_group(items[5:], 0)
    if 5 + end != len(items):
        raise CheckError(f"{path} has text after its library group")
    cells = [statement for statement in statements if statement[0] == "cell" and statement[1] == ["tansy_dpd"]]
    if len(cells) != 1:
        raise CheckError(f"{path} has no single cell tansy_dpd")

    pins = []
    for name, arguments, body, _ in cells[0][2]:
        if name == "pin":
            pins.append((arguments[0], body))
        elif name == "bus":
            pins.extend((inner_arguments[0], inner_body) for inner, inner_arguments, inner_body, _ in body if inner == "pin")

    arcs = {}
    capacitances = {}
    for port, body in pins:
        for name, _, timing, value in body:
            if name == "capacitance":
                capacitances[port] = numbers(value)[0]
            if name != "timing":
                continue
            attributes = {statement[0]: statement for statement in timing}
            timing_type = attributes.get("timing_type", (None, None, None, ""))[3]
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            clock = attributes.get("related_pin", (None, None, None, ""))[3]
            if timing_type in ("setup_rising", "hold_rising"):
                side = "max" if timing_type == "setup_rising" else "min"
                for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in attributes:
                        values = [numbers(statement[1][0]) for statement in attributes[table][2] if statement[0] == "values"]
                        if len(values) != 1 or len(values[0]) != 1:
                            raise CheckError(f"{port}: {timing_type} {table} is not a single value")
                        arcs[(port, clock, side, edge)] = values[0][0]
            elif timing_type == "rising_edge":
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table not in attributes:
                        continue
                    fields = {statement[0]: statement[1] for statement in attributes[table][2]}
                    if "index_1" not in fields or "values" not in fields:
                        raise CheckError(f"{port}: {table} has no index_1 or values")
                    loads = numbers(fields["index_1"][0])
                    values = numbers(fields["values"][0])
                    if len(loads) != len(values):
                        raise CheckError(f"{port}: {table} has {len(loads)} loads and {len(values)} values")
                    arcs[(port, clock, output_kind, edge)] = list(zip(loads, values))
            else:
                raise CheckError(f"{port}: timing type '{timing_type}' is not one this check reads")
    return arcs, capacitances


def lookup(table, load):
    """The table's value at a load, linear between points and beyond the ends, as STA reads it."""
    points = sorted(table)
    if len(points) == 1:
        return points[0][1]
    index = 0
    while index < len(points) - 2 and load > points[index + 1][0]:
        index += 1
    (load_0, value_0), (load_1, value_1) = points[index], points[index + 1]
    if load_1 == load_0:
        raise CheckError("a table with two equal loads")
    return value_0 + (value_1 - value_0) * (load - load_0) / (load_1 - load_0)


# FLAT TIMING
# The final netlist with its SPEF and the mode's SDC without driving cell, as the model was
# written. Each input figure is the model's: data delay from the port, less the capture clock's
# latency, plus the register's own setup (for hold the other way round). Uncertainty and the
# input delays' reference are left out, as the model leaves them out.
FLAT_SCRIPT = r"""
foreach library {LIBRARIES} { read_liberty $library }
read_verilog {NETLIST}
link_design tansy_dpd
read_spef {SPEF}
set ::clock_tree_built 1
set ::timing_model 1

# The shift SDC sets a driving cell in every case, so the command does nothing while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc {SDC}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {{WITHOUT_DERATES}} {
    foreach kind {cell_delay net_delay} { foreach side {early late} { set_timing_derate -$side 1.0 -$kind } }
}

proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }
set groups {GROUPS}
proc in_group {port} {
    global groups
    foreach group $groups { if {[string match ${group}_* $port]} { return 1 } }
    return 0
}

# INPUTS
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {![in_group $name]} continue
    foreach clock {clk fab_clk} {
        foreach edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set points [get_property $end points]
                set data [expr {[$end data_arrival_time] - 1e-9 * [get_property [lindex $points 0] arrival]}]
                set latency [$end target_clk_delay]
                set check [$end margin]
                set figure [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
                puts "input $name $clock $side $edge [ns $figure]"
            }
        }
    }
}

# OUTPUTS
# Clock to output from the clock port's edge at each external load, the latest and where asked
# the earliest. OpenSTA keeps a net's reduced parasitics after set_load on its port, so the SPEF
# is read again for each load.
set outputs [lmap port [get_ports -filter "direction == output"] { if {![in_group [get_full_name $port]]} continue; set port }]
foreach load {LOADS} {
    set_load $load $outputs
    read_spef {SPEF}
    foreach port $outputs {
        set name [get_full_name $port]
        foreach clock {clk fab_clk} {
            foreach edge {rise fall} {
                foreach {kind side} {OUTPUT_SIDES} {
                    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
                    if {![llength $ends]} continue
                    set end [lindex $ends 0]
                    if {[get_property $end startpoint] eq [get_property $end endpoint] || [get_property [get_property $end startpoint] direction] eq "input"} {
                        puts "feedthrough $name"
                    }
                    puts "$kind $name $clock $edge $load [ns [$end data_arrival_time]]"
                }
            }
        }
    }
}
puts "flat timing done"
"""


def library_paths(corner):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    paths = [platform / CORNER_LIBRARIES[corner][0], sram / CORNER_LIBRARIES[corner][1]]
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    return paths


def flat_timing(mode, corner, views, timeout, without_derates, early):
    netlist = views / "tansy_dpd.v"
    spef = views / f"tansy_dpd_{corner}.spef"
    sdc = ROOT / f"constraints/tansy_dpd_{mode}.sdc"
    for path in (netlist, spef, sdc):
        if not path.is_file():
            raise CheckError(f"missing {path}")
    script = FLAT_SCRIPT
    for key, value in {
        "{LIBRARIES}": "{" + " ".join(str(path) for path in library_paths(corner)) + "}",
        "{NETLIST}": str(netlist), "{SPEF}": str(spef), "{SDC}": str(sdc),
        "{GROUPS}": "{" + " ".join(GROUPS) + "}",
        "{WITHOUT_DERATES}": "1" if without_derates else "0",
        "{LOADS}": "{" + " ".join(f"{load:g}" for load in LOADS_PF) + "}",
        "{OUTPUT_SIDES}": "{output max early min}" if early else "{output max}",
    }.items():
        script = script.replace(key, value)
    WORK.mkdir(parents=True, exist_ok=True)
    name = corner if mode == "func" else f"{mode}_{corner}"
    script_path = WORK / f"flat_{name}.tcl"
    script_path.write_text(script)
    log_path = WORK / f"flat_{name}.log"
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script_path)],
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"flat timing of mode {mode} at the {corner} corner ran past {timeout} s")
    except FileNotFoundError:
        raise CheckError("sta is not installed")
    log_path.write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "flat timing done" not in run.stdout:
        raise CheckError(f"flat timing of mode {mode} at the {corner} corner stopped (log in {log_path})")

    figures = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["input"] and len(fields) == 6:
            _, port, clock, side, edge, value = fields
            figures[(port, clock, side, edge)] = float(value)
        elif fields[:1] in (["output"], ["early"]) and len(fields) == 6:
            kind, port, clock, edge, load, value = fields
            figures.setdefault((port, clock, kind, edge), []).append((float(load), float(value)))
        elif fields[:1] == ["feedthrough"]:
            raise CheckError(f"{fields[1]} is reached from an input port, which the model has no arc for")
    return figures


# COMPARISON
def group_of(port):
    for group in GROUPS:
        if port.startswith(group + "_"):
            return group
    return None


def within(model, flat):
    return abs(model - flat) <= max(TOLERANCE_NS, TOLERANCE_RELATIVE * abs(flat))


KINDS = {"max": "setup", "min": "hold", "output": "clock to output", "early": "early clock to output"}


def compare(corner, model, capacitances, flat):
    rows = {}
    faults = []
    keys = {key for key in list(model) + list(flat) if group_of(key[0])}
    for key in sorted(keys):
        port, clock, side, edge = key
        group = group_of(port)
        if key not in model or key not in flat:
            where = "the model" if key not in model else "flat timing"
            faults.append(f"{corner} {port} {KINDS[side]} ({edge}, {clock}) is missing from {where}")
            continue
        if side in ("output", "early"):
            # The tables are indexed by the net's whole load, as the chip's STA takes it, and
            # that includes the pin's own capacitance.
            if port not in capacitances:
                raise CheckError(f"{port}: no capacitance in the model")
            pairs = [(lookup(model[key], load + capacitances[port]), value, f" at {load:g} pF")
                     for load, value in flat[key]]
        else:
            pairs = [(model[key], flat[key], "")]
        for model_value, flat_value, where in pairs:
            row = rows.setdefault((group, KINDS[side]), {"count": 0, "worst": 0.0, "model": 0.0, "flat": 0.0})
            row["count"] += 1
            difference = model_value - flat_value
            if abs(difference) >= abs(row["worst"]):
                row.update(worst=difference, model=model_value, flat=flat_value)
            if not within(model_value, flat_value):
                faults.append(f"{corner} {port} {KINDS[side]} ({edge}, {clock}){where}: model {model_value:.4f} ns, "
                              f"flat {flat_value:.4f} ns")
    return rows, faults


def model_names(corners, early_and_shift):
    """{NAME: (mode, corner, kind of its clock to output)} of each model tansy_dpd_NAME.lib."""
    names = {}
    for corner in corners:
        names[corner] = ("func", corner, "output")
        if early_and_shift:
            names[f"{corner}_early"] = ("func", corner, "early")
            names[f"shift_{corner}"] = ("shift", corner, "output")
            names[f"shift_{corner}_early"] = ("shift", corner, "early")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=VIEWS)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_LIBRARIES))
    parser.add_argument("--early-and-shift", action="store_true",
                        help="also the early models of mode func and both models of mode shift")
    parser.add_argument("--liberty", action="append", default=[], metavar="NAME=FILE",
                        help="a model file to judge in place of the views' tansy_dpd_NAME.lib")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each flat timing run")
    parser.add_argument("--without-derates", action="store_true",
                        help="diagnosis only: flat timing without the SDC's derates, never a pass")
    parser.add_argument("--early-from-late", action="store_true",
                        help="negative test: each late model stands in for its early one, which the check must fail")
    args = parser.parse_args()
    if args.early_from_late and not args.early_and_shift:
        parser.error("--early-from-late needs --early-and-shift")

    names = model_names(args.corners, args.early_and_shift)
    try:
        models = {name: args.views / f"tansy_dpd_{name}.lib" for name in names}
        for entry in args.liberty:
            name, _, path = entry.partition("=")
            if name not in models or not path:
                raise CheckError(f"--liberty {entry}: give one of {', '.join(models)} and a file")
            models[name] = Path(path)
        if args.early_from_late:
            for name in names:
                if name.endswith("_early"):
                    models[name] = models[name.removesuffix("_early")]
        arcs = {}
        capacitances = {}
        for name, path in models.items():
            if not path.is_file():
                raise CheckError(f"missing {path}")
            arcs[name], capacitances[name] = read_liberty(path, names[name][2])
            print(f"{name}: model {path}, {sum(1 for key in arcs[name] if group_of(key[0]))} arcs at the port groups")

        for name, (mode, corner, kind) in names.items():
            if not any(key[2] == kind for key in arcs[name]):
                raise CheckError(f"the {name} model has no {'early ' if kind == 'early' else ''}clock-to-output arc")

        runs = sorted({(mode, corner) for mode, corner, _ in names.values()})
        with ThreadPoolExecutor(len(runs)) as pool:
            futures = {run: pool.submit(flat_timing, *run, args.views, args.timeout, args.without_derates,
                                        args.early_and_shift)
                       for run in runs}
            flats = {run: future.result() for run, future in futures.items()}
    except (CheckError, OSError) as error:
        print(f"FAIL timing model check: {error}")
        return 2

    failed = False
    name_width = max(len(name) for name in ["corner", *names])
    kind_width = max(16, *(len(KINDS[kind]) for _, _, kind in names.values()))
    print(f"{'model' if args.early_and_shift else 'corner':<{name_width}} {'group':<6} {'figure':<{kind_width}} "
          f"{'arcs':>5} {'model ns':>9} {'flat ns':>9} {'worst ns':>9}")
    for name, (mode, corner, kind) in names.items():
        other = "early" if kind == "output" else "output"
        flat = {key: value for key, value in flats[(mode, corner)].items() if key[2] != other}
        rows, faults = compare(name, arcs[name], capacitances[name], flat)
        for group in GROUPS:
            found = [(row_kind, row) for (row_group, row_kind), row in sorted(rows.items()) if row_group == group]
            if not found:
                print(f"{name:<{name_width}} {group:<6} no arc in the model or in flat timing")
            for row_kind, row in found:
                print(f"{name:<{name_width}} {group:<6} {row_kind:<{kind_width}} {row['count']:>5} {row['model']:>9.4f} "
                      f"{row['flat']:>9.4f} {row['worst']:>+9.4f}")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        failed |= bool(faults)
        print(f"{name}: {len(faults)} figures outside {TOLERANCE_RELATIVE:.0%} or {TOLERANCE_NS * 1000:.0f} ps")

    if args.without_derates:
        print("FAIL timing model check: diagnosis without derates, never a pass")
        return 1
    if args.early_from_late:
        print("FAIL timing model check: negative test with the late models as the early ones, "
              + ("caught" if failed else "not caught, so the check is broken"))
        return 1 if failed else 3
    print("FAIL timing model check" if failed else "PASS timing model check")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
