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

![Routed layout of release 1.3 (run r12)](runs/r12_routed.png)

Release 1.3 is signed off. It is rebuilt and checked by one

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

from a clean checkout. The release notes are in `doc/release.rst`.

* **Release 1.3** (commit 54ad477, run r13; later commits change only this
  README, `doc/` and `runs/`) has release 1.2's RTL and flow, with the SRAM
  banks of each row placed 1.92 um apart so that no two SRAMs abut. Run r13
  (`runs/r13_release.rst`) was one `make signoff NUM_CORES=8
  SIGNOFF_FLAGS=--release` from a clean checkout: every stage from synthesis
  to GDS and the views, the five own checks and the whole sign-off with the
  release bars. It ended in `SIGNOFF PASS tansy_dpd: 31 passed; not
  applicable: frozen, levels, faults`, with `signoff/pending` empty and every
  figure equal to the record of run r12 in `runs/signoff.csv`.
* **Release 1.2** (commit cd5cd1e, run r11), **release 1.1** (commit 9d735a5,
  run r9, release 1.0's layout with ECO 1) and **release 1.0** (commit
  88fb316, run r7) came before. The release notes keep their verdicts,
  checksums and limitations.

ECO 1 stays in the tree, outside make and CI: its stage (`flow/eco1.mk` and
the `flow/eco1_*` scripts), its patches (`eco/`), `scripts/eco_tree.sh`,
`scripts/write_frozen_table.py` and its sign-off level
(`signoff/tansy_dpd_eco1.toml` with its frozen table). They run at commit
9d735a5, where `make signoff` rebuilds release 1.0 and applies them. The
current sources already hold their changes.

## Targets and results

Each figure names the run that gave it. The run records are in `runs/`. Run
r12 is the `--record` run of the current layout, and run r13 the release run;
both build with `NUM_CORES=8` from the same sources. Run r13 built the same
final DEF and every committed view byte for byte again, and its sign-off
figures equal run r12's record. Run r12's drc ran the kit's extra rules as
well, on its own beside the record run.

| target | limit | release 1.3 | run |
|---|---|---|---|
| update latency, trigger to `coef_commit` | 38,000 cycles | 36,441 cycles | r12, r13 (sign-off bench) |
| full updates bit-exact against the model | all | every bench run bit-exact, on RTL and on the synthesized and final netlists | r12, r13 (bench 16 of 16, gatesim 24 of 24) |
| accumulate loop setup slack, slow corner | >= 0 ns, no exception | +0.212 ns entry to entry, +0.018 ns from the entry select, extracted | r12, r13 (own check; sign-off slack) |
| accumulate loop hold slack, fast corner | >= 0 ns | +0.135 ns, extracted | r12, r13 (own check) |
| core clock, slow corner with OCV | 7.407 ns | setup +0.018 ns, TNS 0 | r12, r13 (sign-off slack) |
| hold, every corner and mode | >= 0 ns | worst +0.127 ns (fast) | r12, r13 (sign-off slack) |
| fabric clock and scan shift | 20 ns, 50 ns | met, shift setup +5.024 ns | r12, r13 (sign-off slack) |
| slew, capacitance, fanout | Liberty's | met | r12, r13 (sign-off electrical) |
| a buffer at each port | every port | met | r12, r13 (sign-off electrical) |
| starting utilization | 52% | 52.66% | r12, r13 (floorplan check) |
| outline | 4:1 strip, fixed at RTL freeze | 3386.88 x 846.72 um, unchanged since the freeze | r12, r13 (floorplan check, goals) |
| static IR drop | 3% per rail | 0.0995% on VDD (1.19 mV), 0.210% on VSS (2.52 mV) | r12, r13 (sign-off ir) |
| DRC, LVS, antennas | clean | 0 DRC markers in the kit's decks, none at an SRAM edge (with the kit's extra rules in r12; a release runs without them), LVS matched, 0 antenna nets, 0 router violations | r12, r13 (sign-off) |
| line and branch coverage | 90% | 98.6% and 97.6% | r12, r13 (sign-off coverage) |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r12, r13 (sign-off mutants) |
| standard cells (estimate) | about 32,000 planned | 66,023 logic cells at synthesis, 88,845 placed with buffers and clock tree | r12, r13 |
| power, workload | | 75.8 mW, 23.3 mW of it in the clock network | r12, r13 (sign-off power) |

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
floorplan check fails on any other outline. The specification (section RTL freeze) derives it.

Each change after the freeze names the report or the interface rule that
called for it in its commit message and was proved equal to its earlier form
or, where it changes what the ports show, checked by the bench at cycle level.
They fill the same outline: run r12 started at 52.66%.

## Open items and weaknesses

* Setup at the slow corner is +0.018 ns (runs r12 and r13), on the
  accumulator file's entry select, from the select copy
  `gen_entry[0].mux_select[0]` to bit 32 of entry 12. The flow's ECO rounds
  took the routed layout from -0.096 ns to that figure, and the stage stops
  at the first round that leaves no setup, hold, slew or capacitance miss, so
  it seeks no further margin. The margin is 18 ps.
* The own accumulate-loop check times entry-to-entry paths only (+0.212 ns in
  run r12). The paths from the file's `mux_select` registers to the entries,
  the worst of the design at +0.018 ns, are not in its figure; sign-off's
  slack check times them.
* The coefficient port's `running` flag and `coef_write` have the same next
  state, so synthesis keeps one flop for both, at the north pins. It drives
  the step counter and the enables of the word select at the west end and of
  the port registers. The coefficient write sequence's worst path, from the
  word select at the west end through the word mux to the pins, closes at
  +1.178 ns on the flow's extraction (run r12).
* The clock insertion is 3.22 ns on average at the slow corner after the tree
  (run r12), over the aim of 3 ns, with a maximum of 3.45 ns. The gated
  groups take 507 balancing buffers.
* Global route reads the design within 0.029 ns of the routed layout on
  average over the worst 200 endpoints of run r5 (release 1.0's layout), but
  the mean absolute gap is 0.110 ns and 94 endpoints differ by more than
  0.1 ns. The aim of a gap well under 0.1 ns is not met. This was not
  measured again on run r12, whose global route read -0.065 ns after repair
  and its detailed route -0.096 ns.
* Flat timing of a port buffer steps in clock to output where OpenSTA's
  effective capacitance switches, on 43 of the 72 outputs at the slow corner
  and 58 at the fast one in run r12's models, by up to 0.072 ns. The models
  add load points where flat timing bends, but a load that falls inside the 2
  to 4 fF around a step can still read up to one step off.
* The lanes and the basis unit are placed east of the conditioning unit, not
  at the centre beside the accumulator file as the floorplan plans. Placement
  guides tried on r3 made routed timing worse, and in run r12 no route between
  units is within 0.64 ns of failing.
* Two mutants survive the bench and change no port: a constant of the
  sequencer's `JOB` compare in the decode of `commit_done`, and the
  divider's step clock-gate enable held open (power only). Each has a proof
  on its unit (`python3 formal/run_mutant_proofs.py`, k-induction on smtbmc
  z3); the step from the unit to the ports is read from the RTL, as
  `formal/README.rst` says.
* The bench's runs took 29.9 s of simulation in all in run r13's sign-off
  and 30.3 s in run r12's, with sign-off's other checks beside them, and
  41.1 s in run r10's, which had another flow beside it; sign-off
  notes a bench of over 40 s as one that makes gatesim and mutants slow.
  About half of the time is Verilator's scheduler, which checks the triggers
  of about 100 gated clocks at every evaluation. The margin to the 40 s is
  small.
* The bench is locked and reads its vectors from `build/eco1/tests/cases`, a
  path of the ECO 1 tree; make copies the committed `tests/cases` there.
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

## Building and testing

The tests are run by

    make test

which runs the model's unit and vector tests (pytest) and `signoff run
signoff/tansy_dpd.toml --only lock,design,bench,coverage,mutants`. The bench
reads its vectors from `build/eco1/tests/cases`, so every make target that
runs it copies `tests/cases` there first (`make vectors`). The flow runs by
stage, each stage saving a database under `build/flow` and redone only when
the content of its inputs changes:

    make synth          # ORFS synthesis, slow and fast corners
    make floorplan      # outline, macros, pins, scan replacement, power grid
    make place          # global placement, scan stitching, detailed placement
    make layout         # clock tree, global and detailed routing, ECO, GDS
    make views          # hand-off views in build/flow/views
    make check-floorplan accumulate-loop early

The hand-off views are the GDS (`build/flow/6_final.gds`), the abstract LEF,
Liberty models of modes `func` and `shift` at the slow and the fast corner,
each as a late and an early model and each written in a session with only its
own corner and mode loaded, the final netlist, SPEF for both corners, the SDC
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
  orientation, at least 1.92 um between SRAMs, keep-outs, pin sides, supply
  and routing layers, scan chains (`scripts/check_floorplan.py`),
* the eight timing models against flat timing of the final netlist with its
  SPEF, each in its own mode: setup, hold and clock to output of each port
  group at both corners, within 2% or 10 ps (`scripts/check_timing_model.py
  --early-and-shift`).

Before the sign-off run, `make power-sources` writes the IR check's feed points
from the final database and stops if `signoff/tansy_dpd.power.toml` differs.
Each check was seen to fail on a bad input. The SDC sets no limit on clock-path
slew, so there is no own clock-slew script; sign-off's clocks check reads the
slew at the registers' clock pins. A check that fails must stand in
`signoff/pending`, or `make signoff` fails.

`make -j 2 ci` is what `.ci/run` calls. It runs the tests, and beside them the
flow through detailed placement with its design checks, the floorplan check,
the accumulate-loop report and `signoff run --early` on the placed database.
The two run side by side. A dry run of `.ci/run` on a clean clone of 2f9e4c8
with an empty `HOME` passed in 11 minutes, beside a release run.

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
| `flow/` | ORFS configuration and the OpenROAD stages, including the ECO round; the ECO 1 stage (`eco1*`), which runs at 9d735a5 |
| `signoff/` | the sign-off configuration, the specification's limits, the feed points and the pending list |
| `doc/` | specification, interface notes, integration notes, design review |
| `views/` | the small hand-off views of the last full run (LEF, Liberty, SDC, pin order, scan chains), compared with each rebuild |
| `eco/` | the patches of ECO 1, which run at 9d735a5 |
| `formal/` | proofs of the post-freeze changes and of the surviving mutants |
| `runs/` | the run table and the records of runs that decided something |
