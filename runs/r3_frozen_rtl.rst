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

Placement against the floorplan
-------------------------------

The picture below colours every cell of the detailed placement by its
top-level unit (``make -C flow unit_image STAGE=3_place_detail``). Flops and
named cells carry their unit in their names. Every other cell takes the unit
of the nearest named cell over its fan-in and fan-out, the majority at equal
distance, first without the nets of more than 32 loads and then with them.
All 77,848 cells were assigned.

.. image:: r3_place_detail_units.png

============================  ==============  ===========  ==========
unit                          cells placed    x, 10-90%    x mean
============================  ==============  ===========  ==========
packet bridge                 2,438           27-145       87
command                       2,408           167-680      386
solver                        20,104          241-1,039    642
sequencer                     1,558           550-2,458    1,239
accumulator file              10,589          1,247-1,916  1,576
capture, mux and write        702             1,463-2,164  1,853
lane 0                        5,395           2,458-2,891  2,616
lane 1                        5,427           2,378-2,841  2,586
conditioning                  18,840          2,108-3,285  2,702
basis                         8,174           2,713-3,298  3,008
============================  ==============  ===========  ==========

The die centre is at x = 1,693 um. The placement follows the floorplan in
part.

* The packet bridge and the command unit sit at the west end, and the bank
  registers along the pin edges of their SRAMs.
* The accumulator file and the capture muxes sit at the centre.
* The solver fills the west third of the strip, with 26% of the placed
  cells.
* The lanes sit 900 um east of the centre, between the conditioning unit
  and the basis unit, and not beside the accumulator file. The basis unit,
  planned west of the lanes, sits at the east end with the conditioning unit.
* The sequencer is spread over 1,900 um. Its state and pass count sit at
  about x = 1,000 to 1,250, its lane selects at x = 2,450 to 2,590 beside the
  lanes.

The worst paths of the sign-off run cross these distances. Positions are cell
origins in um, and the length is the Manhattan distance from cell to cell
along the path, in the final database.

================================================  ===========  ===========  ===========  ==========
path                                              start        end          length (um)  slack (ns)
================================================  ===========  ===========  ===========  ==========
``count[6]`` to ``lane_a_select[4]``              (1160, 242)  (2568, 276)  1,692        -0.623
``solver_read_index[2]`` to ``f_re[3]``           (702, 129)   (599, 329)   2,927        -0.424
``count[6]`` to ``lane_b_select[0]``              (1160, 242)  (2449, 261)  1,594        -0.222
``gain_held_re[5]`` to ``corrected_save_im[12]``  (1460, 431)  (2218, 662)  1,155        -0.152
``count[6]`` to ``lane_enable[1]``                (1160, 242)  (1658, 257)  1,492        -0.127
================================================  ===========  ===========  ===========  ==========

The lane select path runs its decode at x = 1,090 to 1,110 and again at x =
2,000 to 2,070, with nets spanning 358, 518 and 491 um between, which take
0.74, 0.45 and 1.06 ns. The solver's path goes from the solver to the
accumulator file's read mux at x = 1,460 to 1,910 and back, over nets
spanning 727, 467, 602 and 678 um. The conditioning path starts at a gain
register that was placed at the accumulator file, 650 um west of the rest of
its unit.

We tried placement guides against these paths from a copy of this run's
floorplan database. A guide held a set of registers (FIRM) in a box through
global placement, as the bank registers are held, and released them before
detailed placement. The sequencer's state, pass and lane select registers
(52) were held between the accumulator file and the lanes (x = 1,960 to
2,080), and the solver's read index and operand registers ``f`` and ``g``
(131) at the west edge of the accumulator file (x = 1,060 to 1,240). The
same scripts without a guide gave this run's timing figures again. Slack is at the
slow corner, with ideal clocks and estimated parasitics at placement, and
HPWL is the sum of the net boxes over the cell origins.

======================================  =========  =========  =========  =========
detailed placement                      none       sequencer  solver     both
======================================  =========  =========  =========  =========
setup WNS (ns)                          +0.099     -0.405     +0.144     +0.134
accumulate loop (ns)                    +0.345     +0.640     +0.673     +0.283
HPWL (um)                               3,933,103  3,934,013  3,903,996  3,979,599
``count`` to ``lane_a_select`` (um)     1,693      454        2,219      978
``solver_read_index`` to ``f_re`` (um)  2,365      2,156      1,783      1,960
======================================  =========  =========  =========  =========

With both guides the design went on through the clock tree and detailed
routing. It closed worse than without them, at -1.183 ns WNS and -21.142 ns
TNS over 81 endpoints against -0.623 ns, -1.794 ns and 14 endpoints, with the
accumulate loop at +0.087 ns and hold at -0.008 ns. The lane A select improved to -0.079 ns, but
the held state registers now lay apart from their own next-state logic, and
``state`` to ``accumulate`` failed by 1.183 ns. The sequencer guide alone
left a lane's final add at -0.405 ns at placement. We kept no guide, and the
global placement script is unchanged.
