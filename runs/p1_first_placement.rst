p1: first placement of the full design
======================================

The first run of the whole RTL through ORFS synthesis and our own stages to
detailed placement, at 7.407 ns, with scan flops, 5% derates and 0.22 ns of
setup uncertainty, ideal clocks. RTL as of 00:25 on 2026-12-24, before the
reset fixes and the timing changes that followed this run.

Size
----

Synthesis (ORFS, slow corner, ``ABC_AREA = 1``, flat):

==========================  =========  ============
                            cells      area (um2)
==========================  =========  ============
all standard cells          142,401    1,619,990
buffers and ties            73,794     667,011
logic without them          68,607     952,974
flops                       7,642
with the eight SRAMs                   2,016,502
==========================  =========  ============

The plan assumed about 32,000 cells. The logic comes out at 68,607 cells,
within the specification's size bar of 96,000 (1.5 times the 64,000 of the
limits). The unit estimates from standalone synthesis point at the arithmetic:
the solver about 22,800 cells (a 24x24 multiplier, the 64/48-bit divider, the
scaler and 2,269 flops), the conditioning unit about 16,900 (twelve
multipliers), the accumulator file about 13,300 and each lane about 5,000.

``LANES`` stays at 2. One lane misses the cycle limit (66,589 cycles a full
update, measured on the RTL before integration), and a third lane adds about
6,000 cells and moves further from the planned size, so 2 is the setting that
places nearest 32,000 cells.

Floorplan derived from it: cell area after buffer removal 992,381 um2, plus
110,925 um2 for the scan flops (from each flop's scan twin in the Liberty), plus
395,908 um2 of SRAMs, over 0.52, gives a core of 2.88 mm2. As a 4:1 strip with
side margins of 10.08 um and three rows at top and bottom that is a die of
3447.36 x 861.84 um and a core of 3427.20 x 839.16 um in 222 rows, starting at
52.13%. The floorplan check passed.

Timing
------

=============================  ===============  ===============
stage                          WNS (ns)         TNS (ns)
=============================  ===============  ===============
global placement, no repair    -1.627           -173.8
detailed placement             -1.470           -110.5
=============================  ===============  ===============

Worst endpoints by group after detailed placement (``flow/report_endpoint_groups.tcl``
on ``3_place_detail.odb``)::

    gen_lane.u_lane        33 endpoints  -1.470 from gen_lane[1].u_lane.product_im_im[0]
    u_solver.u_divider    102 endpoints  -1.458 from u_solver.accumulator_re[43]
    u_condition            30 endpoints  -0.406 from u_solver.gain_new_re[3]
    u_solver.gen_next     144 endpoints  -0.294 from u_solver.u_scaler.result[1]
    u_solver                9 endpoints  -0.165 from u_solver.gain_im[1]

Accumulate loop::

    accumulator entry registers: 1836
    from u_accum.gen_entry[23].value_re[0]$_DFF_P_/Q to u_accum.gen_entry[7].value_re[33]$_DFF_P_/D
    accumulate_loop_setup_slack_ns 0.181

Cause and fix
-------------

The lane's L3 stage added two products and then incremented for the rounding:
two carry chains in series, 45 cells deep after ABC's area script. The rounding
now uses a carry select (sum and sum plus one side by side), which took the
lane's standalone arrival from 5.95 to 5.25 ns. The divider negated and shifted
a 49-bit numerator in the cycle of its start; its inputs get a register stage
of their own. The conditioning unit's gain multiply and the solver's next-set
path are restructured in the same pass.

Two flow settings were tried on the same RTL and kept:

* Timing-driven global placement took the accumulate loop from -1.73 to
  -0.05 ns and TNS from about -3,050 to -390 ns before repair.
* ``repair_timing`` without buffer moves: with them it strung hundreds of
  ``rebuffer`` cells along side paths, and the result was -2.70 ns
  (TNS -196 ns) in 17 minutes, against -1.47 ns in under 5.

Not checked in this run: hold, the clock tree, scan chains (flops replaced,
chains not stitched), routing. Three max-slew misses remain on the SRAMs'
``A_MEN`` pins, worst by 0.04 ns.
