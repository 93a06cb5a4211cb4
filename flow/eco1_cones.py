import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import odb

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
REGISTER_SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
FLOP_PINS = {"CLK", "D", "Q", "RESET_B"}


class Failure(Exception):
    pass


def register_name(instance):
    match = REGISTER_SUFFIX.match(instance)
    return match.group(1) if match else instance


def bit_name(name, index, width, offset):
    return name if width == 1 else f"{name}[{index + offset}]"


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed (exit {result.returncode}), see {log_path}")


# NETLIST
class Netlist:
    def __init__(self, label, path, work, libraries):
        self.label = label
        json_path = os.path.join(work, f"{label}.json")
        script = "".join(f"read_liberty -lib {library}; " for library in libraries)
        script += f"read_verilog {path}; hierarchy -top tansy_dpd; write_json {json_path}"
        run(["yosys", "-q", "-p", script], os.path.join(work, f"{label}_read.log"))
        with open(json_path) as handle:
            module = json.load(handle)["modules"]["tansy_dpd"]
        os.remove(json_path)

        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = {}
        self.leaf = {}
        self.sinks = {}
        self.clocks = {}
        self.registers = {}
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.ties = {}

        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = bit_name(name, index, len(net["bits"]), net.get("offset", 0))
                if isinstance(bit, int) and (bit not in self.names or label < self.names[bit]):
                    self.names[bit] = label

        self.ports = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            offset = module["netnames"].get(name, {}).get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                label_bit = bit_name(name, index, width, offset)
                self.ports[label_bit] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label_bit)
                    self.leaf[bit] = f"port {label_bit}"
                elif port["direction"] == "output":
                    self.loads[bit].append(("port", label_bit))
                else:
                    raise Failure(f"{label}: inout port {name} is not handled")

        for name, cell in self.cells.items():
            master = cell["type"]
            directions = cell["port_directions"]
            if not directions:
                raise Failure(f"{label}: {name} ({master}) has no library view")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if directions[pin] == "output":
                        if bit in self.driver:
                            raise Failure(f"{label}: net {self.names.get(bit, bit)} has several drivers")
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))
            if FLOP.match(master):
                self.flops[name] = cell
            elif CLOCK_GATE.match(master):
                self.gates[name] = cell
            elif MACRO.match(master):
                self.macros[name] = cell
            elif master in TIE:
                self.ties[name] = TIE[master]

        for name, value in self.ties.items():
            for bits in self.cells[name]["connections"].values():
                self.leaf[bits[0]] = value
        for name, cell in self.flops.items():
            self.add_flop(name, cell)
        for name, cell in self.gates.items():
            self.sinks[f"{name}/GATE"] = self.single(cell, "GATE")
            self.sinks[f"{name}/SCE"] = self.single(cell, "SCE")
            self.clocks[name] = self.clock_source(self.single(cell, "CLK"))
        for name, cell in self.macros.items():
            for pin, bits in cell["connections"].items():
                width = len(bits)
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.leaf[bit] = f"{name}/{bit_name(pin, index, width, 0)}"
                elif pin.endswith("CLK"):
                    self.clocks[f"{name}/{pin}"] = self.clock_source(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        self.sinks[f"{name}/{bit_name(pin, index, width, 0)}"] = bit
        for label_bit, (direction, bit) in self.ports.items():
            if direction == "output":
                self.sinks[f"port {label_bit}"] = bit

    def single(self, cell, pin):
        bits = cell["connections"].get(pin)
        if bits is None or len(bits) != 1:
            raise Failure(f"{self.label}: a {cell['type']} has no single {pin} connection")
        return bits[0]

    def add_flop(self, name, cell):
        if set(cell["connections"]) != FLOP_PINS:
            raise Failure(f"{self.label}: flop {name} ({cell['type']}) has pins {sorted(cell['connections'])}")
        register = register_name(name)
        if register in self.registers:
            raise Failure(f"{self.label}: register {register} has two flops")
        self.registers[register] = name
        self.sinks[f"{register}/D"] = self.single(cell, "D")
        self.sinks[f"{register}/RESET_B"] = self.single(cell, "RESET_B")
        self.clocks[register] = self.clock_source(self.single(cell, "CLK"))
        self.leaf[self.single(cell, "Q")] = f"{register}/Q"

    def through_buffers(self, bit):
        while isinstance(bit, int) and bit in self.driver:
            cell, pin = self.driver[bit]
            if cell == "port" or not BUFFER.match(self.cells[cell]["type"]):
                break
            bit = self.cells[cell]["connections"]["A"][0]
        return bit

    def clock_source(self, bit):
        bit = self.through_buffers(bit)
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit in self.leaf and isinstance(self.leaf[bit], int):
            return f"constant {self.leaf[bit]}"
        if bit not in self.driver:
            return "undriven"
        cell, pin = self.driver[bit]
        if cell == "port":
            return f"port {pin}"
        return f"{cell}/{pin}"

    def check_gate(self, cell, pin):
        if cell == "port":
            raise Failure(f"{self.label}: a cone reads port {pin}, which is no cut point")
        cell_data = self.cells[cell]
        master = cell_data["type"]
        if FLOP.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
            raise Failure(f"{self.label}: a cone reads {cell}/{pin}, which is no cut point")
        if set(cell_data["connections"]) != set(cell_data["port_directions"]):
            raise Failure(f"{self.label}: {cell} ({master}) has unconnected pins")

    def inputs(self, cell):
        directions = self.cells[cell]["port_directions"]
        for pin, bits in self.cells[cell]["connections"].items():
            if directions[pin] == "input":
                yield pin, bits[0]

    def support(self, bit):
        seen = set()
        leaves = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if not isinstance(bit, int):
                leaves.add(f"constant {bit}")
            elif bit in self.leaf:
                leaves.add(self.leaf[bit] if isinstance(self.leaf[bit], str) else f"constant {self.leaf[bit]}")
            elif bit not in self.driver:
                leaves.add(f"undriven {self.names.get(bit, bit)}")
            else:
                stack.extend(bit for _, bit in self.inputs(self.driver[bit][0]))
        return leaves


# MITER
# Both netlists' sinks over shared cut points: every register output, macro output and input port
# becomes a free input of the same name on both sides, and each output of the miter is the XOR of
# one sink's two functions.
class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.outputs = []
        self.wires = []
        self.cells = 0

    def leaf_input(self, label):
        if label not in self.inputs:
            self.inputs[label] = f"L{len(self.inputs)}"
        return self.inputs[label]

    def side(self, netlist, prefix, bits, rename=None):
        rename = rename or {}
        nets = {}

        def net(bit):
            if not isinstance(bit, int):
                if bit not in ("0", "1"):
                    raise Failure(f"{netlist.label}: a cone reads the constant {bit}")
                return f"1'b{bit}"
            if bit in nets:
                return nets[bit]
            return None

        stack = list(bits)
        visiting = set()
        while stack:
            bit = stack[-1]
            if net(bit) is not None:
                stack.pop()
                continue
            if bit in netlist.leaf:
                leaf = netlist.leaf[bit]
                nets[bit] = f"1'b{leaf}" if isinstance(leaf, int) else self.leaf_input(rename.get(leaf, leaf))
                stack.pop()
                continue
            if bit not in netlist.driver:
                raise Failure(f"{netlist.label}: a cone reads the undriven net {netlist.names.get(bit, bit)}")
            cell, pin = netlist.driver[bit]
            netlist.check_gate(cell, pin)
            pending = [input_bit for _, input_bit in netlist.inputs(cell) if net(input_bit) is None]
            if pending:
                if bit in visiting:
                    raise Failure(f"{netlist.label}: combinational loop through {cell}")
                visiting.add(bit)
                stack.extend(pending)
                continue
            stack.pop()
            connections = []
            for cell_pin, cell_bits in netlist.cells[cell]["connections"].items():
                cell_bit = cell_bits[0]
                if netlist.cells[cell]["port_directions"][cell_pin] == "output":
                    nets[cell_bit] = f"{prefix}{cell_bit}"
                    self.wires.append(nets[cell_bit])
                connections.append(f".{cell_pin}({net(cell_bit)})")
            self.lines.append(f"  {netlist.cells[cell]['type']} {prefix}c{self.cells} ({', '.join(connections)});")
            self.cells += 1
        return [net(bit) for bit in bits]

    def write(self, path, selected):
        with open(path, "w") as handle:
            ports = list(self.inputs.values()) + [f"O{index}" for index in selected]
            handle.write(f"module miter({', '.join(ports)});\n")
            for name in self.inputs.values():
                handle.write(f"  input {name};\n")
            for index in selected:
                handle.write(f"  output O{index};\n")
            for name in self.wires:
                handle.write(f"  wire {name};\n")
            for line in self.lines:
                handle.write(line + "\n")
            for index in selected:
                release_net, eco_net = self.outputs[index]
                handle.write(f"  assign O{index} = {release_net} ^ {eco_net};\n")
            handle.write("endmodule\n")

    def aiger(self, work, name, selected, standard_library):
        verilog = os.path.join(work, f"{name}.v")
        aiger = os.path.join(work, f"{name}.aig")
        aiger_map = os.path.join(work, f"{name}.map")
        self.write(verilog, selected)
        run(["yosys", "-q", "-p",
             f"read_liberty -ignore_miss_func {standard_library}; read_verilog {verilog}; hierarchy -top miter; "
             f"flatten; opt_clean; aigmap; write_aiger -map {aiger_map} {aiger}"],
            os.path.join(work, f"{name}_yosys.log"))
        order = {}
        with open(aiger_map) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "output":
                    order[int(fields[1])] = int(fields[3][1:])
        if sorted(order.values()) != sorted(selected) or len(aiger_outputs(aiger)) != len(order):
            raise Failure(f"the outputs of {aiger} do not match its sinks")
        return aiger, order


def aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] not in (b"aig", b"aag"):
            raise Failure(f"{path} is no AIGER file")
        _, inputs, latches, outputs, _ = (int(field) for field in header[1:6])
        if latches:
            raise Failure(f"{path} has latches")
        if header[0] == b"aag":
            for _ in range(inputs):
                handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def prove(pairs, miter, work, standard_library):
    verdicts = [None] * len(pairs)
    miter.outputs = []
    index_of = []
    for index, (release_net, eco_net) in enumerate(pairs):
        if release_net == eco_net:
            verdicts[index] = "equal"
        elif release_net.startswith("1'b") and eco_net.startswith("1'b"):
            verdicts[index] = "different"
        else:
            index_of.append(index)
            miter.outputs.append((release_net, eco_net))
    if not miter.outputs:
        return verdicts
    results = prove_miter(miter, work, standard_library)
    for index, result in zip(index_of, results):
        verdicts[index] = result
    return verdicts


def prove_miter(miter, work, standard_library):
    aiger, order = miter.aiger(work, "miter", range(len(miter.outputs)), standard_library)
    swept = os.path.join(work, "miter_swept.aig")

    # The sweep merges only nodes that it has proved equal, so an output folded to constant 0 is a
    # proved match. Every other output is decided again on its own cone.
    run(["yosys-abc", "-c", f"&r {aiger}; &ps; &fraig -x; &ps; &w {swept}"],
        os.path.join(work, "miter_sweep.log"))
    literals = aiger_outputs(swept)
    verdicts = [None] * len(miter.outputs)
    open_outputs = []
    for index, literal in enumerate(literals):
        if literal == 0:
            verdicts[order[index]] = "equal"
        else:
            open_outputs.append(index)
    if open_outputs:
        commands = [f"&r {swept}", "&put"]
        for index in open_outputs:
            commands += [f"echo OUTPUT {index}", "&get", f"&cone -O {index}", "&cec -m -C 200000"]
        log = os.path.join(work, "miter_cones.log")
        run(["yosys-abc", "-c", "; ".join(commands)], log)
        current = None
        with open(log) as handle:
            for line in handle:
                if line.startswith("OUTPUT "):
                    current = order[int(line.split()[1])]
                elif current is not None and "Networks are equivalent" in line:
                    verdicts[current] = "equal"
                elif current is not None and "NOT EQUIVALENT" in line.upper():
                    verdicts[current] = "different"
                elif current is not None and "UNDECIDED" in line.upper():
                    verdicts[current] = "undecided"
    verdicts = [verdict or "undecided" for verdict in verdicts]

    # A second engine proves every match again at once, on the OR of their outputs.
    equal = [index for index, verdict in enumerate(verdicts) if verdict == "equal"]
    if equal:
        aiger, _ = miter.aiger(work, "miter_equal", equal, standard_library)
        log = os.path.join(work, "miter_equal.log")
        run(["yosys-abc", "-c", f"read {aiger}; orpos; iprove"], log)
        with open(log) as handle:
            if not any(line.startswith("UNSATISFIABLE") for line in handle):
                raise Failure(f"the second proof of {len(equal)} matched sinks did not end UNSATISFIABLE, see {log}")
    return verdicts


# MERGED REGISTERS
# Synthesis may merge a register of release 1.0 into an equal one. Such a pair is taken as one
# register only once the miter proves that both have the same next state over the merged cut
# point and the same reset, so that they hold equal values from reset on.
def merge_candidates(netlist, register, shared):
    own = f"{register}/Q"
    support = netlist.support(netlist.sinks[f"{register}/D"])
    rest = support - {own}
    if not rest or not netlist.support(netlist.sinks[f"{register}/RESET_B"]) - {"constant 1"}:
        return []
    labels = {label: bit for bit, label in netlist.leaf.items() if isinstance(label, str)}
    loads = {label: len(netlist.loads[bit]) for label, bit in labels.items()}
    anchor = min((label for label in rest if label in labels), key=lambda label: loads[label], default=None)
    if anchor is None:
        return []
    sink_keys = defaultdict(list)
    for key, bit in netlist.sinks.items():
        if key.endswith("/D"):
            sink_keys[bit].append(key[:-2])
    reached = set()
    seen = set()
    stack = [labels[anchor]]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        reached.update(sink_keys.get(bit, []))
        for cell, _ in netlist.loads[bit]:
            if cell == "port" or cell not in netlist.cells:
                continue
            master = netlist.cells[cell]["type"]
            if FLOP.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
                continue
            for pin, bits in netlist.cells[cell]["connections"].items():
                if netlist.cells[cell]["port_directions"][pin] == "output":
                    stack.extend(bits)
    candidates = []
    for partner in sorted(reached - {register}):
        if partner not in shared or netlist.clocks[partner] != netlist.clocks[register]:
            continue
        partner_support = netlist.support(netlist.sinks[f"{partner}/D"])
        if partner_support - {f"{partner}/Q"} == rest and (own in support) == (f"{partner}/Q" in partner_support):
            candidates.append(partner)
    return candidates


# RELEASE DATABASE
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Database:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.registers = {}
        self.instances = {}
        for inst in self.block.getInsts():
            name = unescape(inst.getName())
            self.instances[name] = inst
            if FLOP.match(inst.getMaster().getName()):
                register = register_name(name)
                if register in self.registers:
                    raise Failure(f"release database: register {register} has two flops")
                self.registers[register] = inst

    def instance(self, name):
        inst = self.instances.get(name)
        if inst is None:
            raise Failure(f"release database has no instance {name}")
        return inst

    def iterm(self, name, pin):
        iterm = self.instance(name).findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            raise Failure(f"release database: {name}/{pin} is not connected")
        return iterm

    def port(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise Failure(f"release database has no connected port {name}")
        return bterm


def is_signal(net):
    return net.getSigType() not in ("POWER", "GROUND")


def dead_cells(database, sink_pins, removed_registers):
    dead = set()
    dead_pins = set(sink_pins)
    stack = []
    for name, pin in sink_pins:
        net = database.port(pin).getNet() if name is None else database.iterm(name, pin).getNet()
        stack.append(net)
    removed_nets = set()
    while stack:
        net = stack.pop()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        loads = [(unescape(iterm.getInst().getName()), iterm.getMTerm().getName())
                 for iterm in net.getITerms() if iterm.isInputSignal()]
        loads += [(None, bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1 or not all(load in dead_pins for load in loads):
            continue
        inst = drivers[0].getInst()
        name = unescape(inst.getName())
        master = inst.getMaster().getName()
        if name in dead:
            continue
        if FLOP.match(master):
            if register_name(name) not in removed_registers:
                continue
        elif CLOCK_GATE.match(master) or MACRO.match(master):
            continue
        dead.add(name)
        removed_nets.add(net.getName())
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and is_signal(iterm.getNet()):
                dead_pins.add((name, iterm.getMTerm().getName()))
                stack.append(iterm.getNet())
    touched = set()
    for name, pin in dead_pins:
        if name is None:
            touched.add(database.port(pin).getNet().getName())
        elif name in dead or (name, pin) in sink_pins:
            net = database.iterm(name, pin).getNet()
            touched.add(net.getName())
    return dead, removed_nets, touched - removed_nets


def shorten(labels, count=3):
    labels = sorted(labels)
    text = ", ".join(label.removesuffix("/Q") for label in labels[:count])
    return text + (f" and {len(labels) - count} more" if len(labels) > count else "")


def main():
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    project_dir = os.path.dirname(flow_dir)
    release_dir = os.path.join(os.path.dirname(project_dir), "flow")
    build_dir = os.path.join(project_dir, "build", "flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-netlist", default=os.environ.get("RELEASE_NETLIST", os.path.join(release_dir, "1_synth.v")))
    parser.add_argument("--release-database", default=os.environ.get("RELEASE_DATABASE", os.path.join(release_dir, "6_final.odb")))
    parser.add_argument("--eco-netlist", default=os.path.join(build_dir, "1_synth.v"))
    parser.add_argument("--output", default=os.path.join(build_dir, "eco1_cones.json"))
    parser.add_argument("--work", default=os.path.join(build_dir, "eco1_cones"))
    args = parser.parse_args()

    for path in (args.release_netlist, args.release_database, args.eco_netlist):
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
    release_builds = {os.path.realpath(os.path.dirname(path)) for path in (args.release_netlist, args.release_database)}
    for path in (args.output, args.work):
        if any(os.path.realpath(path).startswith(build + os.sep) for build in release_builds):
            raise Failure(f"{path} lies in release 1.0's build, which stays as it is")
    if os.path.exists(args.output):
        os.remove(args.output)
    os.makedirs(args.work, exist_ok=True)
    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    standard_library = os.path.join(platform_dir, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    sram_library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                                "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
    libraries = [standard_library, sram_library]

    # NETLISTS
    release = Netlist("release", args.release_netlist, args.work, libraries)
    eco = Netlist("eco", args.eco_netlist, args.work, libraries)
    print(f"release netlist {args.release_netlist}: {len(release.cells)} cells, {len(release.registers)} registers")
    print(f"eco netlist {args.eco_netlist}: {len(eco.cells)} cells, {len(eco.registers)} registers")

    for what in ("gates", "macros"):
        if set(getattr(release, what)) != set(getattr(eco, what)):
            raise Failure(f"the {what} differ: {sorted(set(getattr(release, what)) ^ set(getattr(eco, what)))}")
    if {key: value[0] for key, value in release.ports.items()} != {key: value[0] for key, value in eco.ports.items()}:
        raise Failure("the ports differ")

    shared = set(release.registers) & set(eco.registers)
    added = sorted(set(eco.registers) - shared)
    release_only = sorted(set(release.registers) - shared)
    for key in sorted(set(release.clocks) | set(eco.clocks)):
        if key in release.clocks and key in eco.clocks and release.clocks[key] != eco.clocks[key]:
            raise Failure(f"the clock of {key} moved from {release.clocks[key]} to {eco.clocks[key]}")

    # REGISTER CORRESPONDENCE
    trials = [(register, partner) for register in release_only for partner in merge_candidates(release, register, shared)]
    merges = {}
    if trials:
        miter = Miter()
        pairs = []
        for index, (register, partner) in enumerate(trials):
            keys = [f"{register}/D", f"{partner}/D", f"{register}/RESET_B", f"{partner}/RESET_B"]
            nets = miter.side(release, f"m{index}_", [release.sinks[key] for key in keys], {f"{register}/Q": f"{partner}/Q"})
            pairs += [(nets[0], nets[1]), (nets[2], nets[3])]
        merge_work = os.path.join(args.work, "merges")
        os.makedirs(merge_work, exist_ok=True)
        verdicts = prove(pairs, miter, merge_work, standard_library)
        for index, (register, partner) in enumerate(trials):
            if register not in merges and verdicts[2 * index] == verdicts[2 * index + 1] == "equal":
                merges[register] = partner
    removed = [register for register in release_only if register not in merges]
    rename = {f"{register}/Q": f"{partner}/Q" for register, partner in merges.items()}

    def owner(key):
        return key.rsplit("/", 1)[0] if "/" in key and not key.startswith("port ") else None

    compared = []
    for key in sorted(set(release.sinks) | set(eco.sinks)):
        if key in release.sinks and key in eco.sinks:
            compared.append(key)
        elif owner(key) in release_only or owner(key) in added:
            continue
        else:
            raise Failure(f"sink {key} is in one netlist only")

    # EQUIVALENCE
    miter = Miter()
    release_nets = miter.side(release, "r", [release.sinks[key] for key in compared], rename)
    eco_nets = miter.side(eco, "e", [eco.sinks[key] for key in compared])
    pairs = list(zip(release_nets, eco_nets))
    verdicts = prove(pairs, miter, args.work, standard_library)
    print(f"miter: {miter.cells} cells, {len(miter.inputs)} cut points, {len(miter.outputs)} of {len(pairs)} sinks "
          f"not equal by construction")
    verdict = dict(zip(compared, verdicts))
    problems = []

    # CHANGES
    changed_sinks = [key for key in compared if verdict[key] != "equal"]
    undecided = [key for key in changed_sinks if verdict[key] == "undecided"]
    problems += [f"{key} is undecided" for key in undecided]
    for key in changed_sinks:
        if key.endswith("/RESET_B") or key.endswith("/SCE"):
            problems.append(f"{key} changed, which the ECO stage does not handle")
    for register, partner in merges.items():
        if verdict[f"{partner}/D"] != "equal":
            problems.append(f"{register} was merged into {partner}, whose next state changed")

    rows = []
    for register in added:
        rows.append((register, "added", "new register"))
    for key in changed_sinks:
        release_support = {rename.get(label, label) for label in release.support(release.sinks[key])}
        eco_support = eco.support(eco.sinks[key])
        reasons = []
        if eco_support - release_support:
            reasons.append(f"reads {shorten(eco_support - release_support)}")
        if release_support - eco_support:
            reasons.append(f"no longer reads {shorten(release_support - eco_support)}")
        if not reasons:
            reasons.append("function of the same inputs differs")
        if verdict[key] == "undecided":
            reasons.insert(0, "undecided, counted as changed")
        rows.append((key, "changed", "; ".join(reasons)))
    for register, partner in merges.items():
        rows.append((register, "merged", f"into {partner} in the ECO netlist, proved equal, kept"))
    for register in removed:
        rows.append((register, "removed", "not in the ECO netlist"))

    width = max([len(row[0]) for row in rows] + [8])
    print(f"\n{'sink':<{width}}  {'status':<8}  why")
    for name, status, why in rows:
        print(f"{name:<{width}}  {status:<8}  {why}")
    print()

    # RELEASE DATABASE
    database = Database(args.release_database)
    for name in list(release.registers.values()) + list(release.gates) + list(release.macros):
        if name not in database.instances:
            problems.append(f"{name} of release 1.0's netlist is not in its final database")
    if len(database.registers) != len(release.registers):
        problems.append(f"the final database has {len(database.registers)} flops, the netlist {len(release.registers)}")
    if problems:
        raise Failure("\n".join(problems))
    print(f"release database {args.release_database}: {len(database.registers)} flops, {len(release.gates)} clock gates "
          f"and {len(release.macros)} macros, each under its synthesized name")

    # CONES
    nets = {}
    cone_net = {}
    cells = []
    dropped_buffers = set()

    release_leaves = {label: bit for bit, label in release.leaf.items() if isinstance(label, str)}
    renamed = []

    def new_net(eco_bit, entry):
        name = f"eco1_n{len(nets)}"
        nets[name] = entry
        cone_net[eco_bit] = name
        return name

    def existing(instance, pin):
        iterm = database.iterm(instance, pin)
        return {"kind": "existing", "instance": iterm.getInst().getName(), "pin": pin, "net": iterm.getNet().getName()}

    def map_leaf(label):
        if isinstance(label, int):
            return {"kind": "constant", "value": label}
        if label.startswith("port "):
            port = label[5:]
            database.port(port)
            return {"kind": "port", "port": port}
        instance, pin = label.rsplit("/", 1)
        if instance in added:
            return {"kind": "new", "register": instance, "pin": pin}
        if instance in database.registers:
            entry = existing(unescape(database.registers[instance].getName()), pin)
        elif instance in eco.macros:
            entry = existing(instance, pin)
        else:
            raise Failure(f"cut point {label} has no counterpart in release 1.0's final database")
        synthesized = release.names.get(release_leaves.get(label))
        if unescape(entry["net"]) != synthesized:
            renamed.append(f"{label} ({synthesized} is {entry['net']})")
        return entry

    def trace(bit):
        start = bit
        bit = eco.through_buffers(bit)
        if bit != start:
            dropped_buffers.update(collect_buffers(start, bit))
        if not isinstance(bit, int):
            if bit not in ("0", "1"):
                raise Failure(f"a cone reads the constant {bit}")
            bit = f"constant {bit}"
            if bit not in cone_net:
                new_net(bit, {"kind": "constant", "value": int(bit[-1])})
            return cone_net[bit]
        if bit in cone_net:
            return cone_net[bit]
        if bit in eco.leaf:
            entry = map_leaf(eco.leaf[bit])
            entry["eco_net"] = eco.names.get(bit, str(bit))
            return new_net(bit, entry)
        if bit not in eco.driver:
            raise Failure(f"a cone reads the undriven net {eco.names.get(bit, bit)}")
        cell, pin = eco.driver[bit]
        master = eco.cells[cell]["type"] if cell != "port" else "port"
        if cell == "port" or FLOP.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
            raise Failure(f"a cone reads {cell}/{pin}, which is no cut point")
        name = new_net(bit, {"kind": "new", "eco_net": eco.names.get(bit, str(bit))})
        record = {"name": f"eco1_{len(cells)}", "master": master, "eco_cell": cell, "pins": {}}
        cells.append(record)
        nets[name]["driver"] = {"cell": record["name"], "pin": pin}
        record["pins"][pin] = name
        for input_pin, input_bit in eco.inputs(cell):
            record["pins"][input_pin] = trace(input_bit)
        return name

    def collect_buffers(start, end):
        found = []
        while start != end:
            cell, _ = eco.driver[start]
            found.append(cell)
            start = eco.cells[cell]["connections"]["A"][0]
        return found

    # A new register takes its reset from the release net at the reset pin of a register that
    # shares its reset net in the ECO netlist and whose reset was proved unchanged, the nearest
    # by name.
    reset_sources = defaultdict(list)
    for register in shared:
        if verdict[f"{register}/RESET_B"] == "equal":
            reset_sources[eco.through_buffers(eco.sinks[f"{register}/RESET_B"])].append(register)

    def reset_twin(register, bit):
        if not reset_sources[bit]:
            raise Failure(f"no register of release 1.0 shares the reset of {register}")
        return max(sorted(reset_sources[bit]), key=lambda other: len(os.path.commonprefix([other, register])))

    sys.setrecursionlimit(100000)
    registers = []
    sinks = []
    sink_pins = set()
    changed_registers = sorted({owner(key) for key in changed_sinks if key.endswith("/D")})
    for register in changed_registers + added:
        instance = eco.registers[register]
        cell = eco.cells[instance]
        d_net = trace(eco.single(cell, "D"))
        release_instance = None if register in added else database.registers[register].getName()
        clock = eco.clocks[register]
        if clock.startswith("port "):
            clock = {"kind": "clock_port", "port": clock[5:]}
        elif clock.endswith("/GCLK"):
            clock = {"kind": "gated", "gate": database.instance(clock[:-5]).getName()}
        else:
            raise Failure(f"{register} is clocked from {clock}")
        reset_bit = eco.through_buffers(eco.single(cell, "RESET_B"))
        reset_reference = None
        if reset_bit == "1" or eco.leaf.get(reset_bit) == 1:
            reset = None
        else:
            reset_reference = register if register in shared else reset_twin(register, reset_bit)
            reset = existing(unescape(database.registers[reset_reference].getName()), "RESET_B")["net"]
        entry = {"name": register, "instance": instance, "release_instance": release_instance,
                 "status": "added" if register in added else "changed", "master": cell["type"],
                 "clock": clock, "reset": reset, "d_net": d_net}
        if register in added and reset:
            entry["reset_reference"] = database.registers[reset_reference].getName()
        if register in added:
            entry["q_net"] = trace(eco.single(cell, "Q"))
        registers.append(entry)
        sinks.append({"instance": release_instance or instance, "register": register, "pin": "D", "net": d_net})
        if release_instance:
            sink_pins.add((unescape(release_instance), "D"))
    for key in changed_sinks:
        if key.endswith("/D"):
            continue
        if key.startswith("port "):
            port = key[5:]
            sinks.append({"instance": None, "port": port, "pin": None, "net": trace(eco.sinks[key])})
            sink_pins.add((None, port))
        else:
            instance, pin = key.rsplit("/", 1)
            sinks.append({"instance": database.instance(instance).getName(), "pin": pin, "net": trace(eco.sinks[key])})
            sink_pins.add((instance, pin))

    for name in [record["name"] for record in cells] + list(nets):
        if database.block.findInst(name) or database.block.findNet(name):
            raise Failure(f"the name {name} is taken in release 1.0's final database")

    # FIGURES
    dead, removed_nets, touched = dead_cells(database, sink_pins, set(removed))
    leaf_nets = {entry["net"] for entry in nets.values() if entry["kind"] == "existing"}
    reset_nets = {entry["reset"] for entry in registers if entry["status"] == "added" and entry["reset"]}
    new_nets = [name for name, entry in nets.items() if entry["kind"] == "new"]
    dead_masters = Counter(database.instances[name].getMaster().getName() for name in dead)
    figures = {
        "cone_cells": len(cells),
        "registers_added": len(added),
        "registers_changed": len(changed_registers),
        "sinks": len(sinks),
        "cone_buffers_dropped": len(dropped_buffers),
        "cut_points_existing": len(leaf_nets),
        "release_cells_dead": len(dead),
        "release_nets_removed": len(removed_nets),
        "release_nets_changed": len((touched | leaf_nets | reset_nets) - removed_nets),
        "new_nets": len(new_nets),
    }
    print(f"cone cells {len(cells)} ({len(dropped_buffers)} buffers of the ECO netlist left out)")
    print(f"registers: {len(added)} added, {len(changed_registers)} changed, {len(merges)} merged, {len(removed)} removed")
    print(f"sinks {len(sinks)}: " + ", ".join(f"{count} {pin}" for pin, count in sorted(Counter(sink['pin'] or 'port' for sink in sinks).items())))
    print(f"cut points in release 1.0's final database: {len(leaf_nets)} nets, {len(renamed)} of them renamed "
          f"since synthesis and taken at the register's own pin")
    for line in renamed:
        print(f"  {line}")
    print(f"release 1.0 cells made dead: {len(dead)} (" + ", ".join(f"{count} {master}" for master, count in dead_masters.most_common()) + ")")
    print(f"release 1.0 nets removed {len(removed_nets)}, changed {figures['release_nets_changed']}; new nets {len(new_nets)}")

    result = {"release_netlist": os.path.abspath(args.release_netlist), "eco_netlist": os.path.abspath(args.eco_netlist),
              "release_database": os.path.abspath(args.release_database),
              "registers": registers, "sinks": sinks, "cells": cells, "nets": nets, "figures": figures,
              "merged": [{"name": register, "into": partner} for register, partner in merges.items()],
              "removed": removed, "dead": sorted(dead)}
    with open(args.output, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"eco1_cones: {failure}", flush=True)
        os._exit(1)
