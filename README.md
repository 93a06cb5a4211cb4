# Tansy-DPD

Tansy-DPD is the adaptation engine of a direct-learning memory-polynomial
predistorter for a satellite gateway's uplink linearizer. It captures 1,024
samples of the ideal composite and 1,024 of the amplifier feedback, finds the
lag by complex correlation refined to 1/32 sample, aligns the feedback in time
and gain, builds the Gram matrix and error correlation of a six-term memory
polynomial (orders 1, 3 and 5 over the current and previous sample) in two
multiply-accumulate lanes, solves the damped normal equations by LDL^H, and
writes the six new coefficients to the predistortion actuator in the transmit
path. It is one flat IHP SG13G2 hard macro, top module `tansy_dpd`, clocked at
135 MHz, with eight 256x32 SRAMs.

![Routed layout of release 1.0 (runs r5 to r7 give the same layout)](runs/r5_routed.png)

Two releases are signed off, and both are rebuilt and checked by one

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

from a clean checkout. The release notes are in `doc/release.rst`.

* **Release 1.1** (commit 9d735a5, run r9) is release 1.0's layout with
  ECO 1: bit 6 of `STATUS` (`saturated`), and registers of their own for the
  coefficient port's word select and commit pulse (`doc/interface.rst`,
  section Saturation flag). Run r9 (`runs/r9_release.rst`) was one `make
  signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from a clean checkout of that
  commit. It rebuilt release 1.0 with its final netlist's sha256, applied the
  ECO, passed the five own checks on both layouts, and ended in
  `SIGNOFF PASS tansy_dpd: 31 passed` and `SIGNOFF PASS tansy_dpd_eco1: 32
  passed`, with `signoff/pending` empty and every figure equal to its level's
  record in `runs/signoff.csv`. The ECO added 1,013 cells, removed 494,
  resized 3, moved none and rerouted 2,588 nets (bounds 1,130, 0 and 2,620).
  Its setup slack is +0.012 ns and its hold slack +0.071 ns. Its views are
  under `views/1.1`, and its LEF and pin order files are release 1.0's, byte
  for byte.
* **Release 1.0** (commit 88fb316, run r7) was one `make signoff NUM_CORES=8
  SIGNOFF_FLAGS=--release` from a clean checkout: every stage from synthesis
  to GDS and the views, the own checks and the whole sign-off with the
  release bars. It ended in SIGNOFF PASS with 31 checks passed, the five own
  checks passed, `signoff/pending` empty and every figure equal to the record
  of run r5 (a release may not write the record, so r5, a clean-checkout
  `--record` run of the same flow and layout, wrote it). Its views are under
  `views/`. Run r9 rebuilt it and signed it off again with the same figures.

The committed Liberty models of release 1.0 are those of run v1, written again
from r7's final database with each pin's timing groups in a fixed order.
Commit 88fb316 kept the order that `write_timing_model` gives, which differs
between machines, so that commit does not rebuild its committed models byte
for byte on every machine (`runs/v1_liberty_order.rst`).

ECO 1 is a scripted ECO on release 1.0's final database. Release 1.0's
sources stay as they are. The RTL, model, vector and bench changes are patches
in `eco/`, which `scripts/eco_tree.sh` applies to a copy in `build/eco1`.
`flow/eco1.mk` copies the changed registers' cones into the locked layout and
routes them. It then gives the untouched nets that the router relaid their
release 1.0 wires back, wherever the router's rule check stays clean
(`flow/eco1_restore.tcl`). Its sign-off level is `tansy_dpd_eco1`
(`signoff/tansy_dpd_eco1.toml`). Its record in `runs/signoff.csv` comes from
run e3 (`runs/e3_wire_restoration.rst`), `make eco-views` with the restoration
and then `signoff run signoff/tansy_dpd_eco1.toml --record` at 5c898d0. That
run ended in SIGNOFF PASS with 31 checks passed, the kit's extra DRC decks
included. Run r9 rebuilt e3's final database and views byte for byte.

## Targets and results

Each figure names the run that gave it. The run records are in `runs/`. Run
r7 is the release run of release 1.0 (commit 88fb316), and run r9 the release
run of release 1.1 (commit 9d735a5), in which release 1.0 was rebuilt with
r7's figures; both are `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from
a clean checkout. The RTL of release 1.0 is the one frozen at b587254 with the
post-freeze changes, each of which names its reason in the history; release
1.1's is that RTL with the patches in `eco/`.

| target | limit | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| update latency, trigger to `coef_commit` | 38,000 cycles | 36,441 cycles | 36,441 cycles | r7, r9 (sign-off bench) |
| full updates bit-exact against the model | all | every bench run bit-exact, on RTL and on the synthesized and final netlists | the same | r7, r9 (bench 16 of 16, gatesim 24 of 24) |
| accumulate loop setup slack, slow corner | >= 0 ns, no exception | +0.198 ns, extracted | +0.198 ns | r7, r9 (own check) |
| accumulate loop hold slack, fast corner | >= 0 ns | +0.134 ns, extracted | +0.134 ns | r7, r9 (own check) |
| core clock, slow corner with OCV | 7.407 ns | setup +0.006 ns, TNS 0 | setup +0.012 ns, TNS 0 | r7, r9 (sign-off slack) |
| hold, every corner and mode | >= 0 ns | worst +0.130 ns | worst +0.071 ns | r7, r9 (sign-off slack) |
| fabric clock and scan shift | 20 ns, 50 ns | met | met | r7, r9 (sign-off slack) |
| slew, capacitance, fanout | Liberty's | met | met | r7, r9 (sign-off electrical) |
| a buffer at each port | every port | met | met | r7, r9 (sign-off electrical) |
| starting utilization | 52% | 52.60% | 52.60% (release 1.0's placement) | r7, r9 (floorplan check) |
| outline | 4:1 strip, fixed at RTL freeze | 3386.88 x 846.72 um, unchanged since the freeze | the same | r7, r9 (floorplan check, goals, frozen) |
| static IR drop | 3% per rail | 0.097% on VDD, 0.211% on VSS | 0.097% on VDD, 0.211% on VSS | r7, r9 (sign-off ir) |
| DRC, LVS, antennas | clean | 0 DRC errors, LVS matched, 0 antenna nets, 0 router violations | the same | r7, r9 (sign-off) |
| line and branch coverage | 90% | 98.6% and 97.6% | 98.6% and 97.6% | r7, r9 (sign-off coverage) |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | r7, r9 (sign-off mutants) |
| ECO changes | own bounds, set from the patch's cone before the first ECO run: cells added <= 1,130, moved 0, nets rerouted <= 2,620 | not applicable | 1,013 added, 494 removed, 3 resized, 0 moved, 2,588 nets rerouted | r9 (sign-off frozen, goals) |
| standard cells (estimate) | about 32,000 planned | 66,026 logic cells at synthesis, 87,815 placed with buffers and clock tree | 66,139 and 88,346 | r7, r9 |
| power, workload | | 73.8 mW | 73.9 mW | r7, r9 (sign-off power) |

The planned cell count was an estimate. The specification's section on unit
sizes gives each unit as synthesized on its own beside the first estimate:
the solver (18,824 cells) and the conditioning unit (17,019) were not sized by
it, and each lane takes about 5,400 cells against 4,000.

## RTL freeze

The RTL was frozen at commit b587254 with `LANES` = 2. Synthesis gave 65,299
cells without its buffers (7,838 flops) and 1,052,056 um2 of standard cells with
the scan flops. With the eight SRAMs that fills 52.19% of a core of 218 rows,
so the outline is fixed at a die of 3386.88 x 846.72 um (0,0 to 3386.88,846.72)
and a core from (10.08, 11.34) to (3376.80, 835.38), a 4:1 strip. The
floorplan check fails on any other outline. The specification (doc/plan.rst,
section RTL freeze) derives it.

Each change after the freeze names the report that called for it in its
commit message and was proved equal to its earlier form or, where it moves a
cycle, checked by the bench at cycle level. They fill the same outline: run r7
started at 52.60%.

## Open items and weaknesses

* Release 1.0's setup margin at the slow corner is small: +0.006 ns, on
  `u_coef_port.coef_write` to `coef_data[3]` (run r7). Release 1.1 gives the
  port its own word select register; its margin is +0.012 ns, at the divider
  (below). The ECO stage's round
  took the routed layout from -0.154 ns to that figure, and the stage stops
  at the first round that leaves no setup, hold, slew or capacitance miss, so
  it seeks no further margin.
* Global route reads the design within 0.029 ns of the routed layout on
  average over the worst 200 endpoints of run r5 (r4: 0.137 ns), but the
  mean absolute gap is 0.110 ns and 94 endpoints differ by more than 0.1 ns
  (largest 0.583 ns, the divider's `numerator_held` bits behind a buffered
  gated clock). The aim of a gap well under 0.1 ns is not met.
* The clock insertion is 2.94 ns on average at the slow corner after the tree
  (run r5), under the aim of 3 ns, with a maximum of 3.08 ns. The gated
  groups take 329 balancing buffers, against 427 in r4.
* The timing models hold only the latest clock to output, so a chip that
  times hold on the outputs reads them late, and there is no model for mode
  `shift`. Flat timing of a port buffer steps by up to 0.078 ns in clock
  to output where OpenSTA's effective capacitance switches, between 0.22 and
  1.19 pF on about half of the outputs. The generator adds load points where flat timing
  bends, but a load that falls inside the 2 to 4 fF around a step can still
  read up to one step off.
* The lanes and the basis unit are placed east of the conditioning unit, not
  at the centre beside the accumulator file as the floorplan plans. Placement
  guides tried on r3 made routed timing worse, and no failing path in r5 to
  r7 comes from the distance.
* Two mutants survive the bench and change no port: the sequencer's abort
  constant in the pass request, and the divider's step clock-gate enable held
  open (power only). Each has a proof on its unit (`python3
  formal/run_mutant_proofs.py`, k-induction on smtbmc z3); the step from the
  unit to the ports is read from the RTL, as `formal/README.rst` says. The
  third survivor of r3, `carry_zero[321]` of the multiplier's final adder, is
  the carry out of bits 3:2 and not an unused carry; the division vectors now
  catch it with an update whose n0 is 0.
* The bench's runs took 29.8 s of simulation in all in run r7's sign-off,
  which ran other checks beside it, against 40 s allowed; r4, before the
  simulation-speed changes, measured 88 s. About half of the time is
  Verilator's scheduler, which checks the triggers of about 100 gated clocks
  at every evaluation. Run alone at a load average of 2 to 3 they took
  36.3 s. On a machine with nothing else running (load average 0.04 to 1.3
  when each started), `signoff run --only bench` on the sources of 9d735a5 measured 22.5 s
  and 25.8 s at level `tansy_dpd`, and 32.2 s and 33.0 s at level
  `tansy_dpd_eco1`, whose bench adds the saturation runs and the `STATUS`
  meetings at the commit; run r9's sign-off, with the two levels side by
  side, measured 21.0 s and 29.7 s. The margin of release 1.1's bench to the
  40 s is about 7 s.
* The post-freeze proofs in `formal/` (`formal/run.sh`, `make -C formal`,
  `formal/revision_equivalence.sh`, `formal/simulation_equivalence.sh`) add a
  bounded check of the first 5 cycles from reset to yosys' equivalence
  induction over 4 cycles, so each is a k-induction over the wires that the two
  forms share by name. A select copy of the accumulator file that is wrong only
  after power-up passed the induction alone and fails the bounded check. Both
  parts take every flop as clocked in every cycle, so a revision that moves a
  flop behind a clock gate still passes, and they take flops without a reset
  to start equal in both forms. None of them runs in CI.
* `signoff/tansy_dpd.power.toml` is generated from the routed database of the
  frozen outline; `make signoff` writes it again and stops if the committed
  copy differs.

### ECO 1

* The rerouted nets are 32 under their bound: 2,588 against 2,620 (runs e3
  and r9).
  After the route and the timing round, 1,456 release 1.0 nets had another
  wire, 870 of them with their pins unchanged; 375 took their release wire
  back, and the other 495 keep the router's wire, since their release wire
  would break the rules against the new wiring; after the route, every such
  conflict was with a net of the patch (`runs/e3_wire_restoration.rst`).
* The restoration stage judges each pass with the router's own rule check,
  not with the kit's decks; sign-off's drc on the final GDS is the judge. Its
  DEF was once written without the router's patches, which only sign-off's
  drc showed (run e3, fixed in 5c898d0).
* Setup at the slow corner is +0.012 ns, from `u_solver.accumulator_im[8]` to
  the divider's `quotient_minus[18]` (runs e3 and r9); the saturation detector loads
  the accumulator. Hold is +0.071 ns on the scan input of the new
  `word_select[0]`.
* Five of the six new flops hang on clock leaves 70 to 115 um away, since the
  nearer ungated leaves already drive 8 loads. Four of them join their chain
  0.4 to 2.1 mm from the flop before them, since a new flop goes into a
  shortest chain of its clock and those run far from it (the patch of runs e2
  and e3).
* The own accumulate-loop check times entry-to-entry paths only; the paths
  from the file's `mux_select` registers to the entries, +0.146 ns in e1, are
  not in its figure.

## Building and testing

The tests are run by

    make test

which runs the model's unit and vector tests (pytest) and `signoff run
signoff/tansy_dpd.toml --only lock,design,bench,coverage,mutants`. The flow
runs by stage, each stage saving a database under `build/flow` and redone only
when the content of its inputs changes:

    make synth          # ORFS synthesis, slow and fast corners
    make floorplan      # outline, macros, pins, scan replacement, power grid
    make place          # global placement, scan stitching, detailed placement
    make layout         # clock tree, global and detailed routing, ECO, GDS
    make views          # hand-off views in build/flow/views
    make check-floorplan accumulate-loop early

The hand-off views are the GDS (`build/flow/6_final.gds`), the abstract LEF,
Liberty models for the slow and the fast corner (each written in a session with
only its own corner loaded), the final netlist, SPEF for both corners, the SDC
as sign-off applies it, and the pin order of the north and south edges for the
two neighbours.

`make signoff` rebuilds every stage from synthesis to the views, runs the
project's own checks on the final layout and then the whole `signoff run`. Its
own checks are

* a scan shift simulation through all eight chains on the final netlist
  (Icarus, `scripts/run_scan_shift.py`),
* a four-state simulation of the final netlist in which no control output may
  be unknown after reset (Icarus, `scripts/run_four_state.py`),
* the accumulate loop's setup slack at the slow corner and hold slack at the
  fast corner on the extracted layout (`flow/report_accumulate_loop.tcl`),
* the floorplan check: frozen outline, starting utilization, macro rows and
  orientation, keep-outs, pin sides, supply and routing layers, scan chains
  (`scripts/check_floorplan.py`),
* the timing models against flat timing of the final netlist with its SPEF:
  setup, hold and clock to output of each port group at both corners, within
  2% or 10 ps (`scripts/check_timing_model.py`).

Before the sign-off run, `make power-sources` writes the IR check's feed points
from the final database and stops if `signoff/tansy_dpd.power.toml` differs.
Each check was seen to fail on a bad input. The SDC sets no limit on clock-path slew,
so there is no own clock-slew script; sign-off's clocks check reads the slew at
the registers' clock pins. A check that fails must stand in `signoff/pending`,
or `make signoff` fails.

`make -j 2 ci` is what `.ci/run` calls. For release 1.0 it runs the tests,
the flow through detailed placement with its design checks, the floorplan
check, the accumulate-loop report and `signoff run --early` on the placed
database. Beside them, for ECO 1, it runs the patched model's tests, `signoff
run signoff/tansy_dpd_eco1.toml --only lock,design,bench,coverage,mutants` on
the patched RTL, and `--early` on the ECO's synthesized netlist. The two
halves run side by side; the dry run on a clean clone of fada1bc took 21
minutes on a loaded machine, and nothing was moved out of CI for the ECO.

ECO 1 has its own targets:

    make eco-source     # build/eco1: the sources with the patches of eco/series
    make eco-test       # the patched model's tests
    make eco-function   # lock, design, bench, coverage and mutants of tansy_dpd_eco1
    make eco-synth      # synthesis of the patched RTL with release 1.0's settings
    make eco-layout     # cones, patch, route, timing rounds and GDS on release 1.0's database
    make eco-views      # release 1.1's views in build/eco1/build/flow/views
    make eco-own-checks # the own checks on the ECO's layout

`make signoff` does both levels: it rebuilds release 1.0 and stops unless its
final netlist has the checksum of the release notes, applies the ECO, runs the
own checks on both layouts and then both sign-off runs side by side.

`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars.
A release compares its figures with that record and may not write it, so
the record comes from a run of its own.
The reports behind a run record come from `flow/report_clock_tree.tcl`,
`flow/report_clock_pessimism.tcl`, `scripts/report_endpoint_slack.tcl` with
`scripts/correlate_slack.py`, and `make -C flow unit_image` (cells coloured by
unit).

`build` may be a link to a folder outside the checkout; the Makefile creates
whatever it needs below it.

## Tools

The project needs these installed tools, and copies none of them:

* `signoff`, the project's sign-off. Only its SIGNOFF PASS counts as signed off.
* OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, and OpenROAD for the
  later stages.
* Yosys with `read_slang`, SymbiYosys with z3 (the proofs in `formal/`),
  Verilator, Icarus Verilog and KLayout.
* The IHP SG13G2 PDK at `$PDK_ROOT`, with its SRAM macros.
* Python 3.11 with numpy and pytest (installed by `.ci/run`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tansy_dpd` |
| `tb/` | the self-checking bench `tansy_dpd_tb`, and the scan-shift and four-state benches of the final netlist |
| `model/` | the bit-exact Python model |
| `tests/` | model tests, and `tests/cases/` with the bench vectors and their generator's README |
| `scripts/` | the vector generator, the floorplan check, the gate-level simulations, the power feed points |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration and the OpenROAD stages, including the ECO |
| `signoff/` | the sign-off configuration, the specification's limits, the feed points and the pending list |
| `doc/` | specification, interface notes, integration notes, design review |
| `views/` | the small hand-off views of the last full run (LEF, Liberty, SDC, pin order, scan chains), compared with each rebuild |
| `formal/` | proofs of the post-freeze changes and of the surviving mutants |
| `runs/` | the run table and the records of runs that decided something |
