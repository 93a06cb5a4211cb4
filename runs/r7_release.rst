r7: release 1.0, one `make signoff --release` from a clean checkout
==================================================================

Commit 88fb316, cloned afresh with an empty build folder, then ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release``. The flow took 62 minutes to the final
database and 77 with the views, the own checks 10 minutes, and the sign-off
run 39 minutes with ``-j 4``. The whole command took 2 hours 6 minutes.

Own checks
----------

::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop      setup +0.198 ns (slow), hold +0.134 ns (fast)
    PASS floorplan            starting utilization 52.60%, placed 60.37%
    PASS timing_model         0 figures outside 2% or 10 ps at either corner
    5 passed, 0 failed

Sign-off
--------

::

    PASS  rebuilt      10 of 10 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: bench_update_cycles=36441 synth_cells=1.3574e+05 die_area_um2=2.8677e+06
    core_area_um2=2.7743e+06 cell_area_um2=1.2789e+06 wire_length_um=4.3531e+06
    power_mw=73.828 period_ns=7.407 setup_slack_ns=0.006209 hold_slack_ns=0.13001 ...
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

The release bars compared the run's figures with run r5's record and found
all 16 equal. Every figure of the report equals run r5's except the bench's
simulation time (29.8 s against 31.7 s):

.. list-table::
   :header-rows: 1

   * - group
     - figure
   * - timing
     - setup +0.006 ns at the slow corner (``u_coef_port.coef_write`` to
       ``coef_data[3]``), hold +0.130 ns at the fast corner, both modes, TNS 0
   * - electrical
     - 0 slew, capacitance or fanout misses at every corner and mode, worst
       slew ``A_WEN`` of a feedback SRAM at 0.411 ns against 0.595 ns
   * - ir
     - 0.097% (1.16 mV) on ``VDD``, 0.211% (2.53 mV) on ``VSS``, against 3%
   * - goals
     - die 3386.88 x 846.72 um (2,867,739 um2), the frozen outline
   * - power
     - 73.8 mW at the workload, 21.7 mW of it in the clock network

The flow repeated run r5 exactly. The final DEF, the netlist, the LEF and the
SDC and pin-order views are byte for byte those of r5 and r6, and every view
under ``views/`` equals the one this run built. The GDS and SPEF files differ
from r6's only in their dates.

Nothing failed, and nothing was skipped beyond what the notes above say.
