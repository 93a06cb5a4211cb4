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

![Placement of run p4](runs/p4_placement.png)

The design is **not signed off**. The RTL passes its bench bit-exact against
the model. The layout has been taken to detailed placement, where the slow
corner misses by 0.136 ns on 7 endpoints with ideal clocks. The clock tree,
routing, GDS, the hand-off views and a full sign-off run are not done yet.

## Targets and results

Each figure names the run that gave it and the commit it ran on. The run
records are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| update latency, trigger to `coef_commit` | 38,000 cycles | 36,319 cycles | p4 (signoff bench), 27bd4bd |
| full updates bit-exact against the model | all | 7 vector files, 27 updates, all bit-exact | p4 (signoff bench), 27bd4bd |
| accumulate loop setup slack, slow corner | >= 0 ns, no exception | +0.117 ns at placement, ideal clocks | p4, 27bd4bd |
| accumulate loop hold slack, fast corner | >= 0 ns | not run yet | |
| core clock, slow corner with OCV | 7.407 ns | WNS -0.136 ns, TNS -0.487 ns at placement, ideal clocks | p4, 27bd4bd |
| fabric clock | 20 ns | no violation at placement | p4, 27bd4bd |
| starting utilization | 52% | 51.78% | p4, 27bd4bd |
| outline | 4:1 strip, fixed at RTL freeze | 3477.60 x 869.40 um (RTL not frozen yet) | p4, 27bd4bd |
| static IR drop | 3% per rail | not run yet | |
| line and branch coverage | 90% | 98.2% and 97.1% | p4 (signoff coverage), 27bd4bd |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | p4 (signoff mutants), 27bd4bd |
| standard cells (estimate) | about 32,000 planned | 69,111 logic cells at synthesis | p4, 27bd4bd |

The planned cell count was an estimate; the arithmetic (the solver's multiplier
and divider, the twelve multipliers of the conditioning unit) takes more than
it assumed. The size stays within the specification's bar of 96,000 cells.

Two mutants survive the bench and are listed as weaknesses: an abort
condition in the sequencer's pass request whose effect no port shows, and the
divider's power-saving clock-gate enable held open, which changes nothing at
the ports. The bench has no update whose divisions saturate.

## Building and testing

The tests are run by

    make test

which runs the model's unit and vector tests (pytest) and `signoff run
signoff/tansy_dpd.toml --only lock,design,bench,coverage,mutants`. The flow
runs by stage, each stage saving a database under `build/flow` and redone only
when the content of its inputs changes:

    make synth          # ORFS synthesis, slow and fast corners
    make floorplan      # outline, macros, pins, scan replacement, power grid
    make place          # global and detailed placement with repair
    make check-floorplan accumulate-loop early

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
| `tb/` | the self-checking bench `tansy_dpd_tb` |
| `model/` | the bit-exact Python model |
| `tests/` | model tests, and `tests/cases/` with the bench vectors and their generator's README |
| `scripts/` | the vector generator and the floorplan check |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration and the OpenROAD stages |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface notes, design review |
| `runs/` | the run table and the records of runs that decided something |
