r5: the ECO round without opens, one `make signoff` from a clean checkout
========================================================================

Commit 67605b7, cloned afresh with an empty build folder, then ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record``. The flow took 77 minutes to the views.

The run carries the changes made after r4:

* the ECO round takes out the wires of every net whose rule widens a routing
  layer before each of its detailed routes, checks its own extraction for
  open nets (``flow/open_nets.tcl``) and drops a round that leaves one;
* port buffers and port registers are held at their pins through global
  placement;
* the carry-save reduction as modules and the accumulator file's select mask
  as straight-line slices, both proved equal to their earlier forms (a
  simulation-speed change).

Figures by stage
----------------

Slow-corner setup, fast-corner hold and the accumulate loop as the flow reads
them: the fitted estimate up to global route, the flow's extraction scaled per
corner after it::

    stage                          WNS (ns)  TNS (ns)   hold (ns)  loop (ns)  cell area (um2)
    global placement (ideal)       +0.307     0.000     -0.133     +0.729     1,105,198
    detailed placement (ideal)     +0.254     0.000     -0.162     +0.773     1,162,887
    clock tree, before repair      -0.352    -0.352     -0.226     +0.589     1,231,442
    clock tree                     -0.022    -0.022     +0.050     +0.561     1,234,061
    global route, before repair    -0.458   -13.483     +0.035     +0.159     1,234,061
    global route                   -0.036    -0.036     +0.145     +0.140     1,278,883
    detailed route                 -0.154    -0.234     +0.130     +0.205     1,278,916
    ECO round 1 (kept)             +0.006     0.000     +0.130     +0.198     1,278,932

Placement with the port cells held at their pins starts 0.157 ns better than
r4's (+0.254 against +0.097 ns at detailed placement), and global route ends
at -0.036 against -0.096 ns. Global route had no overflow and no antenna net
after its repair, and detailed routing ended with 0 violations. The ECO stage
kept one round (4 cells changed, 3 of them resized, 9 nets and the 13
wide-rule nets routed again, 650 s). Its own extraction found no open net and
no slew or capacitance miss, and the stage stops at the first round that
leaves no miss.

Placement by unit
-----------------

.. image:: r5_place_detail_units.png

The arrangement is r4's: packet bridge and command unit at the west end, the
solver in the west third, the accumulator file at the centre between the
capture muxes, and the conditioning unit, the lanes and the basis unit east
of it. The port registers now sit at their pins (``top`` in the unit table of
``3_place_detail_units.txt``: y from 17.0 to 825.9 um for the 10% and 90%
marks, against 149.3 to 697.4 um in r4), and so does the coefficient port's
output stage (y 90% mark 825.9 um). The lanes and the basis unit are still not
at the centre. No failing path comes from that distance.

Correlation of global route with the routed layout
--------------------------------------------------

``scripts/report_endpoint_slack.tcl`` on ``5_global_route.odb`` (the fitted
estimate) and on ``6_final.odb`` with its SPEF, compared by
``scripts/correlate_slack.py`` over the routed layout's worst 200 endpoints::

    figure                              r4        r5
    worst slack, estimate (ns)          -0.096    -0.036
    worst slack, routed (ns)            +0.040    +0.006
    mean gap (ns)                       +0.137    +0.029
    mean absolute gap (ns)              0.195     0.110
    largest absolute gap (ns)           0.344     0.583
    endpoints over 0.10 ns              172       94

The mean gap is now small, but the spread is not. Of the 94 endpoints over
0.1 ns, 34 are in the accumulator file and all read faster after routing, as
in r4 (the estimate makes its many short nets too heavy). 50 are in the
solver, 29 of them slower after routing. The largest are the divider's
``numerator_held[7..11]`` (+0.837 ns estimated, +0.254 routed for bit 10):
their clock comes from the divider's step gate, whose gated net the
placement repair had buffered for length (``max_length26652``), and the
estimate and the extraction disagree on that buffered clock branch. The aim
of a gap well under 0.1 ns is not met.

Clock tree
----------

From ``build/flow/reports/4_cts_clock_tree.txt`` (after the tree, estimated
wires) and ``flow/report_clock_pessimism.tcl`` on the final layout::

    figure                                   r4             r5
    insertion, slow, mean / max (ns)         3.083 / 3.224  2.942 / 3.080
    insertion, fast, mean (ns)               1.167          1.114
    tap arrival, slow (ns)                   1.33 to 1.35   1.34 to 1.36
    skew under a tap, slow (ns)              0.16 to 0.33   0.14 to 0.34
    clock buffers / of them balance          2,835 / 427    2,766 / 329
    clock-pin slew, slow worst (ns)          0.132          0.132
    clock-path OCV, 20 worst paths (ns)      0.18 to 0.22   0.01 to 0.21 (mean 0.14)

The mean insertion at the slow corner is now under the 3 ns aim, and 98
fewer buffers balance the gated groups. The SRAM clock pins lie within 0.05
ns of their bank registers' mean, and the port registers of each interface
within 0.03 ns of each other.

Own checks
----------

::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.198 ns (slow), hold +0.134 ns (fast)
    PASS floorplan            starting utilization 52.60%, placed 60.37%
    PASS timing_model         0 of 580 figures outside 2% or 10 ps at each corner

Sign-off
--------

The whole run took 84 minutes after the own checks, with ``-j 4``::

    FAIL  lvs          10 of 11 items passed
            fail pending/opens: nothing fails under the pending row tansy_dpd:lvs:opens: remove the row
    FAIL  parasitics   3 of 4 items passed
            fail pending/*: nothing fails under the pending row tansy_dpd:parasitics:*: remove the row
    FAIL  routing      6 of 8 items passed
            fail pending/opens: nothing fails under the pending row tansy_dpd:routing:opens: remove the row
            fail pending/rules/*: nothing fails under the pending row tansy_dpd:routing:rules/*: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/*: nothing fails under the pending row tansy_dpd:drc:rule/*: remove the row
    SIGNOFF FAIL tansy_dpd (not signed off): 25 passed; failed: routing, drc,
    lvs, parasitics; open: rebuilt; not applicable: frozen, levels, faults, record

Every check of the layout passes: the four failures are the pending rows of
r4's open trunk nets, under which nothing fails any more, and rebuilt is
open because the committed views were r4's. No net is open, DRC and the
router count 0 violations, and LVS matches.

Timing passes in both modes at every corner. Setup is +0.006 ns at the slow
corner (``u_coef_port.coef_write`` to ``coef_data[3]``), hold +0.130 ns at
the fast corner, clock-pin slew 79 ps, port skew 0.116 ns. The other figures:

* coverage 98.6% of lines and 97.6% of branches, mutants 29 of 30 and 19 of
  20, bench 16 of 16 runs at 36,441 cycles with 31.7 s of simulation in all
  (under the load of the sign-off run), gatesim 24 of 24;
* power 73.8 mW at the workload, 21.7 mW of it in the clock network;
* static IR drop 0.211% on ``VSS`` and 0.097% on ``VDD``, against 3%;
* 87,815 placed cells, 1,278,932 um2 of cell area, 60.37% of the core with
  the macros;
* equivalence, crossings (8 of 8), electrical, clocks, sdc, constrained,
  exceptions, grid, antenna, macros and goals pass.

The views were written again from r5's database with the timing-model
generator that adds load points where flat timing bends, and committed under
``views/`` with the pending rows taken out. The release run is made from that
commit.
