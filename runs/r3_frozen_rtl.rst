r3: the frozen RTL to GDS, with the whole sign-off run
=======================================================

Commit a82a4a4, the RTL frozen at b587254 in the outline of 3386.88 x 846.72
um, every stage from synthesis by ``make -C flow final views`` with 8 threads
(51 minutes to the views), then the own checks and ``signoff run
signoff/tansy_dpd.toml -j 4 --record``. This is the release database of the
repository at this state.

Synthesis: 65,299 cells without the synthesis buffers, 7,838 flops, 1,052,056
um2 with scan flops, 52.19% of the core. Scan: seven ``clk`` chains of 1,083
or 1,084 flops and one ``fab_clk`` chain of 254.

Slow-corner setup, fast-corner hold and the accumulate loop as the flow reads
them (estimated parasitics up to global route, extracted and scaled per corner
after it)::

    stage                          WNS (ns)  TNS (ns)   hold (ns)  loop (ns)  cell area (um2)
    global placement (ideal)       -0.224    -2.219     -0.200     +0.442     1,097,282
    detailed placement (ideal)     +0.099     0.000     -0.179     +0.345     1,109,858
    clock tree, before repair      -1.254    -6.223     -0.220     -0.017     1,179,525
    clock tree                     -0.131    -0.131     +0.044     +0.369     1,182,809
    global route, before repair    -0.568    -43.635    -0.085     -0.149     1,182,809
    global route                   -0.014    -0.014     +0.131     +0.203     1,213,017
    detailed route                 -0.623    -1.794     +0.074     +0.384     1,213,093
    ECO (slew only)                -0.623    -4.106     +0.075     +0.381     1,213,159

Global route had no overflow, detailed routing ended with 0 violations and one
antenna round (11 nets). The ECO stage found 5 slew or capacitance misses, so
it ran: 9 buffers, 18 nets routed again, no routing violation.

Clock tree, slow corner: register arrivals 4.084 to 4.478 ns (mean 4.307),
SRAM clock pins within 0.03 ns of their bank registers' mean, worst clock-pin
slew 0.126 ns; fast corner 1.658 to 1.827 ns.

Own checks on the routed layout (``scripts/run_own_checks.sh``)::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.381 ns (slow), hold +0.120 ns (fast)
    PASS floorplan
    4 passed, 0 failed

Sign-off, 75 minutes::

    FAIL  electrical   14 of 19 items passed
    FAIL  slack        35 of 36 items passed
    ERROR ir           0 of 2 items passed
    SIGNOFF FAIL tansy_dpd (not signed off): 26 passed; failed: ir, slack, electrical

Every other check passed: lock, design, size, structure, antenna, placement,
grid, crossings (8 of 8), parasitics, corners, equiv, lvs, macros,
constrained, clocks, exceptions, sdc, routing, coverage (98.6% of lines,
97.6% of branches), power (72.6 mW), bench 16 of 16 (36,441 cycles), gatesim
24 of 24, drc, rtl, mutants (28 of 30, 19 of 20) and goals. The run wrote
``runs/signoff.csv``.

The ir check stopped on its feed points: ``signoff/tansy_dpd.power.toml`` was
still the one written for the r1 outline, 91 um wider, so its east points lay
on no wire. Written again from this database (264 points on VDD, 225 on VSS)
and run alone, ``--only ir`` passed with a drop of 0.11% on VDD and 0.10% on
VSS.

Timing by mode and corner::

    mode   corner  setup WNS   setup TNS   hold WNS
    func   slow    -0.623      -4.105      +0.282
    func   typ     +2.591       0.000      +0.147
    func   fast    +3.135       0.000      +0.075
    shift  slow    +5.331       0.000      +0.307
    shift  typ     +6.005       0.000      +0.155
    shift  fast    +6.377       0.000      +0.075

Worst failing endpoint of each register group at the slow corner::

    u_sequencer.lane_a_select[4]      -0.623
    u_solver.f_re[3]                  -0.424
    u_solver.g_re[3]                  -0.377
    u_sequencer.lane_b_select[0]      -0.222
    u_condition.corrected_save_im[12] -0.152
    u_sequencer.lane_enable[1]        -0.127

The worst path starts at ``u_sequencer.count[6]`` in the west of the strip
and ends at ``lane_a_select[4]``, clocked from the sixth tap, far to the east,
through two ``nand2_1`` on long wires (0.74 and 1.06 ns). Hold now passes at
every corner, where r1 missed by 0.045 ns, after the repair at global route
with 0.15 ns to spare.

Electrical also failed its port-buffer item: the eight ``scan_out`` ports
are driven straight by the AND with ``scan_mode`` that scan stitching put in
place of their port buffers.

Slew: six SRAM data pins over the macro's 0.595 ns at the slow corner, worst
``u_capture.gen_bank[2].u_composite.u_macro/A_DIN[20]`` at 0.878 ns. One
write-data register drives the same pin of all four banks of a capture. The
ECO's repair did not mend them, and its own report lists the same six pins.

==========================  ==========  ==========
                            r1          r3
==========================  ==========  ==========
setup WNS, func slow (ns)   -0.507      -0.623
setup TNS, func slow (ns)   -7.374      -4.105
failing endpoints           44          24
hold WNS (ns)               -0.045      +0.075
slew misses                 1           6
accumulate loop (ns)        +0.077      +0.381
cell area (um2)             1,290,947   1,213,159
update cycles               36,319      36,441
==========================  ==========  ==========

Next: register the lane select decode beside the lanes, or give its long nets
strong drivers; shorten the gain smoothing in the solver; and give each
capture's write data a register per bank, or a buffer tree the flow keeps, so
that no SRAM pin sits at the end of 1,800 um of wire. Each is an RTL or flow
change after the freeze, with this run as its reason.
