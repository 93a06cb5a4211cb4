r11: release 1.2, one ``make signoff --release`` from a clean checkout
======================================================================

Commit cd5cd1e, cloned afresh with an empty build folder, then ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` (16:45 to 18:34 on 2026-12-26,
1 hour 49 minutes of wall clock, 7.7 GB peak resident memory, exit 0). The
machine ran nothing else of the project meanwhile.

=======================================  =================  =======
step                                     time               minutes
=======================================  =================  =======
synthesis                                16:45-16:47        2
floorplan, macros, pins, scan, grid      16:47-16:48        1
placement and scan stitching             16:48-16:53        5
clock tree and its repair                16:53-16:56        3
global route and repair                  16:56-17:12        16
detailed route                           17:12-17:28        16
ECO round, GDS and pictures              17:28-17:40        12
views (eight timing models)              17:40-18:03        23
power feed points, own checks            18:03-18:12        9
sign-off with the release bars (-j 8)    18:12-18:34        22
=======================================  =================  =======

The times are those of the stage outputs and logs in the build folder.

Same as run r10
---------------

Every stage's slack from the flow's own reports equalled run r10's
(``r10_new_layout.rst``): detailed placement +0.143 / -0.177 ns, the clock
tree after repair +0.015 / +0.052 ns, global route -0.334 ns before repair and
-0.080 ns after with no overflow, detailed route -0.033 ns, and the ECO
stage's single round::

    round 1: setup 0.070 ns, TNS 0.000 ns, hold 0.126 ns, 0 slew and 0 capacitance misses, 565 s

Each of the 16 committed files under ``views/`` compared equal, byte for
byte, to the one that this run built (by ``cmp``, and by sign-off's rebuilt
check). Every figure in sign-off's report equals run r10's record, among
them setup +0.070369 ns, hold +0.125811 ns (fast), power 74.986 mW, 88,314
placed cells, 1,289,474 um2 of cells and 4,381,400 um of wire.

Own checks
----------

::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.117 ns (slow), hold +0.129 ns (fast)
    PASS floorplan            8 scan chains traced, 7914 flops
    PASS timing_model         0 figures outside 2% or 10 ps in each of the eight models
    5 passed, 0 failed

Sign-off
--------

From the sign-off log, with the notes of the checks that leave something out::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      16 of 16 items passed, 1 s
    PASS  bench        16 of 16 items passed, 164 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  power        4 of 4 items passed, 614 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          10 of 10 items passed, 698 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 942 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 1044 s
    PASS  gatesim      24 of 24 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1235 s
    PASS  rtl          6 of 6 items passed, 1340 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

The other 18 checks passed as well; ``doc/release.rst`` lists every line.
The bench's runs took 37.2 s of simulation in all (``rtl_simulation_s``),
with sign-off's other checks running beside them.

Not checked here
----------------

* The kit's extra DRC rules, which a release leaves out at this size; record
  run r10 ran them on its build of the same sources with 0 violations.
* Sign-off's drc reports of this run hold the same markers as run r10's at
  the edges where SRAMs abut: 404 ``M1.b`` in ``back.lyrdb`` and 8 ``NW.b1``
  in ``wells.lyrdb``, none elsewhere. Sign-off does not count them, as they
  lie inside its black boxes. They were counted, not examined.
