r13: release 1.3, one ``make signoff --release`` from a clean checkout
======================================================================

Commit 54ad477, cloned afresh with an empty build folder, then ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` (21:59 on 2026-12-26 to 00:05
on 2026-12-27, 2 hours 5 minutes of wall clock, 8.0 GB peak resident memory,
exit 0). A dry run of ``.ci/run`` ran beside it from 22:14 to 22:25.

=======================================  =================  =======
step                                     time               minutes
=======================================  =================  =======
synthesis                                21:59-22:02        3
floorplan, macros, pins, scan, grid      22:02              1
placement and scan stitching             22:02-22:08        6
clock tree and its repair                22:08-22:12        4
global route and repair                  22:12-22:28        16
detailed route                           22:28-22:50        22
two ECO rounds, GDS and pictures         22:50-23:12        22
views (eight timing models)              23:12-23:36        24
power feed points, own checks            23:36-23:44        8
sign-off with the release bars (-j 8)    23:44-00:05        21
=======================================  =================  =======

The times are those of the stage outputs and logs in the build folder.

Same as run r12
---------------

Every stage's slack from the flow's own reports equalled run r12's
(``r12_bank_gap.rst``): detailed placement +0.251 / -0.168 ns, the clock
tree after repair +0.030 / +0.049 ns, global route -0.191 ns before repair
and -0.065 ns after with no overflow, detailed route -0.096 ns, and the ECO
stage's two rounds::

    round 1: setup -0.002 ns, TNS -0.002 ns, hold 0.127 ns, 0 slew and 0 capacitance misses, 570 s
    round 2: setup 0.018 ns, TNS 0.000 ns, hold 0.127 ns, 0 slew and 0 capacitance misses, 537 s

The final DEF is byte for byte run r12's, and the GDS equal to r12's by
KLayout's LayoutDiff (the files differ in the library's date). Each of the 16
committed files under ``views/`` compared equal, byte for byte, to the one
that this run built (by ``cmp``, and by sign-off's rebuilt check). Every
figure in sign-off's report equals run r12's, apart from the bench's
simulation time (29.9 s against 30.3 s) and the drc count, which r12's record
run left to a drc run of its own. Among them are setup +0.017933 ns, hold
+0.126905 ns (fast), power 75.805 mW, 88,845 placed cells, 1,296,634 um2 of
cells and 4,407,062 um of wire.

Own checks
----------

::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.212 ns (slow), hold +0.135 ns (fast)
    PASS floorplan            closest SRAMs 1.92 um apart, 8 scan chains traced, 7914 flops
    PASS timing_model         0 figures outside 2% or 10 ps in each of the eight models
    5 passed, 0 failed

Sign-off
--------

From the sign-off log, with the notes of the checks that leave something out::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      16 of 16 items passed, 1 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  slack        36 of 36 items passed, 161 s
    PASS  lvs          10 of 10 items passed, 655 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  power        4 of 4 items passed, 663 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  drc          3 of 3 items passed, 783 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 932 s
    PASS  gatesim      24 of 24 items passed, 1012 s
    PASS  mutants      2 of 2 items passed, 1153 s
    PASS  rtl          6 of 6 items passed, 1244 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

The other 19 checks passed as well; ``doc/release.rst`` lists every line.

SRAM edges in the drc reports
-----------------------------

The same count as in ``r12_bank_gap.rst``, on this run's three reports
(front, back and wells; the extra rules were not run), found 0 markers in
each, so 0 at an SRAM edge. Run r11's reports of the same decks held 404
``M1.b`` and 8 ``NW.b1``, all at the abutting SRAM edges.
