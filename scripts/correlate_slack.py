import argparse
import csv
import sys
from pathlib import Path

# Setup slack at the slow corner as estimated (global route) against the routed and extracted
# layout's, for the routed layout's worst endpoints, matched by endpoint name. Both files are
# written by scripts/report_endpoint_slack.tcl.
parser = argparse.ArgumentParser()
parser.add_argument("--estimate", type=Path, required=True)
parser.add_argument("--routed", type=Path, required=True)
parser.add_argument("--count", type=int, default=200)
parser.add_argument("--limit", type=float, default=0.1, help="gap in ns above which an endpoint is listed")
parser.add_argument("--title", default="")
parser.add_argument("--output", type=Path, required=True)
args = parser.parse_args()


def read(path):
    if not path.exists():
        sys.exit(f"correlate_slack: {path} does not exist")
    with open(path) as file:
        rows = {row["endpoint"]: row for row in csv.DictReader(file, delimiter="\t")}
    if not rows:
        sys.exit(f"correlate_slack: no endpoint in {path}")
    return rows


estimate = read(args.estimate)
routed = read(args.routed)
worst = sorted(routed.values(), key=lambda row: float(row["slack_ns"]))[:args.count]

# TABLE
lines = []
if args.title:
    lines += [args.title, ""]
lines += [f"estimate: {args.estimate}", f"routed:   {args.routed}", ""]
header = f"{'endpoint':<60} {'estimate':>9} {'routed':>9} {'gap':>8}"
lines += [header, "-" * len(header)]
gaps = []
missing = []
for row in worst:
    name = row["endpoint"]
    routed_slack = float(row["slack_ns"])
    if name not in estimate:
        missing.append(name)
        lines.append(f"{name:<60} {'missing':>9} {routed_slack:9.3f}")
        continue
    estimate_slack = float(estimate[name]["slack_ns"])
    gap = routed_slack - estimate_slack
    gaps.append((abs(gap), gap, name, estimate_slack, routed_slack))
    lines.append(f"{name:<60} {estimate_slack:9.3f} {routed_slack:9.3f} {gap:8.3f}")

# SUMMARY
# The gap is routed minus estimated slack, so a negative gap is an estimate that was optimistic.
if not gaps:
    sys.exit("correlate_slack: no endpoint matched")
over = sorted((entry for entry in gaps if entry[0] > args.limit), reverse=True)
summary = [
    "",
    f"endpoints compared               {len(gaps)} of the routed layout's worst {len(worst)}",
    f"endpoints missing in the estimate {len(missing)}",
    f"worst slack, estimate (ns)       {min(float(row['slack_ns']) for row in estimate.values()):.3f}",
    f"worst slack, routed (ns)         {float(worst[0]['slack_ns']):.3f}",
    f"mean gap (ns)                    {sum(entry[1] for entry in gaps) / len(gaps):+.3f}",
    f"mean absolute gap (ns)           {sum(entry[0] for entry in gaps) / len(gaps):.3f}",
    f"largest absolute gap (ns)        {max(entry[0] for entry in gaps):.3f}",
    f"endpoints over {args.limit:.2f} ns            {len(over)}",
    "",
]
summary += [f"over {args.limit:.2f} ns: {name} estimate {estimate_slack:.3f} routed {routed_slack:.3f} gap {gap:+.3f}"
            for _, gap, name, estimate_slack, routed_slack in over]
lines += summary
args.output.write_text("\n".join(lines) + "\n")
print("\n".join(summary[:10]))
