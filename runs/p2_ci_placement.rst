p2: placement after the reset fixes and the lane rounding
=========================================================

The flow as ``.ci/run`` runs it, on a clean clone of commit a4779b4 (bench
passing, lane rounding by carry select), through detailed placement, 8
threads. The whole CI script took 20 minutes (``real 20m4s``): the model tests
and the sign-off bench, coverage and mutants about 8, the flow about 12.

Results::

    Design area 1622482 um^2 56% utilization.
    slow corner: worst setup slack -1.277 ns, total negative slack -173.808 ns
    accumulate_loop_setup_slack_ns 0.271
    floorplan check passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    SIGNOFF PARTIAL tansy_dpd (not signed off): 3 passed

Worst endpoints by group (``flow/report_endpoint_groups.tcl``)::

    u_solver.u_divider     102 endpoints  -1.277 from u_solver.accumulator_re[39]
    u_condition             60 endpoints  -0.992 from u_condition.corrected_im[5]
    gen_lane.u_lane         19 endpoints  -0.878 from gen_lane[1].u_lane.product_im_im[1]
    u_solver.u_scaler       38 endpoints  -0.527 from u_solver.u_scaler.value_0[33]
    u_solver.gen_next      178 endpoints  -0.372 from u_solver.u_scaler.result[1]
    u_solver                 8 endpoints  -0.064 from u_solver.result_re[0]
    u_solver.u_multiplier    3 endpoints  -0.029 from u_solver.u_multiplier.sum_1[2]

========================  ========  ========
                          p1        p2
========================  ========  ========
WNS (ns)                  -1.470    -1.277
TNS (ns)                  -110.5    -173.8
lane L3 (ns)              -1.470    -0.878
accumulate loop (ns)      +0.181    +0.271
========================  ========  ========

The carry select took 0.6 ns off the lane, but the lane still misses, and the
total got worse because the reset fixes and the new divider paths moved
placement. The remaining misses are all arithmetic stages that ABC's area
script maps as long chains: the divider's start (negation and shift of the
numerator), the conditioning unit's gain multiply and error, the lane's sum,
and the solver's scaler. They need more pipeline stages in the RTL, which is
the next change.
