r9: release 1.1, one ``make signoff --release`` of both levels from a clean checkout
====================================================================================

Commit 9d735a5, cloned afresh with an empty build folder, then ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` (17:42 to 20:21 on 2026-12-25,
2 hours 39 minutes, exit 0). The machine ran nothing else of the project
meanwhile.

==========================================  ===========  =======
step                                        time         minutes
==========================================  ===========  =======
release 1.0, synthesis to final database    17:42-18:25  43
release 1.0's views                         18:25-18:37  12
ECO: synthesis of the patched RTL, cones    18:37-18:40  3
ECO: patch                                  18:40-18:41  1
ECO: route and restoration                  18:41-19:00  19
ECO: timing round and restoration           19:00-19:14  14
ECO: GDS and release 1.1's views            19:14-19:34  20
own checks of both levels                   19:34-19:47  13
both sign-off runs, side by side (-j 4)     19:47-20:21  34
==========================================  ===========  =======

The times are those of the stage outputs in the build folder.

Release 1.0 rebuilt
-------------------

The rebuilt final netlist ``build/flow/views/tansy_dpd.v`` had release 1.0's
sha256, ``eb2a6637...3dd3519d``, so ``make signoff`` went on to the ECO. The
level ``tansy_dpd``, from its sign-off log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  lvs          10 of 10 items passed, 544 s
    PASS  drc          3 of 3 items passed, 1263 s
    PASS  ir           2 of 2 items passed, 1399 s
    PASS  mutants      2 of 2 items passed, 1842 s
    PASS  rtl          6 of 6 items passed, 1909 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=36441 synth_cells=1.3574e+05 ... setup_slack_ns=0.006209 hold_slack_ns=0.13001 ...
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

Every figure of its record equals run r5's, as in run r7.

ECO 1, release 1.1
------------------

The restoration stage gave the counts of run e3: after the route 1,560 release
nets with another wire, 982 restorable and 489 restored; after the timing
round::

    pass 0: 1456 nets with another wire than in release 1.0, 870 of them restored
    pass 1: 1854 violations, 480 nets back to the router's wire, 390 restored
    pass 2: 34 violations, 15 nets back to the router's wire, 375 restored
    pass 3: 0 violations, 0 nets back to the router's wire, 375 restored

The ECO's final database, final DEF, final netlist and all 16 views under
``views/1.1`` are byte for byte run e3's. The SPEF files differ from e3's only
in their date line, and KLayout's ``LayoutDiff`` found the GDS equal to e3's.
The level ``tansy_dpd_eco1``, from its sign-off log::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      16 of 16 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  electrical   19 of 19 items passed, 910 s
    PASS  slack        36 of 36 items passed, 911 s
    PASS  bench        16 of 16 items passed, 926 s
    PASS  drc          3 of 3 items passed, 1024 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 1107 s
    PASS  ir           2 of 2 items passed, 1317 s
    PASS  gatesim      24 of 24 items passed, 1756 s
    PASS  rtl          6 of 6 items passed, 2031 s
    PASS  mutants      2 of 2 items passed, 2031 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=36441 synth_cells=1.3597e+05 ... setup_slack_ns=0.01234 hold_slack_ns=0.071396 ...
    SIGNOFF PASS tansy_dpd_eco1: 32 passed; not applicable: levels, faults

Every figure of its record equals run e3's. The frozen figures are 1,013
cells added (bound 1,130), 494 removed, 3 resized, 0 moved and 2,588 nets
rerouted (bound 2,620). Setup is +0.012 ns at the slow corner
(``u_solver.accumulator_im[8]`` to ``u_solver.u_divider.quotient_minus[18]``),
hold +0.071 ns at the fast corner (``u_solver.u_divider.quotient_minus[6]`` to
the scan input of ``u_coef_port.word_select[0]``).

Own checks
----------

Both levels, each in its own tree (``bash scripts/run_own_checks.sh``)::

    PASS scan_shift           8 chains; on clk 1,094 or 1,095 flops (1.0), 1,095 or 1,096 (1.1)
    PASS four_state           11 passed on each
    PASS accumulate_loop      setup +0.198 ns (slow), hold +0.134 ns (fast), on each
    PASS floorplan            placed utilization 60.37% (1.0), 60.53% (1.1)
    PASS timing_model         0 figures outside 2% or 10 ps: 2 models (1.0), 8 models (1.1)
    5 passed, 0 failed        (each level)

The bench's simulation took 21.0 s at level ``tansy_dpd`` and 29.7 s at
level ``tansy_dpd_eco1``, in sign-off runs that ran side by side.

Nothing failed, and nothing was skipped beyond what the notes above say.
The release notes are in ``doc/release.rst``, section Tansy-DPD release 1.1.
