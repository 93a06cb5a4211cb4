p3: placement with the pipelined arithmetic
===========================================

The CI script on a clean clone whose RTL is that of commit 2c42ff6 (the
divider, gain smoothing, scaler and conditioning unit pipelined), 8 threads,
18 minutes in all (``real 18m4s``).

Function, from the same run::

    PASS  bench        16 of 16 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 359 s
    figures: bench_update_cycles=36274

Synthesis: 143,530 cells, of which 74,383 are buffers and ties, so 69,147 logic
cells and 7,797 flops. The floorplan derived from it is a die of 3477.60 x
869.40 um (core 3457.44 x 846.72 um, 224 rows) at 51.93% starting utilization.

Placement::

    global placement    worst setup slack -1.037 ns, total negative slack -97.344 ns
    detailed placement  worst setup slack -0.397 ns, total negative slack -3.349 ns
    accumulate_loop_setup_slack_ns 0.213
    floorplan check passed
    PASS  constrained, sdc, exceptions (signoff --early)

Worst endpoints by group::

    u_solver.u_divider   10 endpoints  -0.397 from u_solver.u_divider.numerator_held[2]
    u_condition          11 endpoints  -0.201 from u_condition.corrected_re[36]
    gen_lane.u_lane       1 endpoint   -0.123 from gen_lane[0].u_lane.product_im_re[1]

==========================  ========  ========  ========
                            p1        p2        p3
==========================  ========  ========  ========
WNS (ns)                    -1.470    -1.277    -0.397
TNS (ns)                    -110.5    -173.8    -3.349
failing endpoints           318       408       22
accumulate loop (ns)        +0.181    +0.271    +0.213
update cycles               --        36,229    36,274
==========================  ========  ========  ========

The pipelining took 0.88 ns off the worst path and 170 ns off the total. The
design is 0.027 ns short of the 5% mark (-0.37 ns) that the trial netlist
aims for. The divider's held numerator into its first step, the conditioning
unit's corrected product into the error, and one lane product remain; the
standalone arrivals of these stages are 4.5 to 4.7 ns, so the rest is placement
wire and the scan flops. ABC's area script turns some carry selects back into
ripple chains (seen in the conditioning unit's C6 stage).

Not run: hold, clock tree, routing. The divider's extra cycle per division and
the gain smoothing's extra cycle add 45 cycles to an update.

A second detailed placement from the same global placement, with
``repair_timing`` allowed its last-gasp sizing (``-skip_last_gasp`` removed),
ended exactly where the first did (``worst setup slack -0.397 ns, total
negative slack -3.349 ns``), so the flag stays and the remaining paths are left
to the RTL.
