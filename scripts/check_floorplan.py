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
# The outline fixed at RTL freeze: die, then core, as (x0, y0, x1, y1) in um.
FROZEN_DIE_UM = (0.0, 0.0, 3386.88, 846.72)
FROZEN_CORE_UM = (10.08, 11.34, 3376.80, 835.38)
CHANNEL_UM = (100.0, 140.0)
# The SRAM's Metal1 lies 0.06 um inside its side edges and its NWell reaches them, so two abutted
# SRAMs break the kit's M1.b (0.18 um) and NW.b1 (1.80 um of PWell between NWells).
SRAM_GAP_UM = 1.92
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
        "bank_gap": (macros, r"^set bank_gap ([\d.]+)", SRAM_GAP_UM),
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
    routing = (PROJECT / "flow" / "global_route.tcl").read_text()
    if not re.search(r"^set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5", routing, re.M):
        fail("global routing is not held to Metal2 to Metal5")
    detail = (PROJECT / "flow" / "detail_route.tcl").read_text()
    if not re.search(r"^set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5", detail, re.M):
        fail("detailed routing is not held to Metal2 to Metal5")


# OUTLINE AND UTILIZATION
def check_outline(floorplan_block, placed_block):
    die = placed_block.getDieArea()
    core = placed_block.getCoreArea()
    width, height = microns(placed_block, die.dx()), microns(placed_block, die.dy())
    note(f"die {width:.2f} x {height:.2f} um, core {microns(placed_block, core.dx()):.2f} x {microns(placed_block, core.dy()):.2f} um")
    if abs(width / height - ASPECT) > 1e-3:
        fail(f"die is {width / height:.4f}:1, not {ASPECT:.0f}:1")
    for name, box, frozen in (("die", die, FROZEN_DIE_UM), ("core", core, FROZEN_CORE_UM)):
        corners = tuple(microns(placed_block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if any(abs(value - limit) > 1e-3 for value, limit in zip(corners, frozen)):
            fail(f"{name} {corners} differs from the outline fixed at RTL freeze, {frozen}")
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
    placed = sum(area(inst.getMaster(), placed_block) for inst in placed_block.getInsts()
                 if not inst.getMaster().isFiller())
    note(f"placed utilization {100 * placed / core_area:.2f}% (with port, repair, tie and clock cells; no fill)")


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

    # SRAM SPACING
    srams = [inst for banks in rows.values() for inst in banks.values()]
    closest = None
    for index, first in enumerate(srams):
        for second in srams[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            gap_x = max(a.xMin() - b.xMax(), b.xMin() - a.xMax())
            gap_y = max(a.yMin() - b.yMax(), b.yMin() - a.yMax())
            gap = microns(block, max(gap_x, gap_y))
            closest = gap if closest is None else min(closest, gap)
            if gap < SRAM_GAP_UM - 1e-6:
                fail(f"SRAMs {first.getName()} and {second.getName()} are {gap:.2f} um apart, under {SRAM_GAP_UM} um")
    if closest is not None:
        note(f"closest SRAMs {closest:.2f} um apart")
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
SYNCHRONIZERS = [
    "u_rst_n_core", "u_grant_core", "u_fabric_running_core", "u_command_write_view", "u_response_read_view",
    "u_core_reset", "u_rst_n_fabric", "u_core_ack_fabric", "u_core_running_fabric", "u_fabric_running_echo",
    "u_command_read_view", "u_response_write_view", "u_fab_reset",
]
CHAIN_CLOCKS = ["clk"] * 7 + ["fab_clk"]
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(iterm):
    """The cell and the port that drive a pin, seen back through buffers and inverters, with the
    number of inversions on the way."""
    net, inversions = iterm.getNet(), 0
    while net is not None:
        if net.getBTerms():
            return None, net.getBTerms()[0].getName(), inversions
        out = driver(net)
        if out is None:
            return None, None, inversions
        inst = out.getInst()
        master = inst.getMaster().getName()
        if PASSING.match(master):
            inversions += master.startswith("sg13g2_inv")
            net = inst.findITerm("A").getNet()
        elif re.match(r"sg13g2_s?lgcp", master):
            net = inst.findITerm("CLK").getNet()
        else:
            return inst, None, inversions
    return None, None, inversions


def following(net):
    """The scan inputs and scan outputs that a net reaches forward through buffers and inverters,
    and through an AND with scan_mode."""
    found, frontier, seen = [], [(net, 0)], set()
    while frontier:
        net, inversions = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend((bterm.getName(), None, inversions) for bterm in net.getBTerms()
                     if bterm.getName().startswith("scan_out"))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SCD":
                found.append((None, inst, inversions))
            elif PASSING.match(master):
                out = inst.findITerm("X") or inst.findITerm("Y")
                if out is not None and out.getNet() is not None:
                    frontier.append((out.getNet(), inversions + master.startswith("sg13g2_inv")))
            elif re.match(r"sg13g2_and2_\d+$", master):
                # the gate that holds a scan output low outside scan_mode
                other = inst.findITerm("B" if iterm.getMTerm().getName() == "A" else "A")
                out = inst.findITerm("X")
                if source(other)[1] == "scan_mode" and out.getNet() is not None:
                    frontier.append((out.getNet(), inversions))
    return found


def first_stages(flops):
    """Synchronizer flops whose D comes from outside their own synchronizer."""
    found = set()
    for synchronizer in SYNCHRONIZERS:
        prefix = f"u_bridge.{synchronizer}."
        members = [inst for inst in flops if inst.getName().startswith(prefix)]
        firsts = []
        for inst in members:
            cell, _, _ = source(inst.findITerm("D"))
            if cell is None or not is_scan_flop(cell) or not cell.getName().startswith(prefix):
                firsts.append(inst.getName())
        if not firsts:
            fail(f"no first stage found in u_bridge.{synchronizer}")
        found.update(firsts)
    return found


def check_scan(block, chains_due):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst)]
    note(f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops")
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if not chains_due:
        return

    clocks = {}
    for inst in flops:
        _, port, inversions = source(inst.findITerm("CLK"))
        clocks[inst.getName()] = port if inversions % 2 == 0 else f"{port} inverted"
    firsts = first_stages(flops)

    # Every flop's scan enable comes from scan_en.
    enables = {}
    for inst in flops:
        pin = inst.findITerm("SCE")
        port = source(pin)[1] if pin.getNet() is not None else None
        enables[port] = enables.get(port, 0) + 1
    if set(enables) != {"scan_en"}:
        fail(f"scan enables not all from scan_en: {enables}")

    # Each chain from its scan_in to its scan_out, one scan input after another.
    stitched = {}
    lengths = []
    for index in range(chains_due):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{index}] is not connected")
            continue
        chain = []
        net = port.getNet()
        end = None
        while net is not None:
            reached = following(net)
            cells = [inst for _, inst, _ in reached if inst is not None]
            ports = [name for name, _, _ in reached if name is not None]
            if any(inversions % 2 for _, _, inversions in reached):
                fail(f"chain {index} inverts after {len(chain)} flops")
            if len(cells) + len(ports) != 1:
                where = chain[-1].getName() if chain else f"scan_in[{index}]"
                fail(f"chain {index} branches or stops after {where}: "
                     f"{len(cells)} scan inputs and ports {ports} follow")
                break
            if ports:
                end = ports[0]
                break
            inst = cells[0]
            if inst.getName() in stitched:
                fail(f"{inst.getName()} is in chain {stitched[inst.getName()]} and chain {index}")
                break
            stitched[inst.getName()] = index
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        if end != f"scan_out[{index}]":
            fail(f"chain {index} ends at {end}, not scan_out[{index}]")
        if not chain:
            continue
        chain_clocks = {clocks[inst.getName()] for inst in chain}
        expected = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else None
        if chain_clocks != {expected}:
            fail(f"chain {index} is clocked by {sorted(chain_clocks)}, expected {expected}")
        if chain[-1].getName() in firsts:
            fail(f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")
        lengths.append((expected, len(chain)))
        note(f"chain {index} on {expected}: {len(chain)} flops, {chain[0].getName()} ... {chain[-1].getName()}")

    missing = [inst.getName() for inst in flops if inst.getName() not in stitched]
    if missing:
        fail(f"{len(missing)} flops are in no chain, such as {missing[0]}")
    for clock in sorted(set(CHAIN_CLOCKS)):
        counts = [length for chain_clock, length in lengths if chain_clock == clock]
        if counts and max(counts) - min(counts) > 1:
            fail(f"chains on {clock} are not balanced: lengths {counts}")
    note(f"{len(lengths)} scan chains traced, {len(stitched)} flops, {len(firsts)} synchronizer first stages")
    if len(lengths) < chains_due:
        fail(f"{len(lengths)} scan chains traced, {chains_due} due")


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
