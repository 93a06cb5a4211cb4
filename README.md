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

![Routed layout of release 1.4 (run r15)](runs/r15_routed.png)

Release 1.4 is signed off. It is rebuilt and checked by one

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

from a clean checkout. The release notes are in `doc/release.rst`.

* **Release 1.4** (commit 07ffc8f, run r16; later commits change only this
  README, `doc/`, `runs/` and the opening comment of `flow/sram_diodes.tcl`)
  has release 1.3's RTL, floorplan and clock tree, with an antenna diode on
  every SRAM input that logic drives and beside every gate that an SRAM output
  drives, and a new own check: the kit's antenna deck made strict, on the
  whole GDS with the SRAMs' own metal. That check found 50 markers on release
  1.3's layout (run r14) and none on this one. Run r16
  (`runs/r16_release.rst`) was one `make signoff NUM_CORES=8
  SIGNOFF_FLAGS=--release` from a clean checkout: every stage from synthesis
  to GDS and the views, then the six own checks beside the whole sign-off with
  the release bars. It ended in `SIGNOFF PASS tansy_dpd: 31 passed; not
  applicable: frozen, levels, faults`, with the own checks 6 of 6,
  `signoff/pending` empty and every figure equal to the record of run r15 in
  `runs/signoff.csv`.
* **Release 1.3** (commit 54ad477, run r13) has release 1.4's RTL with no
  SRAM pin diodes. Its GDS holds five SRAM input nets over the kit's
  cumulative antenna ratio of 200 (up to 246.2, run r14), which sign-off's
  antenna check does not see.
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
r15 is the `--record` run of the current layout, and run r16 the release run.
Both build with `NUM_CORES=8` from the same sources. Run r16 built the same
final DEF and every committed view byte for byte again, and its sign-off
figures equal run r15's record. Run r15's drc ran the kit's extra rules as
well, on its own beside the record run.

| target | limit | release 1.4 | run |
|---|---|---|---|
| update latency, trigger to `coef_commit` | 38,000 cycles | 36,441 cycles | r15, r16 (sign-off bench) |
| full updates bit-exact against the model | all | every bench run bit-exact, on RTL and on the synthesized and final netlists | r15, r16 (bench 16 of 16, gatesim 24 of 24) |
| accumulate loop setup slack, slow corner | >= 0 ns, no exception | +0.220 ns entry to entry, +0.103 ns from the entry select, extracted | r15, r16 (own check), r15 (flow's extraction) |
| accumulate loop hold slack, fast corner | >= 0 ns | +0.137 ns, extracted | r15, r16 (own check) |
| core clock, slow corner with OCV | 7.407 ns | setup +0.025 ns, TNS 0 | r15, r16 (sign-off slack) |
| hold, every corner and mode | >= 0 ns | worst +0.128 ns (fast) | r15, r16 (sign-off slack) |
| fabric clock and scan shift | 20 ns, 50 ns | met, shift setup +5.024 ns | r15, r16 (sign-off slack) |
| slew, capacitance, fanout | Liberty's | met | r15, r16 (sign-off electrical) |
| a buffer at each port | every port | met | r15, r16 (sign-off electrical) |
| starting utilization | 52% | 52.66% | r15, r16 (floorplan check) |
| outline | 4:1 strip, fixed at RTL freeze | 3386.88 x 846.72 um, unchanged since the freeze | r15, r16 (floorplan check, goals) |
| static IR drop | 3% per rail | 0.100% on VDD (1.20 mV), 0.210% on VSS (2.52 mV) | r15, r16 (sign-off ir) |
| DRC, LVS, antennas | clean | 0 DRC markers in the kit's decks (with the kit's extra rules in r15, which a release leaves out), LVS matched, 0 antenna nets, 0 router violations | r15, r16 (sign-off) |
| antennas with the SRAMs' own metal | cumulative ratio 200 | 0 markers of the strict antenna deck on the whole GDS (50 on release 1.3's layout, up to 246.2) | r15, r16 (own check), r14 |
| line and branch coverage | 90% | 98.6% and 97.6% | r15, r16 (sign-off coverage) |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r15, r16 (sign-off mutants) |
| standard cells (estimate) | about 32,000 planned | 66,023 logic cells at synthesis, 89,421 placed with buffers, clock tree and 579 SRAM pin diodes | r15, r16 |
| power, workload | | 75.9 mW, 23.3 mW of it in the clock network | r15, r16 (sign-off power) |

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
They fill the same outline: run r15 started at 52.66%.

## Open items and weaknesses

* Setup at the slow corner is +0.025 ns (run r15's sign-off), in the
  solver, from `u_solver.control_5[8]` to bit 6 of next-set word 3. The
  flow's ECO round took the routed layout from -0.025 ns to that figure, and
  the stage stops at the first round that leaves no setup, hold, slew or
  capacitance miss, so it seeks no further margin. The margin is 25 ps. The
  worst path of release 1.3, the accumulator file's entry select, closes at
  +0.103 ns on the flow's extraction of run r15.
* The own accumulate-loop check times entry-to-entry paths only (+0.220 ns in
  run r15). The paths from the file's `mux_select` registers to the entries
  (+0.103 ns) are not in its figure; sign-off's slack check times them.
* Sign-off's antenna check runs `check_antennas`, which sees of an SRAM only
  what its LEF states and leaves out the SRAM's own wire behind each pin. It
  passed release 1.3, whose GDS holds five SRAM input nets over the kit's
  cumulative ratio of 200 (up to 246.2, run r14) once that wire counts. The own strict
  antenna check stands in for it, and the flow puts a diode on each driven
  SRAM input and each gate on an SRAM output. The input diodes stand 10 to
  75 um from their pins, beyond the 20 um keep-out (run r15), and the router
  decides on which metal each one joins its net, so only the strict check on
  the whole GDS shows that the nets pass. The tied SRAM pins get no diode.
* The strict antenna check fails on any marker over the ratio of 200. It
  reads the whole GDS and took about 17 minutes on 4 threads (run r15), so
  it runs in `make signoff` and not in CI.
* The coefficient port's `running` flag and `coef_write` have the same next
  state, so synthesis keeps one flop for both, at the north pins. It drives
  the step counter and the enables of the word select at the west end and of
  the port registers. The coefficient write sequence's worst path runs from
  `coef_write` through the port registers' enable, west to the word mux at
  x = 336 um and back to the pins, 3,794 um along its pins, and closes at
  +1.151 ns on the flow's extraction (run r15).
* The clock insertion is 3.22 ns on average at the slow corner after the tree
  (runs r12 and r15, which build the same tree), over the aim of 3 ns, with a
  maximum of 3.45 ns. The gated groups take 507 balancing buffers.
* Global route reads the design within 0.029 ns of the routed layout on
  average over the worst 200 endpoints of run r5 (release 1.0's layout), but
  the mean absolute gap is 0.110 ns and 94 endpoints differ by more than
  0.1 ns. The aim of a gap well under 0.1 ns is not met. This was not
  measured again on runs r12 and r15, whose global routes read -0.065 ns
  after repair and whose detailed routes read -0.096 ns and -0.025 ns.
* Flat timing of a port buffer steps in clock to output where OpenSTA's
  effective capacitance switches, on 43 of the 72 outputs at the slow corner
  and 59 at the fast one in run r15's models, by up to 0.072 ns. The models
  add load points where flat timing bends, but a load that falls inside the 2
  to 4 fF around a step can still read up to one step off.
* The lanes and the basis unit are placed east of the conditioning unit, not
  at the centre beside the accumulator file as the floorplan plans. Placement
  guides tried on r3 made routed timing worse, and in run r15 no route between
  units is within 0.62 ns of failing.
* Two mutants survive the bench and change no port: a constant of the
  sequencer's `JOB` compare in the decode of `commit_done`, and the
  divider's step clock-gate enable held open (power only). Each has a proof
  on its unit (`python3 formal/run_mutant_proofs.py`, k-induction on smtbmc
  z3); the step from the unit to the ports is read from the RTL, as
  `formal/README.rst` says.
* The bench's runs took 27.0 s of simulation in all in run r15's sign-off,
  29.9 s in run r13's and 30.3 s in run r12's, with sign-off's other checks
  beside them, 34.2 s in run r16's, with the own checks beside it too, and
  41.1 s in run r10's, which had another flow beside it.
  Sign-off notes a bench of over 40 s as one that makes gatesim and mutants
  slow.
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

`make signoff` rebuilds every stage from synthesis to the views, then runs the
project's own checks on the final layout beside the whole `signoff run`. The
own checks run side by side, each to its own log in `build/own_checks`. They
are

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
  --early-and-shift`),
* the kit's antenna deck made strict, on the whole GDS with the SRAMs' own
  metal and gates (`scripts/check_antenna.py`). It writes a copy of the kit's
  `antenna.drc` at run time in which a driver or diode protects a layer only
  once that layer or one below it joins it to the net, and fails on any
  marker. Sign-off's antenna check does not see these nets, so this check
  stands in for it there.

Before the sign-off run, `make power-sources` writes the IR check's feed points
from the final database and stops if `signoff/tansy_dpd.power.toml` differs.
Each check was seen to fail on a bad input, the antenna check on release 1.3's
GDS (run r14, 50 markers). The SDC sets no limit on clock-path
slew, so there is no own clock-slew script; sign-off's clocks check reads the
slew at the registers' clock pins. A check that fails must stand in
`signoff/pending`, or `make signoff` fails.

`make -j 2 ci` is what `.ci/run` calls. It runs the tests, and beside them the
flow through detailed placement with its design checks, the floorplan check,
the accumulate-loop report and `signoff run --early` on the placed database.
The two run side by side. A dry run of `.ci/run` on a clean clone of 6ec6660
with an empty `HOME` passed in 12 minutes, beside release run r16's views.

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
| `scripts/` | the vector generator, the floorplan check, the strict antenna check, the gate-level simulations, the power feed points |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration and the OpenROAD stages, including the ECO round; the ECO 1 stage (`eco1*`), which runs at 9d735a5 |
| `signoff/` | the sign-off configuration, the specification's limits, the feed points and the pending list |
| `doc/` | specification, interface notes, integration notes, design review |
| `views/` | the small hand-off views of the last full run (LEF, Liberty, SDC, pin order, scan chains), compared with each rebuild |
| `eco/` | the patches of ECO 1, which run at 9d735a5 |
| `formal/` | proofs of the post-freeze changes and of the surviving mutants |
| `runs/` | the run table and the records of runs that decided something |
