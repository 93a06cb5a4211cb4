p4: the divider's shift in a cycle of its own
=============================================

The CI script on a clean clone of commit 27bd4bd, 8 threads, 18 minutes
(``real 18m26s``). The only change from p3 is the divider: the magnitude of
the held numerator is registered, and the shift of the start remainder takes
the next cycle.

Function, from the same run::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 382 s
    figures: bench_update_cycles=36319, lines 98.2%, branches 97.1%,
             mutants 29 of 30 and 19 of 20

Synthesis: 143,538 cells, 74,427 of them buffers and ties, so 69,111 logic
cells and 7,847 flops. Die 3477.60 x 869.40 um, starting utilization 51.78%.

Placement::

    global placement    worst setup slack -0.876 ns, total negative slack -170.512 ns
    detailed placement  worst setup slack -0.136 ns, total negative slack -0.487 ns
    accumulate_loop_setup_slack_ns 0.117
    floorplan check passed
    PASS  constrained, sdc, exceptions (signoff --early)

Worst endpoints by group::

    u_solver.u_divider   6 endpoints  -0.136 from u_solver.u_divider.numerator_held[0]
    u_condition          1 endpoint   -0.036 from u_condition.gain_low_product[0][1]

==========================  ========  ========
                            p3        p4
==========================  ========  ========
WNS (ns)                    -0.397    -0.136
TNS (ns)                    -3.349    -0.487
failing endpoints           22        7
accumulate loop (ns)        +0.213    +0.117
update cycles               36,274    36,319
==========================  ========  ========

The placed design is now within 2% of the period at the slow corner, with ideal
clocks. What is left is the divider's 49-bit negation of the held numerator
(six endpoints) and one conditioning product. The accumulate loop keeps
+0.117 ns; it moves by about 0.1 ns from run to run with placement, and has
no exception.

SRAM read paths (R11), through every ``A_DOUT`` pin into the bank output
registers, slow corner, ideal clocks::

    u_capture.gen_bank[2].composite_data[25]$_DFF_P_/D    6.85    5.40    1.45 (MET)
    u_capture.gen_bank[3].composite_data[25]$_DFF_P_/D    6.85    5.40    1.45 (MET)
    u_capture.gen_bank[3].feedback_data[17]$_DFF_P_/D     6.85    5.40    1.45 (MET)

The read leaves 1.45 ns, against the plan's 1.32 ns estimate before wires and
skew; the bank registers sit within 35 um of their pins. The SRAM clock pins'
skew to the bank registers comes with the clock tree.

Not run: hold, the clock tree, routing.
