r15: antenna diodes at the SRAM pins, and the sign-off record
=============================================================

Run r14 (``r14_antenna_baseline.rst``) showed that release 1.3's GDS breaks
the kit's cumulative antenna ratio of 200 on five SRAM input nets (up to
246.2 from Metal3 up), once the SRAM's own wire counts and a driver protects
only the layers from the one that joins it. The flow's ``check_antennas``
leaves out the SRAM's own wire and reported 0 nets on that layout.

The fix
-------

``flow/sram_diodes.tcl`` (dee255c) gives each SRAM input that logic drives
(``A_CLK``, ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``), and each
gate that an SRAM's ``A_DOUT`` drives, an ``sg13g2_antennanp`` on its net,
put at the pin and then legalized. The global route stage adds them after its
repairs, so that no repair buffers a net for their load, then runs an
incremental global route and detailed placement before the router's own
antenna repair. Each ECO round calls it again after its SRAM pin buffers and
adds a diode where a pin has none on its net within 60 um. Tied pins
(``A_DLY``, ``A_BM`` and the BIST port) have a tie cell of their own beside
them and get none.

The 20 um keep-out along each SRAM's pin edge holds the input diodes off the
pins. ``scripts/report_sram_diodes.tcl`` on this run's final database::

    579 sram_diode_* cells
    SRAM inputs: 352 pins, nearest diode 10.2 um at least, 33.5 median, 75.4 at most
    gates on SRAM outputs: 224 pins, nearest diode 3.1 um at least, 7.0 median, 56.4 at most
    0 pins without a diode on their net

.. image:: r15_sram_diodes.png

The picture (``scripts/save_diode_image.tcl``, x = 2290 to 2450 um and
y = 670 to 722 um, below composite bank 3) shows the cells without their
wires and the diodes highlighted. The dark band is the keep-out, and its
upper edge the SRAM's pin edge at y = 716.6 um.

The run
-------

``make layout NUM_CORES=8`` in the working tree at dee255c, 10:38 to 11:30
on 2026-12-27, then ``make views NUM_CORES=8`` (11:45 to 12:08). The build
folder held run r14's stages up to the clock tree, content-equal, so the run
started at global route. The views were committed (fdd9eba). Sign-off with
``--record`` then ran every check but drc (12:09 to 12:27) and wrote the
level's row in ``runs/signoff.csv`` (3cd5e59). The drc check ran on its own
on the same GDS with the kit's extra rules (``signoff run
signoff/tansy_dpd.toml -j 4 --only drc --out build/signoff_drc``, from
11:46).

===================================  =========  =========  ========  ==========
stage                                setup      TNS        hold      end (time)
===================================  =========  =========  ========  ==========
clock tree, after repair (r14)       +0.030     0          +0.049    10:37
global route, before repair          -0.191     -2.579     +0.019
global route, after repair           -0.065     -0.065     +0.138    10:54
detailed route                       -0.025     -0.075     +0.127    11:17
ECO round 1                          +0.025     0          +0.128    11:27
GDS and pictures                                                     11:30
views (eight timing models)                                          12:08
===================================  =========  =========  ========  ==========

Slack is from the flow's own reports, at the slow corner, and hold at the fast
corner. Global route had no overflow and added 576 diodes. Detailed route
ended with 0 router violations and 0 antenna nets after one antenna round on
3 nets, as in run r12. The ECO round added 3 diodes and changed one other
cell::

    round 1: setup 0.025 ns, TNS 0.000 ns, hold 0.128 ns, 0 slew and 0 capacitance misses, 582 s

Run r12 took two rounds from -0.096 ns to +0.018 ns. The stage stops at the
first round that leaves no miss, so it sought no further margin.

The strict antenna deck
-----------------------

``scripts/check_antenna.py`` on this run's GDS (11:45 to 12:01, 4 threads)::

    31 rule categories, 0 markers

The same check gave 50 markers on run r14's GDS. Its first run inside the
own checks failed because KLayout took the relative report path from the
layout's folder (``klayout wrote no build/own_checks/antenna/antenna.lyrdb``);
07ffc8f resolves the paths first.

Own checks and sign-off
-----------------------

The own checks ran twice. The first run (12:09 to 12:28) failed the antenna
check on the path fault above. The second, at 07ffc8f (12:55 to 13:18)::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.220 ns (slow), hold +0.137 ns (fast)
    PASS floorplan            closest SRAMs 1.92 um apart, starting utilization 52.66%, placed 61.12%
    PASS timing_model         0 figures outside 2% or 10 ps in each of the eight models
    PASS antenna              31 rule categories, 0 markers
    6 passed, 0 failed

The record run, from its log::

    PASS  antenna      1 of 1 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 199 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        36 of 36 items passed, 206 s
    PASS  gatesim      24 of 24 items passed, 782 s
    PASS  lvs          10 of 10 items passed, 794 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  rtl          6 of 6 items passed, 1066 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL tansy_dpd (not signed off): 29 passed; not applicable: frozen, levels, faults, record; not run: drc

Its other 21 checks passed as well. The drc run on its own::

    PASS  drc          3 of 3 items passed, 3741 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL tansy_dpd (not signed off): 1 passed; not run: lock, design, ...

It ran the main rules and the kit's extra ones, 862 rule categories in nine
reports (front, back, wells, extra0 to 5), and a short Python reading of the
lyrdb files, not part of the project, counted 0 markers in each.

Against run r12
---------------

=========================================  ====================  ====================
figure                                     r12 (release 1.3)     r15
=========================================  ====================  ====================
strict antenna deck, markers               50 (run r14)          0
setup slack, slow corner, mode func        +0.018 ns             +0.025 ns
hold slack, worst corner                   +0.127 ns (fast)      +0.128 ns (fast)
setup slack, mode shift, slow              +5.024 ns             +5.024 ns
static IR drop, ``VDD`` / ``VSS``          0.0995% / 0.210%      0.100% / 0.210%
power at the workload                      75.8 mW               75.9 mW
clock network power                        23.3 mW               23.3 mW
clock skew, slow corner                    0.522 ns              0.518 ns
port registers from the clock's mean       0.127 ns              0.120 ns
accumulate loop, setup / hold              +0.212 / +0.135 ns    +0.220 / +0.137 ns
placed cells                               88,845                89,421
standard-cell area                         1,296,634 um2         1,299,767 um2
placed utilization                         61.01%                61.12%
wire length                                4,407,062 um          4,414,365 um
=========================================  ====================  ====================

The clock tree is run r12's (3.215 ns mean and 3.450 ns max insertion at the
slow corner, 507 balancing buffers).

Not checked here
----------------

* The drc check of the record ran on its own, so the record run reads PARTIAL.
* The diodes of the SRAM inputs stand 10 to 75 um from their pins, beyond the
  keep-out. Which metal first joins each one to its net is left to the router,
  and only the strict deck on the whole GDS shows that the nets pass.
* The strict deck fails on any marker. Run r14's two nets at 206.1 and 207.0
  would fail it too.
* The tied SRAM pins have no diode. The strict deck finds no marker on them.
