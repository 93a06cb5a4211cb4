r4: closure changes, one `make signoff` from a clean checkout
==============================================================

Commit db1b2c8, cloned afresh with an empty build folder, then ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record``: every stage from synthesis with 8
threads, the views, the feed points, the own checks and the whole sign-off run
with ``-j 4``. The flow took 79 minutes to the views.

The run carries every change made for closure since r3:

* the lane configuration decoded into plan registers and copied to the lane
  registers a cycle later (r3's worst path, -0.623 ns);
* a one-hot solver read select registered in two copies (r3's f and g
  endpoints, -0.424 ns);
* the estimate's wire RC fitted on r3's routed and extracted wires, per
  corner, and a wire length limit of 300 um in the placement and global-route
  repairs;
* a clock trunk of buf_16 on a double-width rule, clock gates moved to their
  registers;
* an ECO stage that repairs setup, hold and electrical misses on extracted
  parasitics in rounds, and drops a round that makes any figure worse;
* a port buffer after each ``scan_out`` gate;
* feed points written from the final database before the sign-off run;
* the carry-save helpers in one package.

The capture's per-bank write data registers were taken out again before the
run: with them the frozen outline's starting utilization came out at 53.30%
(past the floorplan check's 53%), and run g1 had shown the wire length limit
alone clearing r3's SRAM data-pin slew misses.

Figures by stage
----------------

Slow-corner setup, fast-corner hold and the accumulate loop as the flow reads
them: the fitted estimate up to global route, the flow's extraction scaled per
corner after it::

    stage                          WNS (ns)  TNS (ns)   hold (ns)  loop (ns)  cell area (um2)
    global placement (ideal)       -0.140    -1.624     -0.158     +0.298     1,105,441
    detailed placement (ideal)     +0.097     0.000     -0.158     +0.289     1,165,222
    clock tree, before repair      -0.296    -4.854     -0.257     -0.043     1,235,260
    clock tree                     +0.066     0.000     +0.042     +0.179     1,238,012
    global route, before repair    -0.296    -38.769    +0.034     -0.196     1,238,012
    global route                   -0.096    -0.800     +0.143     -0.034     1,285,227
    detailed route                 -0.084    -0.673     +0.131     +0.120     1,285,237
    ECO round 1 (kept)             +0.040     0.000     +0.124     +0.122     1,285,261

Synthesis gave a starting utilization of 52.46%. Global route had no
overflow and no antenna net after its repair; detailed routing ended with 0
violations. The ECO stage ran one round (one buffer inserted, 4 nets routed
again, 721 s) and kept it.

Placement by unit
-----------------

.. image:: r4_place_detail_units.png

The placement keeps r3's arrangement: the packet bridge and command unit at
the west end, the solver in the west third, the accumulator file at the
centre between the capture muxes, and the conditioning unit, the lanes and the
basis unit east of it. The lanes and the basis unit do not sit where the
floorplan puts them (at the centre, next to the file). The guides tried on
r3's placement (record r3) made routed timing worse, so none is used, and in
this run no failing path comes from the distance: the worst setup endpoints
are inside the accumulator file.

Correlation of global route with the routed layout
--------------------------------------------------

``scripts/report_endpoint_slack.tcl`` on ``5_global_route.odb`` (the fitted
estimate) and on ``6_final.odb`` with its SPEF, compared by
``scripts/correlate_slack.py`` over the routed layout's worst 200 endpoints::

    worst slack, estimate (ns)       -0.096
    worst slack, routed (ns)         +0.040
    mean gap (ns)                    +0.137
    mean absolute gap (ns)           0.195
    largest absolute gap (ns)        0.344
    endpoints over 0.10 ns           172

The gap is now mostly the other way round from r3: global route reads the
design slower than the routed layout. Of the 172 endpoints over 0.1 ns, 117
are in the accumulator file, 49 in the solver, 5 in the conditioning unit
and 1 in a lane, and 144 of them read slower at global route. In the file (for example ``u_accum.gen_entry[14].value_im[17]``,
-0.003 ns estimated and +0.300 ns routed), whose paths have 15 to 20 short
stages; run g1 measured nets under 5 fF about 26% heavier in the estimate than
extracted, and that adds up along these paths. 28 endpoints, all in the
solver, read faster at global route (``u_solver.solver_error[0]``, +0.471 against +0.203
ns). The aim of a gap well under 0.1 ns is not met. The ECO round changed too
little to account for the gap (4 nets).

Clock tree
----------

From ``build/flow/reports/4_cts_clock_tree.txt`` (after the tree, estimated
wires) and ``flow/report_clock_pessimism.tcl`` on the final layout::

    figure                                   r3            r4
    insertion, slow, mean / max (ns)         4.307 / 4.478 3.083 / 3.224
    insertion, fast, mean (ns)               1.747         1.167
    tap arrival, slow (ns)                   2.69 to 2.76  1.33 to 1.35
    skew under a tap, slow (ns)              0.17 to 0.35  0.16 to 0.33
    clock buffers / of them balance          2,772 / 276   2,835 / 427
    clock-path OCV, 20 worst paths (ns)      0.15 to 0.29  0.18 to 0.22 (mean 0.21)

The SRAM clock pins lie within 0.04 ns of their bank registers' mean. The
insertion aim of 3 ns is missed by 0.08 ns: the trunk now takes 1.33 ns to
the taps, and the gated groups below them, balanced to the slowest (the
divider's step gate with 231 registers), take the rest. Balancing needs more
buffers than in r3, not fewer.

Own checks
----------

::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.122 ns (slow), hold +0.133 ns (fast)
    PASS floorplan            starting utilization 52.46%, placed 60.60%
    FAIL timing_model         3 figures outside 2% or 10 ps
    4 passed, 1 failed

The timing-model check misses on three ``pkt_out_data`` clock-to-output
figures at the fast corner with a 1 pF load, by 0.022 ns (0.9424 against
0.9646 ns flat). Every setup and hold figure agrees to 0.1 ps.

Sign-off
--------

The whole run took 82 minutes after the own checks, and wrote
``runs/signoff.csv``::

    FAIL  rebuilt      2 of 10 items passed
    FAIL  electrical   19 of 20 items passed
    FAIL  parasitics   0 of 3 items passed
    FAIL  lvs          9 of 10 items passed
    FAIL  routing      4 of 7 items passed
    FAIL  drc          3 of 5 items passed
    SIGNOFF FAIL tansy_dpd (not signed off): 24 passed; failed: routing, drc,
    lvs, parasitics, electrical, rebuilt; not applicable: frozen, levels,
    faults, record

Timing passes in both modes at every corner: setup +0.040 ns at the slow
corner (func), hold +0.124 ns at the fast corner, clock-pin slew 81 ps, port
skew 0.195 ns. No setup path fails, so there is no list of failing paths;
the worst setup endpoints are the accumulator file's ``value_im[33]`` bits
from ``u_accum.gen_entry[13].mux_select[5]``, the worst hold endpoint
``u_condition.corrected_re_high[16]``. Electrical failed only on the pending
row for the ``scan_out`` port buffers, which now have one each. The other
passes: lock, design, size, structure, placement, antenna, crossings (8 of
8), equiv, slack, corners, grid, constrained, clocks, exceptions, sdc,
coverage (95.8% of lines, 97.0% of branches), power (74.7 mW), macros, bench
(16 of 16, 36,441 cycles), ir (0.114%), gatesim (24 of 24), rtl, mutants
(29 of 30, 19 of 20) and goals (die area 2,867,739 um2).

The failures of routing, drc, lvs and parasitics have one cause. Eight nets
of the clk trunk (``clk``, ``clock_trunk_2_out``, ``clock_trunk_3_out`` and
five ``clock_branch`` nets) are open, each in two pieces, and the cut ends
break the minimum-area rule on Metal3 and Metal5 (8 errors). The nets were
whole after detailed routing: the flow's own SPEF of ``6_route`` has one
resistor chain for each. The ECO round's ``detailed_route`` runs over a
routed database and reworked these wires, which carry the trunk's
double-width rule, and left a Metal3 run of ``clock_branch_1_852_1_out``
from 943.2 to 1259.5 um out; it counts no violation for this. The flow's
timing and the sign-off slack above were therefore taken with these eight
nets only partly extracted. The rebuilt check compared r3's committed views
with r4's and failed as expected.

What follows
------------

* The ECO round now takes out the wires of every net with a widening rule
  before each of its detailed routes, so the router lays them again from
  their guides, and checks its own extraction for open nets; a round with one
  is dropped, and the stage fails if the final database has one. The check
  fails on r4's ``6_final`` (8 open) and passes on its ``6_route``. Run on a
  copy of r4's ``6_route`` the fixed stage kept its round with 0 open nets,
  setup +0.081 ns, hold +0.131 ns and no slew or capacitance miss. It has not
  been through sign-off.
* The views committed under ``views/`` are r4's. The RTL changed after this
  run only where each change is proved equal to its earlier form (the
  carry-save reduction as modules, the accumulator file's select mask, both
  for simulation speed), and the flow places the port buffers and port
  registers at their pins, so the next run rebuilds different views.
* The correlation aim (well under 0.1 ns) and the clock insertion aim
  (under 3 ns) are not met, and the timing models miss on three
  ``pkt_out_data`` figures.
