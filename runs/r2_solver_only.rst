r2: the repipelined solver, stopped at global route
===================================================

Commit c024340 (the solver repipelined, the datapath as in r1), the whole flow
from synthesis with the fixes that followed r1, 8 threads. It was stopped
during the repair at global route, once the datapath's carry-save stages had
passed their bench, so that the next run would carry both.

Synthesis gave 70,336 cells without the synthesis buffers and 1,137,196 um2
with scan flops, 52.37% of the r1 outline.

Slow-corner setup and fast-corner hold as the flow reads them::

    stage                            WNS (ns)  TNS (ns)   hold (ns)  accumulate loop (ns)
    detailed placement (ideal)       -0.259    -0.259     -0.140     +0.265
    clock tree                       -0.411    -1.006     +0.037     +0.168
    global route, before repair      -0.833    -211.843   -0.076     -0.370

Against r1, the clock tree stage gained 0.075 ns of WNS. At global route,
before its repair, the lanes led the failing endpoints (for example
``gen_lane[1].u_lane.product_re[20]`` at -0.763 ns in the placement repair),
and the accumulate loop read -0.370 ns, which the datapath change that followed
addresses by selecting the solver's write data once per lane.
