Runs
====

Each row is one run of the flow on a committed state of the RTL and scripts.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.22 ns setup
uncertainty, with ideal clocks for the runs that stop at placement. For a run
that reaches GDS, slack, hold and DRC are the sign-off run's in mode func, and
hold is the worst of its three corners. The accumulate loop is the worst setup
slack of paths that start and end in the accumulator file. Area is the placed
standard-cell area with the eight SRAMs, without fill.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - accumulate loop (ns)
     - record
   * - p1
     - 2026-12-24
     - detailed placement
     - -1.470
     - -110.5
     - not run
     - not run
     - not run
     - 1,621,688 (with macros)
     - +0.181
     - ``p1_first_placement.rst``
   * - p2
     - 2026-12-24
     - detailed placement
     - -1.277
     - -173.8
     - not run
     - not run
     - not run
     - 1,622,482 (with macros)
     - +0.271
     - ``p2_ci_placement.rst``
   * - p3
     - 2026-12-24
     - detailed placement
     - -0.397
     - -3.349
     - not run
     - not run
     - not run
     - 1,597,482 (with macros)
     - +0.213
     - ``p3_pipelined_arithmetic.rst``
   * - p4
     - 2026-12-24
     - detailed placement
     - -0.136
     - -0.487
     - not run
     - not run
     - not run
     - 1,589,165 (with macros)
     - +0.117
     - ``p4_divider_shift.rst``
   * - r1
     - 2026-12-24
     - GDS and sign-off run
     - -0.507
     - -7.374
     - -0.045
     - 0
     - 0
     - 1,686,861 (with macros)
     - +0.077
     - ``r1_first_full_pass.rst``
   * - r2
     - 2026-12-24
     - global route, stopped in its repair
     - -0.833 (before repair)
     - -211.843
     - -0.076
     - 0
     - not run
     - not measured
     - -0.370
     - ``r2_solver_only.rst``
   * - r3
     - 2026-12-24
     - GDS, views and sign-off run
     - -0.623
     - -4.105
     - +0.075
     - 0
     - 0
     - 1,609,067 (with macros)
     - +0.381
     - ``r3_frozen_rtl.rst``
   * - g1
     - 2026-12-24
     - detailed route, from r3's clock tree (no sign-off run)
     - +0.028 (flow's extraction)
     - 0.000
     - +0.117
     - 0
     - 0 (router)
     - 1,660,231 (with macros)
     - +0.178
     - ``g1_wire_rc.rst``
   * - p5
     - 2026-12-24
     - detailed placement, from r3's floorplan
     - +0.119
     - 0.000
     - not run
     - not run
     - not run
     - 1,549,057 (with macros)
     - +0.513
     - ``p5_port_cells.rst``
   * - r4
     - 2026-12-24
     - GDS, views and sign-off run, ``make signoff`` from a clean checkout
     - +0.040
     - 0.000
     - +0.124
     - 0
     - 8
     - 1,681,169 (with macros)
     - +0.122
     - ``r4_closure.rst``
   * - r5
     - 2026-12-24
     - GDS, views and sign-off run, ``make signoff`` from a clean checkout
     - +0.006
     - 0.000
     - +0.130
     - 0
     - 0
     - 1,674,840 (with macros)
     - +0.198
     - ``r5_closure.rst``
   * - r6
     - 2026-12-24
     - GDS, views and own checks from a clean checkout; sign-off with the release bars on the same build
     - +0.006
     - 0.000
     - +0.130
     - 0
     - 0
     - 1,674,840 (with macros)
     - +0.198
     - ``r6_release_flags.rst``
   * - r7
     - 2026-12-25
     - release 1.0: GDS, views and sign-off with the release bars, ``make signoff`` from a clean checkout
     - +0.006
     - 0.000
     - +0.130
     - 0
     - 0
     - 1,674,840 (with macros)
     - +0.198
     - ``r7_release.rst``
   * - v1
     - 2026-12-25
     - views only, from run r7's final database, with the models' timing groups sorted
     - as r7 (same database)
     - as r7 (same database)
     - as r7 (same database)
     - as r7 (same database)
     - as r7 (same database)
     - as r7 (same database)
     - as r7 (same database)
     - ``v1_liberty_order.rst``
   * - r8
     - 2026-12-25
     - release 1.0 rebuilt to its views from a clean checkout of b433cb5, without a sign-off run
     - as r7 (every view the same)
     - as r7 (every view the same)
     - as r7 (every view the same)
     - as r7 (every view the same)
     - as r7 (every view the same)
     - as r7 (every view the same)
     - as r7 (every view the same)
     - ``r8_release_rebuild.rst``
   * - e1
     - 2026-12-25
     - ECO 1 on release 1.0's final database: patch, route, timing rounds, GDS, views and sign-off (SIGNOFF FAIL on goals, rebuilt and record)
     - +0.021
     - 0.000
     - +0.069
     - 0
     - 0
     - 1,679,102 (with macros)
     - +0.193
     - ``e1_eco.rst``
   * - e2
     - 2026-12-25
     - ECO 1 as e1 with the new flops in the shortest chains: patch, route, timing round and GDS (no sign-off run)
     - +0.013 (flow's extraction)
     - 0.000
     - +0.071
     - 0
     - 0 (router)
     - not measured
     - not measured
     - ``e2_chain_balance.rst``
   * - e3
     - 2026-12-25
     - ECO 1 as e2 with the untouched nets' wires restored: route, timing round, GDS, views and sign-off with --record (SIGNOFF PASS, 2,588 nets rerouted)
     - +0.012
     - 0.000
     - +0.071
     - 0
     - 0
     - 1,679,387 (with macros)
     - +0.198
     - ``e3_wire_restoration.rst``
   * - r9
     - 2026-12-25
     - release 1.1: release 1.0 rebuilt, ECO 1, both levels' views and sign-off with the release bars, ``make signoff`` from a clean checkout (SIGNOFF PASS on both)
     - +0.012 (1.0: +0.006)
     - 0.000
     - +0.071 (1.0: +0.130)
     - 0
     - 0
     - 1,679,387 (with macros; 1.0: 1,674,840)
     - +0.198
     - ``r9_release.rst``
   * - r10
     - 2026-12-26
     - the current RTL (release 1.1's function and the end-of-update fix) from synthesis to GDS and views, own checks and sign-off with --record (SIGNOFF PASS)
     - +0.070
     - 0.000
     - +0.126
     - 0
     - 0 (with the kit's extra rules)
     - 1,685,382 (with macros)
     - +0.117
     - ``r10_new_layout.rst``
   * - r11
     - 2026-12-26
     - release 1.2: a clean checkout of cd5cd1e, synthesis to GDS and views, own checks and sign-off with --release (SIGNOFF PASS, every figure equal to r10's record)
     - +0.070
     - 0.000
     - +0.126
     - 0
     - 0 (the kit's extra rules not run)
     - 1,685,382 (with macros)
     - +0.117
     - ``r11_release.rst``
   * - r12
     - 2026-12-26
     - SRAM banks 0/1 and 2/3 placed 1.92 um apart: macro placement to GDS and views, own checks, sign-off with --record (every check but drc, SIGNOFF PARTIAL) and drc alone with the kit's extra rules (passed, 0 markers)
     - +0.018
     - 0.000
     - +0.127
     - 0
     - 0 (with the kit's extra rules; 0 at SRAM edges)
     - 1,692,542 (with macros)
     - +0.212
     - ``r12_bank_gap.rst``
   * - r13
     - 2026-12-26
     - release 1.3: a clean checkout of 54ad477, synthesis to GDS and views, own checks and sign-off with --release (SIGNOFF PASS, every figure equal to r12's record)
     - +0.018
     - 0.000
     - +0.127
     - 0
     - 0 (the kit's extra rules not run; 0 at SRAM edges)
     - 1,692,542 (with macros)
     - +0.212
     - ``r13_release.rst``
   * - r14
     - 2026-12-27
     - release 1.3's sources (9568be1) rebuilt from a clean clone to GDS, equal to r13 at every stage; no sign-off run. The strict antenna deck on its GDS failed with 50 markers on five SRAM input nets (up to 246.2 against 200)
     - +0.018 (flow)
     - 0.000 (flow)
     - +0.127 (flow)
     - 0
     - not run (strict antenna deck: 50 markers)
     - 1,692,542 (with macros)
     - +0.212
     - ``r14_antenna_baseline.rst``
   * - r15
     - 2026-12-27
     - antenna diodes at the SRAM pins: global route to GDS and views, own checks, sign-off with --record (every check but drc, SIGNOFF PARTIAL) and drc alone with the kit's extra rules; the strict antenna deck found 0 markers
     - +0.025
     - 0.000
     - +0.128
     - 0
     - 0 (with the kit's extra rules)
     - 1,695,675 (with macros)
     - +0.220
     - ``r15_sram_diodes.rst``
   * - r16
     - 2026-12-27
     - release 1.4: a clean checkout of 07ffc8f, synthesis to GDS and views, own checks beside sign-off with --release (SIGNOFF PASS, every figure equal to r15's record; own checks 6 of 6, the strict antenna deck 0 markers)
     - +0.025
     - 0.000
     - +0.128
     - 0
     - 0 (the kit's extra rules not run)
     - 1,695,675 (with macros)
     - +0.220
     - ``r16_release.rst``
