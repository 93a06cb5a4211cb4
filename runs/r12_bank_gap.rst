r12: SRAM banks 1.92 um apart, and the sign-off record
======================================================

Release 1.2 placed banks 0 and 1, and banks 2 and 3, of each SRAM row edge to
edge, at x = 1216.80 and 2170.08 um. The kit's SRAM keeps its Metal1 0.06 um
inside its side edges and its NWell at them, so two abutted banks put Metal1
shapes 0.12 um apart against the 0.18 um of M1.b, and leave less PWell
between the two banks' NWells than the 1.80 um of NW.b1. The drc reports of runs r10 and r11 held these markers,
all at the four abutting edges (202 ``M1.b`` at x = 1216 um and 202 at
x = 2170 um)::

    back.lyrdb   M1.b   404
    wells.lyrdb  NW.b1    8

Sign-off's drc check counts no marker inside a black box, so it passed, but
the markers are in the GDS. The kit's decks find nothing at an SRAM's edge
with 1.92 um to its neighbour, and nothing at the 120 um channel or at the row
ends.

The fix
-------

``flow/macro_place.tcl`` puts banks 0 and 1, and banks 2 and 3, 1.92 um (four
placement sites) apart (d5cd43b). Each row stays centred with its 120 um
channel, so it is 3.84 um wider and runs from x = 798.24 to 2588.64 um. The
rows under the macros are cut with their 2 um halo, so no cell sits in the
gap. The outline is the frozen one.

The floorplan check now holds every pair of SRAMs at least 1.92 um apart, and
the flow's ``bank_gap`` setting to that value. On release 1.2's databases
(run r11's build) it fails::

    FAIL flow setting bank_gap not found
    FAIL SRAMs u_capture.gen_bank\[0\].u_composite.u_macro and u_capture.gen_bank\[1\].u_composite.u_macro are 0.00 um apart, under 1.92 um
    FAIL SRAMs u_capture.gen_bank\[2\].u_composite.u_macro and u_capture.gen_bank\[3\].u_composite.u_macro are 0.00 um apart, under 1.92 um
    FAIL SRAMs u_capture.gen_bank\[0\].u_feedback.u_macro and u_capture.gen_bank\[1\].u_feedback.u_macro are 0.00 um apart, under 1.92 um
    FAIL SRAMs u_capture.gen_bank\[2\].u_feedback.u_macro and u_capture.gen_bank\[3\].u_feedback.u_macro are 0.00 um apart, under 1.92 um
    floorplan check failed: 5 faults

On this run's placed and final databases it passes with "closest SRAMs 1.92
um apart".

.. image:: r12_bank_gap.png

The picture is KLayout's view of this run's GDS over x = 1207 to 1225 um and
y = 800 to 836.5 um, across the gap between composite banks 0 and 1, with the
kit's layer colours and the texts hidden.

The run
-------

``make views NUM_CORES=8`` in the working tree at d5cd43b, 19:50 to 21:32 on
2026-12-26. Synthesis and the outline were content-equal to run r11's, so the
stages ran from macro placement on. The views were committed (f37ddc7). The
own checks then ran, and sign-off with ``--record`` ran every check but drc
(21:41 to 21:58), which wrote the level's row in ``runs/signoff.csv``
(54ad477). The drc check ran on its own beside it, on the same GDS, with the
kit's extra rules (``signoff run signoff/tansy_dpd.toml -j 4 --only drc --out
build/signoff_drc``, from 21:01).

===================================  =========  =========  ========  ==========
stage                                setup      TNS        hold      end (time)
===================================  =========  =========  ========  ==========
macros, pins, scan, grid                                             19:51
detailed placement                   +0.251     0          -0.168    19:56
clock tree, after repair             +0.030     0          +0.049    19:59
global route, before repair          -0.191     -2.579     +0.019
global route, after repair           -0.065     -0.065     +0.138    20:15
detailed route                       -0.096     -0.567     +0.126    20:36
ECO round 1                          -0.002     -0.002     +0.127    20:46
ECO round 2                          +0.018     0          +0.127    20:55
GDS and pictures                                                     20:58
views (eight timing models)                                          21:32
===================================  =========  =========  ========  ==========

Slack is from the flow's own reports, at the slow corner, and hold at the fast
corner. Global route had no overflow. Detailed route and both ECO rounds ended
with 0 router violations and 0 antenna nets::

    round 1: setup -0.002 ns, TNS -0.002 ns, hold 0.127 ns, 0 slew and 0 capacitance misses, 590 s
    round 2: setup 0.018 ns, TNS 0.000 ns, hold 0.127 ns, 0 slew and 0 capacitance misses, 522 s

Run r10 closed in one round at +0.070 ns. Here the first round left one
endpoint 2 ps short and the second changed one cell. The stage stops at the
first round that leaves no miss, so it sought no further margin.

Own checks and sign-off
-----------------------

::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.212 ns (slow), hold +0.135 ns (fast)
    PASS floorplan            closest SRAMs 1.92 um apart, starting utilization 52.66%, placed 61.01%
    PASS timing_model         0 figures outside 2% or 10 ps in each of the eight models
    5 passed, 0 failed

The record run, from its log::

    PASS  rebuilt      16 of 16 items passed, 1 s
    PASS  bench        16 of 16 items passed, 192 s
    PASS  slack        36 of 36 items passed, 202 s
    PASS  lvs          10 of 10 items passed, 586 s
    PASS  gatesim      24 of 24 items passed, 746 s
    PASS  ir           2 of 2 items passed, 821 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  rtl          6 of 6 items passed, 1001 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL tansy_dpd (not signed off): 29 passed; not applicable: frozen, levels, faults, record; not run: drc

Its other 21 checks passed as well. The drc run on its own::

    PASS  drc          3 of 3 items passed, 3870 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL tansy_dpd (not signed off): 1 passed; not run: lock, design, ...

It ran the main rules and the kit's extra ones, 862 rule categories in nine
reports.

SRAM edges in the drc reports
-----------------------------

The markers of every report under ``build/signoff_drc/drc`` were counted, and
those within 5 um of an SRAM's edge (the SRAM boxes from the final DEF)
counted apart, by a short Python reading of the lyrdb files that is not part
of the project. The same reading of run r11's reports gives the 404 ``M1.b``
and 8 ``NW.b1`` above, all at SRAM edges.

==============  =================  ==================
report          markers            at an SRAM edge
==============  =================  ==================
front           0                  0
back            0                  0
wells           0                  0
extra0 to 5     0                  0
==============  =================  ==================

Run r11's ``back`` and ``wells`` reports held 404 and 8, all at an SRAM
edge. With the banks apart no report holds a marker.

Against run r10
---------------

=========================================  ====================  ====================
figure                                     r10 (release 1.2)     r12
=========================================  ====================  ====================
setup slack, slow corner, mode func        +0.070 ns             +0.018 ns
hold slack, worst corner                   +0.126 ns (fast)      +0.127 ns (fast)
setup slack, mode shift, slow              +4.930 ns             +5.024 ns
static IR drop, ``VDD`` / ``VSS``          0.123% / 0.211%       0.0995% / 0.210%
power at the workload                      75.0 mW               75.8 mW
clock network power                        22.6 mW               23.3 mW
clock skew, slow corner                    0.443 ns              0.522 ns
port registers from the clock's mean       0.089 ns              0.127 ns
accumulate loop, setup / hold              +0.117 / +0.129 ns    +0.212 / +0.135 ns
clock insertion, slow, mean / max (tree)   3.129 / 3.360 ns      3.215 / 3.450 ns
balance buffers in the clock tree          427                   507
placed cells                               88,314                88,845
standard-cell area                         1,289,474 um2         1,296,634 um2
placed utilization                         60.75%                61.01%
wire length                                4,381,400 um          4,407,062 um
=========================================  ====================  ====================

The worst setup path is still the accumulator file's entry select, from
``u_accum.gen_entry[0].mux_select[0]``, now into bit 32 of entry 12's real
half at +0.018 ns. The specification's floorplan sections give the
routes between units and the twenty worst paths of this run. The flow is
otherwise release 1.2's, so the lost margin comes from placement and the
clock tree landing differently around the wider rows, not from a change of
method. It was not tried whether a third ECO round would gain margin.

Not checked here
----------------

* The drc check of the sign-off record ran on its own (``--only drc``), so the
  record run itself reads PARTIAL. The release run r13 runs every check.
* The global route estimate was not correlated with the routed layout.
