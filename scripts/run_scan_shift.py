#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST = ROOT / "build/flow/views/tansy_dpd.v"
CHAINS = ROOT / "build/flow/reports/scan_chains.txt"
BUILD = ROOT / "build/gatesim"

# Icarus gives every gate of the clock tree zero delay, so a flop reached through more buffers
# samples in a later delta cycle and can already see its neighbor's new Q. The flops' output buffers
# and the SRAM's read register therefore get 50 ps, which puts every update after every sample of
# the same edge and is far below any period. Icarus's SDF reader can't resolve the netlist's flat
# names (dots and brackets in one escaped name) and -gspecify slows the run fivefold, so the delay
# goes into run-time copies of the two kit models concerned.
CLOCK_TO_Q = "0.05"


class SetupError(Exception):
    pass


def delayed_copy(source, target, module_pattern, line_pattern):
    text = source.read_text()
    modules = re.split(r"(?m)^(?=module )", text)
    changed = []
    for k, module in enumerate(modules):
        name = re.match(r"module (\w+)", module)
        if not name or not re.fullmatch(module_pattern, name.group(1)):
            continue
        modules[k], count = re.subn(line_pattern, rf"\1 #({CLOCK_TO_Q}) \2", module)
        if count:
            changed.append(name.group(1))
    target.write_text("".join(modules))
    return changed


# CELL MODELS
def simulation_models(netlist_text, work):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    cells = kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    primitives = kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"
    sram_core = kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    sram_wrappers = [kit / f"sg13g2_sram/verilog/{macro}.v" for macro in macros]
    for model in [cells, primitives, sram_core, *sram_wrappers]:
        if not model.is_file():
            raise SetupError(f"missing cell model {model}")

    delayed_cells = work / "sg13g2_stdcell_delayed_q.v"
    changed = delayed_copy(cells, delayed_cells, r"sg13g2_s?df\w+", r"(buf) (\(Q(_N)?, int_fwire_IQN?\);)")
    used = set(re.findall(r"^\s*(sg13g2_s?df\w+)\s", netlist_text, re.M))
    if not used <= set(changed):
        raise SetupError(f"no delayed model for {sorted(used - set(changed))}")
    models = [delayed_cells, primitives]
    if macros:
        delayed_core = work / "sram_core_delayed_read.v"
        if not delayed_copy(sram_core, delayed_core, r"SRAM_1P_behavioral_bm_bist", r"(assign)\s+(A_DOUT\s*=)"):
            raise SetupError(f"no read output found in {sram_core}")
        models += [delayed_core, *sram_wrappers]
    return models


# NETLIST FLOPS
def read_flops(netlist_text):
    flops = {}
    for cell, name in re.findall(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(", netlist_text, re.M):
        flops[name.lstrip("\\")] = cell
    if not flops:
        raise SetupError("the netlist has no scan flops")
    return flops


# TOOL RUNS
def run_tool(command, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen([str(part) for part in command], stdout=log,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise SetupError(f"cannot start {command[0]}: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SetupError(f"{Path(command[0]).name} timed out after {timeout} s, see {log_path}")
    seconds = time.monotonic() - started
    text = Path(log_path).read_text(errors="replace")
    if code != 0:
        errors = [line for line in text.splitlines() if re.search(r"error|fatal", line, re.I)]
        first = f", first: {errors[0]}" if errors else ""
        raise SetupError(f"{Path(command[0]).name} exited with {code}, see {log_path}{first}")
    return text, seconds


def compile_and_run(bench, top, netlist, netlist_text, work, plusargs, timeout):
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{top}.vvp"
    image.unlink(missing_ok=True)
    models = simulation_models(netlist_text, work)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image, bench, netlist, *models]
    _, compile_seconds = run_tool(command, work / "compile.log", timeout)
    print(f"compiled in {compile_seconds:.0f} s")

    command = ["vvp", "-n", image, *plusargs]
    log, run_seconds = run_tool(command, work / "simulate.log", timeout)
    print(f"simulated in {run_seconds:.0f} s")
    return log


# CHAIN LIST
def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if header:
            index, clock, length, port_in, port_out = header.groups()
            if not int(index) == int(port_in) == int(port_out) == len(chains):
                raise SetupError(f"{path}:{number}: chain and port numbers out of order")
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif re.fullmatch(r"  \S+", line) and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise SetupError(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        raise SetupError(f"{path} holds no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SetupError(f"chain {chain['index']} lists {len(chain['flops'])} flops "
                             f"for a length of {chain['length']}")
    return chains


def check_coverage(chains, flops):
    listed = [name for chain in chains for name in chain["flops"]]
    unknown = [name for name in listed if name not in flops]
    if unknown:
        raise SetupError(f"{len(unknown)} chain flops are not scan flops of the netlist, first {unknown[0]}")
    if len(set(listed)) != len(listed):
        raise SetupError("a flop is listed in more than one chain or place")
    missing = set(flops) - set(listed)
    if missing:
        raise SetupError(f"{len(missing)} scan flops of the netlist are in no chain, "
                         f"first {sorted(missing)[0]}")


# SHIFT CHECK
def check_chain(chain, inputs, outputs):
    length = chain["length"]
    bit = 7 - chain["index"]
    sent = [word[bit] for word in inputs]
    seen = [word[bit] for word in outputs]
    window = range(length, len(seen))
    wrong = [n for n in window if seen[n] != sent[n - length]]
    if not wrong:
        return True, "pass"

    # Find the delay or the input at which the pattern does come out, for the message.
    for delay in range(1, len(seen) - 64):
        if all(seen[n] == sent[n - delay] for n in range(delay, len(seen))):
            return False, f"FAIL, the pattern comes out after {delay} cycles, not {length}"
    for other in range(len(inputs[0])):
        if all(seen[n] == inputs[n - length][7 - other] for n in window):
            return False, f"FAIL, the pattern given to scan_in[{other}] comes out here"
    unknown = sum(seen[n] not in "01" for n in window)
    return False, (f"FAIL, {len(wrong)} wrong bits ({unknown} unknown) in {len(window)} cycles after "
                   f"the first {length}, the first at cycle {wrong[0]}, and no delay fits")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", type=Path, default=NETLIST)
    parser.add_argument("chains", nargs="?", type=Path, default=CHAINS)
    parser.add_argument("--work", type=Path, default=BUILD / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.chains):
            if not path.is_file():
                raise SetupError(f"missing {path}")
        netlist_text = args.netlist.read_text()
        flops = read_flops(netlist_text)
        chains = read_chains(args.chains)
        check_coverage(chains, flops)
        ports = re.search(r"^\s*input \[(\d+):0\] scan_in;", netlist_text, re.M)
        width = int(ports.group(1)) + 1 if ports else 0
        if not len(chains) == width == 8:
            raise SetupError(f"{len(chains)} chains listed and {width} scan_in ports, where the testbench drives 8")
        print(f"{len(chains)} chains, {len(flops)} scan flops in {args.netlist}")

        cycles = 2 * max(chain["length"] for chain in chains) + 64
        trace = args.work / "trace.txt"
        trace.unlink(missing_ok=True)
        plusargs = [f"+cycles={cycles}", f"+seed={args.seed}", f"+trace={trace}"]
        compile_and_run(ROOT / "tb/scan_shift_tb.sv", "scan_shift_tb", args.netlist, netlist_text,
                        args.work, plusargs, args.timeout)

        lines = trace.read_text().splitlines() if trace.is_file() else []
        if len(lines) != cycles:
            raise SetupError(f"the trace holds {len(lines)} of {cycles} cycles")
        inputs, outputs = zip(*(line.split() for line in lines))
    except (SetupError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("0 passed, 0 failed")
        return 2

    passed = 0
    for chain in chains:
        ok, message = check_chain(chain, inputs, outputs)
        passed += ok
        index = chain["index"]
        print(f"chain {index} {chain['clock']:<7} {chain['length']:5d} flops "
              f"scan_in[{index}] to scan_out[{index}]: {message}")
    failed = len(chains) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
