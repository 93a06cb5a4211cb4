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

![Routed layout of run r3](runs/r3_routed.png)

The design is **not signed off**. Run r3 took the frozen RTL through every
stage to GDS and the hand-off views and ran the whole sign-off: 26 checks
pass, among them LVS, DRC, antennas, equivalence, crossings, gatesim, the bench
and hold at every corner. Three misses remain, all in `signoff/pending`: setup
at the slow corner by 0.623 ns on 24 endpoints, slew on six SRAM data pins, and
the eight `scan_out` ports, which lack a port buffer.
The IR check of that run failed on feed points left from the previous outline;
rerun on the regenerated points it passed.

## Targets and results

Each figure names the run that gave it. The run records are in `runs/`; run
r3 is commit a82a4a4, the RTL frozen at b587254.

| target | limit | measured | run |
|---|---|---|---|
| update latency, trigger to `coef_commit` | 38,000 cycles | 36,441 cycles | r3 (sign-off bench) |
| full updates bit-exact against the model | all | 8 vector files, 31 updates, all bit-exact, on RTL and on the synthesized and final netlists | r3 (bench, gatesim 24 of 24) |
| accumulate loop setup slack, slow corner | >= 0 ns, no exception | +0.381 ns, extracted | r3 (own check) |
| accumulate loop hold slack, fast corner | >= 0 ns | +0.120 ns, extracted | r3 (own check) |
| core clock, slow corner with OCV | 7.407 ns | WNS -0.623 ns, TNS -4.105 ns, 24 endpoints (**miss**) | r3 (sign-off slack) |
| hold, every corner and mode | >= 0 ns | worst +0.075 ns | r3 (sign-off slack) |
| fabric clock and scan shift | 20 ns, 50 ns | met | r3 (sign-off slack) |
| slew, capacitance, fanout | Liberty's | 6 SRAM data pins over in slew, worst 0.878 against 0.595 ns (**miss**) | r3 (sign-off electrical) |
| a buffer at each port | every port | 8 `scan_out` ports driven by a gate (**miss**) | r3 (sign-off electrical) |
| starting utilization | 52% | 52.19% | r3 (floorplan) |
| outline | 4:1 strip, fixed at RTL freeze | 3386.88 x 846.72 um, unchanged since the freeze | r3 (floorplan check) |
| static IR drop | 3% per rail | 0.11% and 0.10% | r3 database, `--only ir` rerun |
| DRC, LVS, antennas | clean | clean | r3 (sign-off) |
| line and branch coverage | 90% | 98.6% and 97.6% | r3 (sign-off coverage) |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | r3 (sign-off mutants) |
| standard cells (estimate) | about 32,000 planned | 65,299 logic cells at synthesis, 83,352 placed with buffers and clock tree | r3 |
| power, workload | | 72.6 mW | r3 (sign-off power) |

The planned cell count was an estimate; the arithmetic (the solver's multiplier
and divider, the twelve multipliers of the conditioning unit) takes more than
it assumed. The size stays within the specification's bar of 96,000 cells.

## RTL freeze

The RTL was frozen at commit b587254 with `LANES` = 2. Synthesis gave 65,299
cells without its buffers (7,838 flops) and 1,052,056 um2 of standard cells with
the scan flops. With the eight SRAMs that fills 52.19% of a core of 218 rows,
so the outline is fixed at a die of 3386.88 x 846.72 um (0,0 to 3386.88,846.72)
and a core from (10.08, 11.34) to (3376.80, 835.38), a 4:1 strip. The
floorplan check fails on any other outline. The specification (doc/plan.rst,
section RTL freeze) derives it.

## Open items and weaknesses

* Setup at the slow corner misses by 0.623 ns, worst in the sequencer's lane
  select decode, which crosses the strip from the sequencer to the lanes on weak
  drivers, then in the solver's gain smoothing (-0.424 ns) and the
  conditioning unit's error rows (-0.152 ns). Global route read the same design
  at -0.014 ns, so the flow's last repair sees too little of these wires.
* Six SRAM data pins are over their slew limit. One write-data register
  drives the same pin of the four banks of a capture; the ECO stage's repair
  did not mend them.
* Each `scan_out` is driven straight by the AND with `scan_mode` that holds it
  low outside scan, with no port buffer after it.
* The detailed router, run again over a routed database, cut the wires of
  the clock_trunk rule in run r4's ECO round. Eight nets came out open with
  no routing violation counted. The ECO stage now takes out the wires of every
  net whose rule widens a routing layer before each detailed route, and drops
  a round whose extraction leaves any net open. The detailed route stage's
  antenna rounds also run the router over its own wires and have no such check
  of their own. An open net from them makes the ECO stage fail on its final
  extraction.
* The ECO stage repairs no setup, since on run r1 a round cost 0.35 ns on the
  worst path for a cause not found. It ran in r3 for slew and raised TNS from
  -1.794 to -4.106 ns at the same WNS.
* Two mutants of run r3 survive the bench and change no port: the sequencer's
  abort constant in the pass request, and the divider's step clock-gate enable
  held open (power only). Each has a proof on its unit in `formal/`, and the
  step from the unit to the ports is read from the RTL, as the notes there say.
  The third, `carry_zero[321]` of the multiplier's final adder, is the carry
  out of bits 3:2 and not an unused carry. The division vectors now catch it
  with an update whose n0 is 0.
* The bench's runs can take longer than the 40 s the sign-off asks for on a
  loaded machine. With the carry-save rows and 3:2 steps at fixed indices they
  took 42 s in all, against 94 s for the earlier form, back to back under a
  load average of 8 with other jobs sharing the cores. The carry-save
  arithmetic of the lanes, the conditioning unit and the basis unit is now
  under a tenth of the workload run (perf). The accumulator file and its
  adders take about 38% and the solver about 30%. The accumulator file's
  select mask loop runs 68 times per entry, above Verilator's default unroll
  limit of 64, so it stays a run-time loop with a division per bit. About a
  fifth of the time is Verilator's scheduler, which checks the triggers of
  about 100 gated clocks at every evaluation.
* `signoff/tansy_dpd.power.toml` is generated from the routed database of the
  frozen outline and must be written again if the supply pins move.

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
  (`scripts/check_floorplan.py`).

Each was seen to fail on a bad input. The SDC sets no limit on clock-path slew,
so there is no own clock-slew script; sign-off's clocks check reads the slew at
the registers' clock pins. A check that fails must stand in `signoff/pending`,
or `make signoff` fails.

`make ci` is what `.ci/run` calls: the tests, the flow through detailed
placement with its design checks, the floorplan check, the accumulate-loop
report and `signoff run --early` on the placed database.

`build` may be a link to a folder outside the checkout; the Makefile creates
whatever it needs below it.

## Tools

The project needs these installed tools, and copies none of them:

* `signoff`, the project's sign-off. Only its SIGNOFF PASS counts as signed off.
* OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, and OpenROAD for the
  later stages.
* Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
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
| `doc/` | specification, interface notes, design review |
| `runs/` | the run table and the records of runs that decided something |
