#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff"}
SUCCESS = "SAT proof finished - no model found: SUCCESS!"


def yosys(script, log, timeout):
    # A time-out ends the whole process group and counts as a failure.
    process = subprocess.Popen(["yosys", "-q", "-l", str(log), "-p", script], stdout=subprocess.DEVNULL,
                               stderr=subprocess.STDOUT, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return None


def is_flop(cell):
    kind = cell["type"]
    return kind in FLOP_TYPES or kind.startswith("$_DFF_") or kind.startswith("$_DFFE_") or kind.startswith("$_SDFF")


def main():
    parser = argparse.ArgumentParser(description="Bounded check from reset of two designs paired by name.")
    parser.add_argument("pair", type=Path, help="RTLIL file with both modules")
    parser.add_argument("earlier")
    parser.add_argument("revised")
    parser.add_argument("--depth", type=int, default=5, help="cycles from the first reset cycle on")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds in all")
    arguments = parser.parse_args()
    work = arguments.pair.parent
    netlist = work / "base_case.json"
    constrained = work / "base_case_init.json"
    log = work / "base_case.log"

    # PAIRED DESIGN
    # The same pairing as in the induction step. A reader of a paired wire in either form reads the
    # earlier form's value, and each pair becomes an assertion that the forms agree on it. The
    # units' own assertions are removed first, because the induction step neither proves nor
    # assumes them.
    status = yosys(f"read_rtlil {arguments.pair}\n"
                   "chformal -remove\n"
                   f"equiv_make {arguments.earlier} {arguments.revised} base_case\n"
                   "hierarchy -top base_case\n"
                   "opt_merge\n"
                   f"write_json {netlist}\n", work / "base_case_pairing.log", arguments.timeout)
    if status != 0:
        raise SystemExit(f"base case: the paired design was not built, log {work / 'base_case_pairing.log'}")

    design = json.loads(netlist.read_text())
    module = design["modules"]["base_case"]
    cells = module["cells"]

    # RESET AND PAIRED FLOPS
    # The asynchronous resets are taken as synchronous, so a flop with a reset reaches its paired
    # wire through a reset mux, and its reset value is compared in the first cycle. Only a flop
    # without a reset drives its paired wire directly, and each such pair starts equal.
    resets = [name for name, port in module["ports"].items()
              if port["direction"] == "input" and re.search(r"reset_n$", name)]
    if len(resets) > 1:
        raise SystemExit(f"base case: more than one reset input ({', '.join(resets)})")
    flop_outputs = set()
    for cell in cells.values():
        if is_flop(cell):
            flop_outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif re.match(r"\$(_DFF_[NP][NP][01]_|adff|adffe|aldff|dffsr|dlatch|_DLATCH)", cell["type"]):
            raise SystemExit(f"base case: {cell['type']} left after the reset was made synchronous")

    pairs = {name: cell for name, cell in cells.items() if cell["type"] == "$equiv"}
    if not pairs:
        raise SystemExit("base case: no paired wires")
    earlier_bits = []
    revised_bits = []
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))
    bit_parameters = {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"}

    # PAIRS AS ASSERTIONS
    for index, (name, cell) in enumerate(pairs.items()):
        earlier, revised, merged = (cell["connections"][port][0] for port in ("A", "B", "Y"))
        if earlier != revised and earlier in flop_outputs and revised in flop_outputs:
            earlier_bits.append(earlier)
            revised_bits.append(revised)
        del cells[name]
        cells[f"base_case_merge_{index}"] = {
            "hide_name": 1, "type": "$_BUF_", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [earlier], "Y": [merged]}}
        cells[f"base_case_compare_{index}"] = {
            "hide_name": 1, "type": "$eqx", "parameters": dict(bit_parameters), "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [earlier], "B": [revised], "Y": [next_bit]}}
        cells[f"base_case_assert_{index}"] = {
            "hide_name": 1, "type": "$assert", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [next_bit], "EN": ["1"]}}
        next_bit += 1

    module["netnames"]["base_case_init_earlier"] = {"hide_name": 0, "bits": earlier_bits, "attributes": {}}
    module["netnames"]["base_case_init_revised"] = {"hide_name": 0, "bits": revised_bits, "attributes": {}}
    constrained.write_text(json.dumps(design))

    # BOUNDED CHECK
    settings = []
    if resets:
        settings.append(f"-set-at 1 {resets[0]} 0")
    if earlier_bits:
        settings.append("-set-at 1 base_case_init_earlier base_case_init_revised")
    status = yosys(f"read_json {constrained}\n"
                   "hierarchy -top base_case\n"
                   f"sat -seq {arguments.depth} {' '.join(settings)} -prove-asserts -verify "
                   f"-timeout {arguments.timeout} -show-inputs\n", log, arguments.timeout)
    text = log.read_text() if log.exists() else ""
    proved = status == 0 and SUCCESS in text
    if status is None or "timed out" in text.lower():
        status = None
    reset_text = f"{resets[0]} low in cycle 1" if resets else "no reset input"
    print(f"base case: {len(pairs)} paired bits compared in cycles 1 to {arguments.depth}, {reset_text}, "
          f"{len(earlier_bits)} flop bits without reset start equal: "
          f"{'proved' if proved else 'TIME-OUT' if status is None else 'FAILED'}, log {log}")
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
