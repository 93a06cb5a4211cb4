import argparse
import re
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent
BUILD = PROJECT / "build" / "flow"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# TARGETS
UTILIZATION = 0.52
# The die grows in steps of two rows (7.56 um high, 30.24 um wide), about 2% of the core area, so
# the starting utilization lands within half a point of the target. A point leaves room for the
# scan flops that scan_replace picks against those the floorplan counted.
UTILIZATION_TOLERANCE = 0.01
ASPECT = 4.0
CHANNEL_UM = (100.0, 140.0)
KEEP_OUT_UM = 20.0
BANK_REGISTER_UM = 50.0
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SIDES = [
    (r"^(tx_|coef_)", "north"),
    (r"^fb_", "south"),
    (r"^(pkt_|scan_|clk$|fab_clk$|rst_n$|fab_rst_n$)", "west"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def read(path):
    if not path.exists():
        sys.exit(f"check_floorplan: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(master, block):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def bank_index(inst):
    found = re.search(r"gen_bank\\?\[(\d+)\\?\]", inst.getName())
    return int(found.group(1)) if found else None


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# FLOW SETTINGS
def check_settings():
    floorplan = (PROJECT / "flow" / "floorplan.tcl").read_text()
    macros = (PROJECT / "flow" / "macro_place.tcl").read_text()
    settings = {
        "utilization": (floorplan, r"^set utilization ([\d.]+)", UTILIZATION),
        "keep_out": (macros, r"^set keep_out ([\d.]+)", KEEP_OUT_UM),
        "channel": (macros, r"^set channel ([\d.]+)", 120.0),
    }
    for name, (text, pattern, target) in settings.items():
        found = re.search(pattern, text, re.M)
        if not found:
            fail(f"flow setting {name} not found")
        elif abs(float(found.group(1)) - target) > 1e-9:
            fail(f"flow setting {name} is {found.group(1)}, target {target}")
        else:
            note(f"flow setting {name} {found.group(1)}")
    if not re.search(r"set_routing_layers -signal Metal2-Metal5", floorplan):
        fail("flow does not set signal routing on Metal2 to Metal5")


# OUTLINE AND UTILIZATION
def check_outline(floorplan_block, placed_block):
    die = placed_block.getDieArea()
    core = placed_block.getCoreArea()
    width, height = microns(placed_block, die.dx()), microns(placed_block, die.dy())
    note(f"die {width:.2f} x {height:.2f} um, core {microns(placed_block, core.dx()):.2f} x {microns(placed_block, core.dy()):.2f} um")
    if abs(width / height - ASPECT) > 1e-3:
        fail(f"die is {width / height:.4f}:1, not {ASPECT:.0f}:1")
    start_die = floorplan_block.getDieArea()
    start_core = floorplan_block.getCoreArea()
    if (start_die.ll(), start_die.ur(), start_core.ll(), start_core.ur()) != (die.ll(), die.ur(), core.ll(), core.ur()):
        fail("the placed outline differs from the floorplan's")

    core_area = microns(floorplan_block, core.dx()) * microns(floorplan_block, core.dy())
    cells = sum(area(inst.getMaster(), floorplan_block) for inst in floorplan_block.getInsts())
    start = cells / core_area
    note(f"starting utilization {100 * start:.2f}% (cells and macros after scan replacement, over the core)")
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {100 * start:.2f}% is not {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
    placed = sum(area(inst.getMaster(), placed_block) for inst in placed_block.getInsts())
    note(f"placed utilization {100 * placed / core_area:.2f}% (with port, repair and tie cells)")


# MACROS
def pin_edge(inst, block):
    """The macro edge that its signal pins lie on, as placed."""
    box = inst.getBBox()
    ys = [iterm.getBBox().yMin() + iterm.getBBox().yMax() for iterm in inst.getITerms()
          if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    xs = [iterm.getBBox().xMin() + iterm.getBBox().xMax() for iterm in inst.getITerms()
          if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    y = sum(ys) / len(ys) / 2
    x = sum(xs) / len(xs) / 2
    distances = {
        "south": y - box.yMin(), "north": box.yMax() - y, "west": x - box.xMin(), "east": box.xMax() - x,
    }
    return min(distances, key=distances.get)


def check_macros(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    rows = {"u_composite": {}, "u_feedback": {}}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        kind = "u_composite" if "u_composite" in inst.getName() else "u_feedback" if "u_feedback" in inst.getName() else None
        if kind is None or bank_index(inst) is None:
            fail(f"SRAM {inst.getName()} is neither a composite nor a feedback bank")
            continue
        rows[kind][bank_index(inst)] = inst
    expected = {
        "u_composite": ("R0", "north", "south"),
        "u_feedback": ("MX", "south", "north"),
    }
    for kind, banks in rows.items():
        if sorted(banks) != [0, 1, 2, 3]:
            fail(f"{kind} banks {sorted(banks)}, expected 0 to 3")
            continue
        orient, edge, facing = expected[kind]
        for bank, inst in sorted(banks.items()):
            box = inst.getBBox()
            if inst.getOrient() != orient:
                fail(f"{inst.getName()} is {inst.getOrient()}, expected {orient}")
            if edge == "north" and box.yMax() != core.yMax():
                fail(f"{inst.getName()} is not flush with the north core edge")
            if edge == "south" and box.yMin() != core.yMin():
                fail(f"{inst.getName()} is not flush with the south core edge")
            if pin_edge(inst, block) != facing:
                fail(f"{inst.getName()} has its pins facing {pin_edge(inst, block)}, expected {facing}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail(f"{inst.getName()} is {inst.getPlacementStatus()}")
        order = [banks[k].getBBox().xMin() for k in range(4)]
        if order != sorted(order):
            fail(f"{kind} banks are not in order 0 to 3 from west to east")
            continue
        left = banks[0].getBBox().xMin()
        right = banks[3].getBBox().xMax()
        centre_offset = microns(block, (left + right) / 2 - (die.xMin() + die.xMax()) / 2)
        channel = microns(block, banks[2].getBBox().xMin() - banks[1].getBBox().xMax())
        note(f"{kind} row {orient}, pins facing {facing}, centre {centre_offset:+.2f} um from the die's, channel {channel:.2f} um")
        if abs(centre_offset) > 0.5:
            fail(f"{kind} row is {centre_offset:.2f} um off the die centre")
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            fail(f"{kind} channel between banks 1 and 2 is {channel:.2f} um")
    return rows


# KEEP-OUTS
def check_keep_outs(block, rows):
    blockages = [b for b in block.getBlockages() if not b.isSoft()]
    soft = [b for b in block.getBlockages() if b.isSoft()]
    depth = int(round(KEEP_OUT_UM * block.getDbUnitsPerMicron())) - 1
    for kind, banks in rows.items():
        for inst in banks.values():
            box = inst.getBBox()
            if kind == "u_composite":
                wanted = odb.Rect(box.xMin(), box.yMin() - depth, box.xMax(), box.yMin())
            else:
                wanted = odb.Rect(box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth)
            if not any(contains(b.getBBox(), wanted) for b in blockages):
                fail(f"{inst.getName()} has no {KEEP_OUT_UM:.0f} um keep-out on its pin edge")
    note(f"{len(blockages)} hard and {len(soft)} soft placement blockages")
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(overlap(box, b.getBBox()) for b in blockages):
            intruders += 1
    if intruders:
        fail(f"{intruders} cells inside keep-outs")


# BANK REGISTERS
def check_bank_registers(block, rows):
    worst = 0.0
    unused = 0
    for banks in rows.values():
        for inst in banks.values():
            for iterm in inst.getITerms():
                if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
                    continue
                pin = iterm.getBBox()
                loads = []
                frontier = [iterm.getNet()]
                seen = set()
                while frontier:
                    net = frontier.pop()
                    if net.getName() in seen:
                        continue
                    seen.add(net.getName())
                    for load in net.getITerms():
                        if load.isOutputSignal() or load.getInst().getName() == inst.getName():
                            continue
                        master = load.getInst().getMaster().getName()
                        if re.match(r"sg13g2_s?df", master):
                            loads.append(load)
                        elif re.match(r"sg13g2_(buf|dlygate)", master):
                            out = [t for t in load.getInst().getITerms() if t.isOutputSignal()]
                            frontier.extend(t.getNet() for t in out if t.getNet())
                if not loads:
                    if any(not t.isOutputSignal() for t in iterm.getNet().getITerms()) or iterm.getNet().getBTerms():
                        fail(f"{inst.getName()}/{iterm.getMTerm().getName()} reaches no register")
                    else:
                        unused += 1
                    continue
                for load in loads:
                    box = load.getBBox()
                    distance = microns(block, abs(box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2
                                       + abs(box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2)
                    worst = max(worst, distance)
                    if distance > BANK_REGISTER_UM:
                        fail(f"bank register {load.getInst().getName()} is {distance:.1f} um from its DOUT pin")
    note(f"bank registers within {worst:.1f} um of their DOUT pins; {unused} DOUT pins unread")


# PINS
def check_pins(block):
    die = block.getDieArea()
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {SUPPLY_LAYER}:
                fail(f"supply pin {name} on {sorted(layers)}, expected {SUPPLY_LAYER}")
            continue
        side = next((side for pattern, side in SIDES if re.search(pattern, name)), None)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if side is None:
            fail(f"port {name} has no side in the specification")
            continue
        if not boxes:
            fail(f"port {name} is not placed")
            continue
        for box in boxes:
            layer = box.getTechLayer()
            found = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                     else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
            if found != side:
                fail(f"port {name} is on the {found} edge, expected {side}")
            if layer.getRoutingLevel() > top:
                fail(f"port {name} is on {layer.getName()}, above {TOP_SIGNAL_LAYER}")
            upright = side in ("north", "south")
            if (layer.getDirection() == "VERTICAL") != upright:
                fail(f"port {name}, due on the {side} edge, is on {layer.getName()} ({layer.getDirection().lower()})")
        counts[side] = counts.get(side, 0) + 1
    note("ports by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_pins_in_channel(block, rows):
    banks = rows["u_composite"]
    if sorted(banks) != [0, 1, 2, 3]:
        return
    left, right = banks[1].getBBox().xMax(), banks[2].getBBox().xMin()
    for bterm in block.getBTerms():
        if not re.search(r"^(tx_|coef_|fb_)", bterm.getName()):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.xMin() < left or box.xMax() > right:
                    fail(f"port {bterm.getName()} lies outside the centre channel")


# LAYERS
def check_layers(block):
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    supply = tech.findLayer(SUPPLY_LAYER).getRoutingLevel()
    if block.getMaxRoutingLayer() > top:
        fail(f"signal routing allowed up to level {block.getMaxRoutingLayer()}, above {TOP_SIGNAL_LAYER}")
    chip_shapes = 0
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [box.getTechLayer() for box in via.getBoxes()]
                else:
                    layers = [shape.getTechLayer()]
                for layer in layers:
                    if layer.getName() == CHIP_LAYER:
                        chip_shapes += 1
                    if layer.getRoutingLevel() > supply:
                        chip_shapes += 1
                    supply_layers.add(layer.getName())
        wire = net.getWire()
        if wire is not None and not net.getSigType() in ("POWER", "GROUND"):
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    fail(f"net {net.getName()} is routed on {layer.getName()}")
                    break
    if chip_shapes:
        fail(f"{chip_shapes} supply shapes on {CHIP_LAYER} or above")
    note("supply grid layers: " + ", ".join(sorted(l for l in supply_layers if not l.startswith(("Via", "TopVia", "Cont")))))


# SCAN
def check_scan(block, chains_due):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    note(f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops")
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    lengths = []
    for index in range(8):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            continue
        length = 0
        net = port.getNet()
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            following = None
            for iterm in net.getITerms():
                inst = iterm.getInst()
                name = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if master.startswith("sg13g2_sdf") and name == "SCD":
                    length += 1
                    following = inst.findITerm("Q").getNet()
                    break
                if iterm.isInputSignal() and re.match(r"sg13g2_(buf|inv|dlygate|dllrq)", master):
                    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
                    following = outputs[0].getNet() if outputs else None
            net = following
        if length:
            lengths.append(length)
    note(f"{len(lengths)} scan chains stitched" + (f", lengths {lengths}" if lengths else ""))
    if len(lengths) < chains_due:
        fail(f"{len(lengths)} scan chains stitched, {chains_due} due")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", type=Path, default=BUILD / "2_floorplan.odb")
    parser.add_argument("--placed", type=Path, default=BUILD / "3_place_detail.odb")
    parser.add_argument("--chains", type=int, default=0, help="stitched scan chains due")
    args = parser.parse_args()

    floorplan_block = read(args.floorplan).getChip().getBlock()
    placed_block = read(args.placed).getChip().getBlock()
    print(f"floorplan check of {args.placed}")

    check_settings()
    check_outline(floorplan_block, placed_block)
    rows = check_macros(placed_block)
    check_keep_outs(placed_block, rows)
    check_bank_registers(placed_block, rows)
    check_pins(placed_block)
    check_pins_in_channel(placed_block, rows)
    check_layers(placed_block)
    check_scan(placed_block, args.chains)

    if failures:
        print(f"floorplan check failed: {len(failures)} faults")
        sys.exit(1)
    print("floorplan check passed")


main()
