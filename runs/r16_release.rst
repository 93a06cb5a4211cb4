r16: release 1.4, one ``make signoff --release`` from a clean checkout
======================================================================

Commit 07ffc8f, cloned afresh with an empty build folder, then ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` (12:29 to 14:24 on 2026-12-27,
1 hour 55 minutes of wall clock, 7.7 GB peak resident memory, exit 0). Run
r15's second own-check run (12:55 to 13:18) ran beside its routing, and a dry
run of ``.ci/run`` on 6ec6660 beside its views (13:34 to 13:46).

=======================================  =================  =======
step                                     time               minutes
=======================================  =================  =======
synthesis                                12:29-12:31        2
floorplan, macros, pins, scan, grid      12:31-12:32        1
placement and scan stitching             12:32-12:37        5
clock tree and its repair                12:37-12:41        4
global route, repair and SRAM diodes     12:41-12:58        17
detailed route                           12:58-13:18        20
one ECO round, GDS and pictures          13:18-13:31        13
views (eight timing models)              13:31-13:59        28
own checks beside sign-off (-j 8)        13:59-14:24        25
=======================================  =================  =======

The times are those of the stage outputs and logs in the build folder.

Same as run r15
---------------

Every stage's slack from the flow's own reports equalled run r15's
(``r15_sram_diodes.rst``): the clock tree after repair +0.030 / +0.049 ns,
global route -0.065 ns after repair with no overflow and 576 diodes,
detailed route -0.025 ns, and the ECO stage's one round::

    round 1: setup 0.025 ns, TNS 0.000 ns, hold 0.128 ns, 0 slew and 0 capacitance misses, 627 s

The final DEF is byte for byte run r15's, and the GDS equal to r15's by
KLayout's LayoutDiff (the files differ in the library's date). Each of the 16
committed files under ``views/`` compared equal to the one that this run
built (by ``cmp``, and by sign-off's rebuilt check). Every figure in
sign-off's report equals run r15's, apart from the bench's simulation time
(34.2 s against 27.0 s, with the own checks running beside it) and the drc
count, which r15's record run left to a drc run of its own. Among them are
setup +0.025331 ns, hold +0.128425 ns (fast), power 75.861 mW, 89,421 placed
cells, 1,299,767 um2 of cells and 4,414,365 um of wire.

Own checks
----------

They ran beside the sign-off run, from 13:59. The antenna check ended last,
at 14:21::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.220 ns (slow), hold +0.137 ns (fast)
    PASS floorplan            closest SRAMs 1.92 um apart, 8 scan chains traced, 7914 flops
    PASS timing_model         0 figures outside 2% or 10 ps in each of the eight models
    PASS antenna              31 rule categories, 0 markers
    6 passed, 0 failed

Sign-off
--------

From the sign-off log, with the notes of the checks that leave something out::

    PASS  antenna      1 of 1 items passed, 110 s
    PASS  bench        16 of 16 items passed, 193 s
    PASS  slack        36 of 36 items passed, 245 s
    PASS  power        4 of 4 items passed, 797 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          10 of 10 items passed, 990 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1135 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 1183 s
    PASS  gatesim      24 of 24 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 1384 s
    PASS  rtl          6 of 6 items passed, 1500 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

The other 19 checks passed as well; ``doc/release.rst`` lists every line.

Not checked here
----------------

* The kit's extra DRC rules were not run, as in every release. Run r15 ran
  them on the same layout with no marker.
* Sign-off's antenna check does not see the SRAMs' own metal. The own strict
  antenna check stands in for it and found no marker.
