#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# STRICT DECK
# The kit's antenna deck lets any diffusion on a net protect every layer, so a driver or diode that
# joins the net only on a higher metal still passes the lower ones. This copy, written at run time
# from the installed deck, leaves a layer's metal out of the cumulative ratio only where at least
# 0.16 um2 of diffusion joins the net through that layer or those below it. The check reads the
# whole GDS, so the metal and gates inside the SRAMs count too. Every edit must match exactly once,
# so that a new deck cannot leave the copy as lenient as the original.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Running sum of the metal ratios that each Ant.b and Ant.e rule reads, by layer
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

# Categories that the deck must report, empty or not, for the report to count as read.
EXPECTED = [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")]


def strict_deck(deck_dir):
    text = (deck_dir / "antenna.drc").read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"check_antenna: '{old}' occurs {count} times in the kit's antenna deck, expected once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count != 1:
        sys.exit(f"check_antenna: {count} script_dir lines in the kit's antenna deck, expected one")
    return text


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""
    items = []
    for item in root.find("items") if root.find("items") is not None else []:
        category = (item.findtext("category") or "").strip("'")
        values = [value.text for value in item.iter("value") if value.text]
        items.append((category, values))
    return categories, items


# A marker is the gate's polygon, with the net's ratios on each layer and their running sums.
def describe(category, values):
    points = []
    ratios = {}
    for value in values:
        if value.startswith("polygon:"):
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"[-\d.]+,[-\d.]+", value)]
        else:
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if not found:
                sys.exit(f"check_antenna: cannot read the marker value '{value}'")
            ratios[found.group(1)] = float(found.group(2))
    if not points:
        sys.exit(f"check_antenna: a marker of {category} has no polygon")
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    layer = category.split("_", 1)[-1]
    if layer in CUMULATIVE and CUMULATIVE[layer] in ratios:
        return f"{category} at ({x:.2f}, {y:.2f}) um: cumulative ratio {ratios[CUMULATIVE[layer]]:.1f}"
    return f"{category} at ({x:.2f}, {y:.2f}) um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/flow/6_final.gds")
    parser.add_argument("--top", default="tansy_dpd")
    parser.add_argument("--out", default="build/own_checks/antenna")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    deck_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    # KLayout takes a relative report path from the layout's folder.
    gds = Path(arguments.gds).resolve()
    if not gds.is_file():
        sys.exit(f"check_antenna: {gds} does not exist")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "antenna_strict.drc"
    deck.write_text(strict_deck(deck_dir))
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)

    # RUN
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    print(" ".join(command), flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"check_antenna: klayout exited with {result.returncode}")
    if not report.is_file():
        sys.exit(f"check_antenna: klayout wrote no {report}")

    # MARKERS
    categories, items = read_report(report)
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        sys.exit(f"check_antenna: the report has no category {', '.join(missing)}")
    counts = {}
    for category, values in items:
        counts[category] = counts.get(category, 0) + 1
        print(describe(category, values))
    for category, count in sorted(counts.items()):
        print(f"{category}: {count} markers ({categories.get(category, 'not among the categories')})")
    print(f"{len(categories)} rule categories, {len(items)} markers")
    if items:
        sys.exit(f"check_antenna: {len(items)} antenna markers in {gds}")


if __name__ == "__main__":
    main()
