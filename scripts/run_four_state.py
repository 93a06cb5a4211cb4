#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from run_scan_shift import BUILD, CHAINS, NETLIST, ROOT, SetupError, compile_and_run, read_chains

CHECKS = [
    "coef_write", "coef_commit", "coef_index", "pkt_in_ready", "pkt_out_valid", "pkt_out_last",
    "scan_out", "coef_data", "pkt_out_data", "identity_set", "status_read",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", type=Path, default=NETLIST)
    parser.add_argument("chains", nargs="?", type=Path, default=CHAINS)
    parser.add_argument("--work", type=Path, default=BUILD / "four_state")
    parser.add_argument("--cycles", type=int, default=4000, help="clk cycles checked after the resets")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.chains):
            if not path.is_file():
                raise SetupError(f"missing {path}")
        netlist_text = args.netlist.read_text()

        # Chains that end on a fab_clk flop are sampled on fab_clk.
        fabric_chains = 0
        for chain in read_chains(args.chains):
            if chain["clock"] not in ("clk", "fab_clk"):
                raise SetupError(f"chain {chain['index']} is on an unknown clock {chain['clock']}")
            if chain["clock"] == "fab_clk":
                fabric_chains |= 1 << chain["index"]

        plusargs = [f"+cycles={args.cycles}", f"+fabric_chains={fabric_chains:x}"]
        log = compile_and_run(ROOT / "tb/four_state_tb.sv", "four_state_tb", args.netlist, netlist_text,
                              args.work, plusargs, args.timeout)
    except (SetupError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("0 passed, 0 failed")
        return 2

    results = {}
    for line in log.splitlines():
        result = re.fullmatch(r"result (\w+) (pass|fail) (.*)", line)
        if result:
            results[result.group(1).lower()] = (result.group(2) == "pass", result.group(3))
        elif re.match(r"(resets released|status read sent|coef_write \d|response \d)", line):
            print(line)

    passed = 0
    for name in CHECKS:
        ok, message = results.get(name, (False, "no result from the testbench"))
        passed += ok
        print(f"{name:<14} {'pass' if ok else 'FAIL'}, {message}")
    failed = len(CHECKS) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
