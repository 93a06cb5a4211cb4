e3: ECO 1 with the untouched nets' wires restored
=================================================

Run e3 is ``make eco-views NUM_CORES=8`` at commit 58af6c5 on the build of
run e2, so that only the ECO's route and later stages ran again: detailed
route, restoration, the release's timing round, restoration again, GDS and
views. The cone file and the patch database are e2's, unchanged.

Why
---

Run e1's sign-off counted 2,994 nets rerouted against the bound of 2,620.
A comparison of the DEF of e2's route stage with release 1.0's final DEF
showed where they came from (the comparison is a script in a scratch folder,
not committed; sign-off's count is the one that judges):

========================================  ======
nets                                      count
========================================  ======
new nets (cones, buffers, diodes)         1,011
release 1.0 nets removed with dead cells    494
release 1.0 nets with changed pins          578
release 1.0 nets with the same pins,        982
relaid by the detailed router
========================================  ======

After the first detailed route iteration the router had 6,030 violations,
3,559 of them shorts (2,826 on Metal2 and Metal3) and 1,310 spacing
violations. Its repair iterations rip up the nets in a window around a
violation, so untouched neighbours were relaid with the new nets; in the
comparison the median relaid net kept 64% of its old segments.

What changed
------------

``flow/eco1_restore.tcl`` runs after the route and again after the timing
round. Each net whose pins, cell masters, cell places and ports are as in
release 1.0, but whose wire is not, gets its release 1.0 wire back. Then the
router's own design rule check runs on the whole layout, in a session of its
own for each pass, and every restored net that a violation names gets the
router's wire back, until no violation is left. A net whose pins changed
keeps the router's wire. Nothing is routed in this stage. The stage fails
if violations remain after ten passes, or if a pass finds a violation on no
restored net. That guard failed once while the stage was written: the
report's escaped names were read as a Tcl list, so the names with brackets
were not matched, and a pass stopped on 201 violations.

=====================  ==================  ==========  =========================
stage                  nets with another   restorable  restored after the passes
                       wire than release               (violations per pass)
=====================  ==================  ==========  =========================
after the route        1,560               982         489 (1,845, 34, 0)
after the round        1,456               870         375 (1,854, 34, 0)
=====================  ==================  ==========  =========================

Every violation of the first pass after the route lay between a restored net
and a net whose pins the patch changed or made: the patch's nets now lie where
those release wires ran. (This was counted on a copy of the stage run in a
scratch folder on the same database, which restored the same 489 nets.)

Tried and not taken
-------------------

Each of these ran on e2's patch database in a scratch folder, with scripts
that are not committed.

* The router's repair iterations from the second on with rip-up of only the
  nets in a violation: 2,334 release nets with changed wires, against 1,560
  with the default schedule.
* Rip-up of the nets near a violation: 3,576, and one violation left.
* A higher cost for shorts in the first iteration: 5,564 violations after it
  (6,030 by default); stopped.
* Repair windows of 3 and 5 gcells in place of 7: about 200 violations left
  after seven iterations; stopped.
* After restoration, every restorable net restored and the 476 touched nets
  in their way routed again: 3,550, 2,440 and 2,482 violations in the first
  three iterations; stopped.

Figures
-------

The flow's figures are on its own extraction of the restored database; the
frozen figures are sign-off's (``signoff run signoff/tansy_dpd_eco1.toml
--only frozen,goals``, in which goals errs only on the two figures that the
other checks measure).

==============================  ============  ============
figure                          e1            e3
==============================  ============  ============
cells added                     996           1,013
cells removed                   494           494
cells resized                   2             3
cells moved                     0             0
nets rerouted                   2,994         2,588
setup slack, slow (flow)        +0.021 ns     +0.012 ns
hold slack, fast (flow)         +0.069 ns     +0.071 ns
accumulate loop, slow (flow)    +0.193 ns     +0.198 ns
==============================  ============  ============

The bound on rerouted nets is 2,620; e3 is 32 under it. The patch is e2's,
whose new flops went into the shortest chains, with 17 more buffers than
e1's.

.. image:: e3_patch_area.png

The picture is e3's final layout with the cells that the patch and the round
added in green; the placement is e2's.

Views, own checks and sign-off
------------------------------

The views were written again from the restored database; the LEF and both
pin order files are byte for byte release 1.0's, and the chain view gives
chains of 1,095 and 1,096 flops on ``clk``. They are committed as
``views/1.1`` (7ad356e). The ECO tree's own checks on e3's layout (``bash
scripts/run_own_checks.sh`` in ``build/eco1``) passed all five: scan shift
through the eight chains, four-state, accumulate loop, floorplan and the
timing models (early, late and shift, at both corners).

The first ``signoff run signoff/tansy_dpd_eco1.toml -j 8 --record``, at
7ad356e, passed 30 checks and failed ``drc``::

    FAIL  drc          3 of 7 items passed, 3944 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (3049.06, 684.79) in tansy_dpd
            fail rule/M2.d: 70901 of 'Min. Metal2 area (µm²) = 0.144' ...
            fail rule/M3.d: 12006 of 'Min. Metal3 area (µm²) = 0.144' ...
            fail rule/M4.d: 4179 of 'Min. Metal4 area (µm²) = 0.144' ...
    SIGNOFF FAIL tansy_dpd_eco1 (not signed off): 30 passed; failed: drc; not applicable: levels, faults, record

The restoration stage had written the final DEF, from which the GDS is
streamed, after its extraction, and the extraction drops the router's
patches from the database in memory: the DEF held 207 patch rectangles,
against 145,178 in e2's. The database itself was whole. The three nets at the
notch are release 1.0's wires, unchanged, in the database. Commit 5c898d0
writes the DEF before the extraction. The DEF was then written again from
e3's final database (145,131 patch rectangles) and the GDS streamed again
with the flow's ``stream_gds.py``; the database, the extraction and the views
are those of e3. The second run:

``signoff run signoff/tansy_dpd_eco1.toml -j 8 --record`` at 5c898d0, on the
rewritten GDS (16:02 to 17:07)::

    PASS  rebuilt      16 of 16 items passed, 1 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  frozen       7 of 7 items passed, 306 s
    PASS  lvs          10 of 10 items passed, 960 s
    PASS  drc          3 of 3 items passed, 3711 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tansy_dpd_eco1: 31 passed; not applicable: levels, faults, record

Its figures: 1,013 cells added, 494 removed, 3 resized, 0 moved and 2,588
nets rerouted; setup +0.012 ns and hold +0.071 ns (below); 0 DRC violations
(with the kit's extra decks), LVS matched, 0 router violations; power 73.9 mW
on the workload; static IR drop 0.211% at worst; bench updates of 36,441
cycles; line and branch coverage 98.6% and 97.6%; 29 of 30 and 19 of 20
mutants caught. The 14 figures of the ECO level in ``runs/signoff.csv`` are
this run's.

Worst paths in sign-off's timing of mode ``func``:

* setup +0.012 ns at the slow corner, ``u_solver.accumulator_im[8]`` to
  ``u_solver.u_divider.quotient_minus[18]``;
* hold +0.071 ns at the fast corner, ``u_solver.u_divider.quotient_minus[6]``
  to the scan input of ``u_coef_port.word_select[0]``.

The coefficient port's worst data path is not among sign-off's 20 reported
paths. On the flow's extraction of e3 it is +0.35 ns, from
``u_coef_port.coef_write`` to ``coef_data[25]``, and the word select's worst
is +0.74 ns, to ``coef_data[0]`` (release 1.0, run r7: +0.006 ns from
``coef_write`` to ``coef_data[3]``, through the mux beside the solver).
