r10: the current RTL laid out from synthesis, and the sign-off record
=====================================================================

The RTL of this run is release 1.1's function with the sequencer's end of
update told in the cycle that ends it (363a4ae). Release 1.1 was an ECO on
release 1.0's database, and its ECO stage cannot take a second change, so the
design was laid out afresh with release 1.0's flow scripts and settings.
``make views NUM_CORES=8`` ran in the working tree from 13:11 to 14:46 on
2026-12-26, with a CI dry run and the mutant proofs beside it for part of the
time. The views were committed (57213ec), and ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` on the same build then ran the own checks and the
sign-off run (14:47 to 16:22) and wrote the level's row in
``runs/signoff.csv``.

Stages
------

Slack at the slow corner and hold at the fast corner, from the flow's own
reports (ideal clocks at placement, the flow's extraction from detailed route
on):

===================================  =========  =========  ========  ==========
stage                                setup      TNS        hold      end (time)
===================================  =========  =========  ========  ==========
synthesis                                                            13:14
detailed placement                   +0.143     0          -0.177    13:20
clock tree, after repair             +0.015     0          +0.052    13:25
global route, before repair          -0.334                +0.048
global route, after repair           -0.080     -0.1                 13:43
detailed route                       -0.033     -0.033     +0.126    14:04
ECO round 1                          +0.070     0          +0.126    14:17
GDS and pictures                                                     14:20
views (eight timing models)                                          14:45
===================================  =========  =========  ========  ==========

Global route had no overflow. The detailed route and the ECO round ended with
0 router violations and 0 antenna nets. The ECO stage stopped after its first
round, which left no setup, hold, slew or capacitance miss::

    round 1: setup 0.070 ns, TNS 0.000 ns, hold 0.126 ns, 0 slew and 0 capacitance misses, 762 s

Synthesis keeps 7,914 flops. Against release 1.1 the sequencer's six
registers of ``update_end``, ``update_error`` and ``update_commit`` are gone,
and the coefficient port's ``running`` shares a flop with ``coef_write``, as
it did in both earlier releases.

Own checks and sign-off
-----------------------

::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.117 ns (slow), hold +0.129 ns (fast)
    PASS floorplan            starting utilization 52.66%, placed 60.75%
    PASS timing_model         0 figures outside 2% or 10 ps in each of the eight models
    5 passed, 0 failed

From the sign-off log::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      16 of 16 items passed, 1 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  lvs          10 of 10 items passed, 1031 s
    PASS  ir           2 of 2 items passed, 1527 s
    PASS  gatesim      24 of 24 items passed, 1611 s
    PASS  mutants      2 of 2 items passed, 1880 s
    PASS  drc          3 of 3 items passed, 4831 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=74.986 period_ns=7.407 setup_slack_ns=0.070369 hold_slack_ns=0.12581 ...
    SIGNOFF PASS tansy_dpd: 30 passed; not applicable: frozen, levels, faults, record

The drc check ran the kit's extra rules, since this is not a release run.

Against release 1.0
-------------------

Both are layouts of the same flow from synthesis. Release 1.0's column is run
r7's sign-off.

========================================  ====================  ====================
figure                                    release 1.0 (r7)      this run (r10)
========================================  ====================  ====================
setup slack, slow corner, mode func       +0.006 ns             +0.070 ns
hold slack, worst corner                  +0.130 ns (fast)      +0.126 ns (fast)
setup slack, mode shift, slow             +4.989 ns             +4.930 ns
static IR drop, ``VSS``                   0.211%                0.211%
power at the workload                     73.8 mW               75.0 mW
clock network power                       21.7 mW               22.6 mW
clock skew, slow corner                   0.418 ns              0.443 ns
accumulate loop, setup / hold             +0.198 / +0.134 ns    +0.117 / +0.129 ns
flops                                     7,915                 7,914
placed cells                              87,815                88,314
standard-cell area                        1,278,932 um2         1,289,474 um2
placed utilization                        60.37%                60.75%
wire length                               4,353,099 um          4,381,400 um
========================================  ====================  ====================

Release 1.0's worst path ran from ``coef_write`` at the north pins to the
word mux at the west end and back (+0.006 ns). With the word select in a
register of its own, the coefficient port's registers close at +0.204 ns and
the worst path is the accumulator file's entry select, from
``gen_entry[0].mux_select[0]`` to bit 20 of entry 8 (+0.070 ns). The
specification's section on the floorplan gives the routes between units and
the twenty worst paths of this run.

Not checked here
----------------

* The flow's global route estimate against the routed layout was not
  correlated again (run r5 did it for release 1.0).
* The bench's simulation took 41.1 s in all in this sign-off, with a release
  flow running beside it; it was not timed alone.
