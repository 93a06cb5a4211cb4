import argparse
import re
import sys
from collections import deque
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent
GROUPS = [
    ("tx", r"^tx_"),
    ("fb", r"^fb_"),
    ("coef", r"^coef_"),
    ("pkt", r"^pkt_"),
    ("scan", r"^scan_"),
    ("clocks and resets", r"^(clk|fab_clk|rst_n|fab_rst_n)$"),
]
REGISTER = re.compile(r"^sg13g2_s?df")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
# Deeper than any port's logic in front of its register
MAX_DEPTH = 8
FANOUT = 64


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(block, a, b):
    return microns(block, abs(a[0] - b[0]) + abs(a[1] - b[1]))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def port_cell(bterm):
    """The cell at a port: the buffer that buffer_ports or the scan stitch put there, or the logic
    cell that stands in for it."""
    net = bterm.getNet()
    if net is None:
        return None
    if bterm.getIoType() == "INPUT":
        loads = [t for t in net.getITerms() if not t.isOutputSignal()]
        cells = [loads[0].getInst()] if len(loads) == 1 else []
    else:
        out = driver(net)
        cells = [out.getInst()] if out is not None else []
    if cells and not cells[0].getMaster().isBlock() and not REGISTER.match(cells[0].getMaster().getName()):
        return cells[0]
    return None


def first_registers(inst, forward):
    """Registers that a port's cell reaches, forward from an input's cell or back from an output's,
    at the least logic depth found. Buffers, inverters and delay cells add no depth."""
    found = {}
    depths = {inst.getName(): 0}
    queue = deque([(inst, 0)])
    while queue:
        current, depth = queue.popleft()
        if depth > depths.get(current.getName(), depth):
            continue
        neighbours = []
        for pin in current.getITerms():
            if pin.getNet() is None or pin.getSigType() != "SIGNAL" or pin.isOutputSignal() != forward:
                continue
            if forward:
                neighbours += [t.getInst() for t in pin.getNet().getITerms() if not t.isOutputSignal()]
            elif driver(pin.getNet()) is not None:
                neighbours.append(driver(pin.getNet()).getInst())
        for cell in neighbours:
            master = cell.getMaster().getName()
            if REGISTER.match(master) or cell.getMaster().isBlock() or re.match(r"^sg13g2_s?lgcp", master):
                found.setdefault(cell.getName(), (cell, depth))
                continue
            if re.match(r"^sg13g2_tie", master):
                continue
            step = depth if PASSING.match(master) else depth + 1
            if step > MAX_DEPTH or step >= depths.get(cell.getName(), MAX_DEPTH + 1):
                continue
            depths[cell.getName()] = step
            if step == depth:
                queue.appendleft((cell, step))
            else:
                queue.append((cell, step))
    if not found:
        return {}
    least = min(depth for _, depth in found.values())
    return {name: entry for name, entry in found.items() if entry[1] == least}


def measure(block):
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = next((g for g, pattern in GROUPS if re.search(pattern, name)), "other")
        pins = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not pins:
            sys.exit(f"report_port_placement: port {name} has no pin")
        pin = centre(pins[0])
        buffer = port_cell(bterm)
        row = {"port": name, "group": group, "direction": bterm.getIoType().lower(), "buffer": None,
               "pin_to_buffer": None, "register": None, "depth": None, "buffer_to_register": None,
               "registers": 0, "register_xy": None}
        if buffer is not None:
            here = centre(buffer.getBBox())
            row["buffer"] = buffer.getMaster().getName()
            row["pin_to_buffer"] = distance(block, pin, here)
            reached = first_registers(buffer, row["direction"] == "input")
            # A control input that fans out to a whole unit has no port register of its own.
            if 0 < len(reached) <= FANOUT:
                worst = max(reached.values(), key=lambda entry: distance(block, here, centre(entry[0].getBBox())))
                row["register"] = worst[0].getName()
                row["depth"] = worst[1]
                row["register_xy"] = tuple(microns(block, v) for v in centre(worst[0].getBBox()))
                row["buffer_to_register"] = distance(block, here, centre(worst[0].getBBox()))
            row["registers"] = len(reached)
        rows.append(row)
    return rows


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--ports", action="store_true", help="a line for every port")
    args = parser.parse_args()
    path = Path(args.database)
    if not path.exists():
        sys.exit(f"report_port_placement: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    rows = measure(block)

    if args.ports:
        print(f"{'port':18} {'dir':6} {'cell':16} {'pin-cell':>8} {'cell-reg':>8} {'depth':>5} {'regs':>5} {'reg x':>7} {'reg y':>6}  register")
        for row in rows:
            x, y = row["register_xy"] or (None, None)
            print(f"{row['port']:18} {row['direction']:6} {row['buffer'] or '-':16} {figure(row['pin_to_buffer']):>8} "
                  f"{figure(row['buffer_to_register']):>8} {str(row['depth'] if row['depth'] is not None else '-'):>5} "
                  f"{row['registers']:>5} {figure(x):>7} {figure(y):>6}  {row['register'] or '-'}")
        print()

    print(f"{'group':18} {'ports':>5} {'buffered':>8} {'pin-cell max':>12} {'cell-reg max':>12}  worst port (pin-cell), worst port (cell-reg)")
    for group, _ in GROUPS:
        members = [row for row in rows if row["group"] == group]
        buffered = [row for row in members if row["pin_to_buffer"] is not None]
        registered = [row for row in members if row["buffer_to_register"] is not None]
        far_buffer = max(buffered, key=lambda row: row["pin_to_buffer"], default=None)
        far_register = max(registered, key=lambda row: row["buffer_to_register"], default=None)
        print(f"{group:18} {len(members):5} {len(buffered):8} "
              f"{figure(far_buffer and far_buffer['pin_to_buffer']):>12} "
              f"{figure(far_register and far_register['buffer_to_register']):>12}  "
              f"{far_buffer['port'] if far_buffer else '-'}, "
              f"{(far_register['port'] + ' ' + far_register['register']) if far_register else '-'}")
    others = [row["port"] for row in rows if row["group"] == "other"]
    if others:
        sys.exit(f"report_port_placement: ports in no group: {' '.join(others)}")


main()
