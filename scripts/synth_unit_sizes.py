import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TOP = "tansy_dpd"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]
CLOCK_PERIOD_PS = 7407

# Buffers and delay cells are left out of the counts, as in the flat synthesis figure, because the
# floorplan removes the synthesis buffers.
UNCOUNTED = ("sg13g2_buf_", "sg13g2_dlygate")
REGISTERS = ("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dlh", "sg13g2_dll")

parser = argparse.ArgumentParser()
parser.add_argument("--out", type=Path, default=PROJECT / "build" / "unit_sizes")
parser.add_argument("--lanes", type=int, default=None, help="LANES of the top, the RTL's default if not given")
parser.add_argument("--reuse", action="store_true", help="count the netlist of an earlier run in --out")
args = parser.parse_args()

for variable in ("FLOW_HOME", "PDK_ROOT"):
    if variable not in os.environ:
        sys.exit(f"synth_unit_sizes: {variable} is not set")
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
scripts = Path(os.environ["FLOW_HOME"]) / "scripts"
sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
libraries = [platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib", sram_dir / "lib" / f"{SRAM}_slow_1p08V_125C.lib"]
sources = sorted((PROJECT / "rtl").glob("*.sv"))
args.out.mkdir(parents=True, exist_ok=True)

# SYNTHESIS SCRIPT
# The flow's synthesis steps, with the same liberty, dont_use list, adder map, ABC script, driver,
# load and period, but without -flatten, so that every module is mapped alone.
liberty_args = " ".join(f"-liberty {library}" for library in libraries)
dont_use_args = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
parameter_args = f"-G LANES={args.lanes}" if args.lanes else ""
constraints = args.out / "abc.constr"
constraints.write_text("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")
netlist_file = args.out / "netlist.json"
script = args.out / "synth.tcl"
script.write_text(f"""yosys -import
read_liberty -overwrite -setattr liberty_cell -lib {' '.join(str(library) for library in libraries)}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {TOP} {parameter_args} --blackboxed-module {SRAM} {' '.join(str(source) for source in sources)}
setattr -unset init
hierarchy -check -top {TOP}
synth -top {TOP} -extra-map {platform.parent / 'common' / 'lcu_kogge_stone.v'}
chformal -remove
delete {{t:$print}}
opt -purge
techmap -map {platform / 'cells_latch.v'}
dfflibmap -liberty {libraries[0]} {dont_use_args}
opt
setundef -zero
abc -script {scripts / 'abc_area.script'} {liberty_args} {dont_use_args} -constr {constraints} -D {CLOCK_PERIOD_PS}
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o {args.out / 'stat.txt'} stat {liberty_args}
write_json {netlist_file}
""")
log = args.out / "yosys.log"
if not args.reuse:
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-c", str(script)])
    if result.returncode != 0:
        sys.exit(f"synth_unit_sizes: yosys failed, see {log}")
if not netlist_file.exists():
    sys.exit(f"synth_unit_sizes: no netlist {netlist_file}")

# AREAS
cell_area = {}
name = None
for line in libraries[0].read_text().splitlines():
    line = line.strip()
    if line.startswith("cell (") or line.startswith("cell("):
        name = line.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
    elif line.startswith("area") and name and name not in cell_area:
        cell_area[name] = float(line.split(":", 1)[1].strip().rstrip(";"))

# CELLS PER MODULE
netlist = json.loads(netlist_file.read_text())["modules"]
totals = {}


def total(module):
    if module in totals:
        return totals[module]
    cells = flops = buffers = 0
    area = 0.0
    for cell in netlist[module]["cells"].values():
        kind = cell["type"]
        if kind in netlist and not netlist[kind].get("attributes", {}).get("blackbox"):
            sub = total(kind)
            cells, flops, buffers, area = cells + sub[0], flops + sub[1], buffers + sub[2], area + sub[3]
        elif kind == SRAM:
            continue
        elif kind not in cell_area:
            sys.exit(f"synth_unit_sizes: cell {kind} in {module} is neither a module nor a library cell")
        elif kind.startswith(UNCOUNTED):
            buffers += 1
        else:
            cells += 1
            area += cell_area[kind]
            flops += kind.startswith(REGISTERS)
    totals[module] = (cells, flops, buffers, area)
    return totals[module]


top_module = next(name for name, module in netlist.items() if module.get("attributes", {}).get("top"))
rows = []
top_cells = top_flops = top_buffers = 0
top_area = 0.0
for instance, cell in sorted(netlist[top_module]["cells"].items()):
    kind = cell["type"]
    if kind in netlist and not netlist[kind].get("attributes", {}).get("blackbox"):
        rows.append((instance, kind, *total(kind)))
    elif kind == SRAM:
        continue
    elif kind.startswith(UNCOUNTED):
        top_buffers += 1
    else:
        top_cells += 1
        top_area += cell_area[kind]
        top_flops += kind.startswith(REGISTERS)
rows.append(("(top)", top_module, top_cells, top_flops, top_buffers, top_area))

# LARGE PARTS OF EACH UNIT
# Module instances one level down with at least this many cells are listed under their unit.
PART_LIMIT = 300
parts = []
for instance, kind, *figures in rows:
    if kind not in netlist or kind == top_module:
        continue
    for child, cell in sorted(netlist[kind]["cells"].items()):
        if cell["type"] in netlist and total(cell["type"])[0] >= PART_LIMIT:
            parts.append((f"{instance}.{child}", cell["type"], *total(cell["type"])))

report = args.out / "unit_sizes.txt"
with open(report, "w") as file:
    file.write(f"# generated by scripts/synth_unit_sizes.py, {len(sources)} RTL files, slow-corner liberty, "
               f"buffers and delay cells not counted\n")
    file.write(f"{'instance':<28} {'module':<36} {'cells':>7} {'flops':>6} {'buffers':>7} {'area um2':>10}\n")
    for instance, kind, cells, flops, buffers, area in rows:
        file.write(f"{instance:<28} {kind[:36]:<36} {cells:>7} {flops:>6} {buffers:>7} {area:>10.0f}\n")
    cells, flops, buffers, area = total(top_module)
    file.write(f"{'total':<28} {top_module[:36]:<36} {cells:>7} {flops:>6} {buffers:>7} {area:>10.0f}\n")
    file.write(f"# parts of {PART_LIMIT} cells or more, already counted in their unit\n")
    for instance, kind, cells, flops, buffers, area in parts:
        file.write(f"{instance:<44} {cells:>7} {flops:>6} {buffers:>7} {area:>10.0f}\n")
print(report.read_text(), end="")
