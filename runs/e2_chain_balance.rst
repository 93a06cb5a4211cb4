e2: ECO 1 with balanced chains
==============================

Run e2 is ``make eco-layout NUM_CORES=8`` at commit fada1bc on the same base
as run e1, after the patch stage was changed to put each new flop into a
shortest chain of its clock. Only the ECO's stages ran: patch, detailed
route, one kept timing round and GDS (11:14 to 11:51).

* The six new flops went into chains 0, 1 and 3 to 6, which now hold 1,096,
  1,096 and 1,095 flops against release 1.0's 1,094 to 1,095.
* The own floorplan check on e2's final database passed
  (``floorplan check passed``), where it failed on e1's (chain 1 at 1,101).
* The flow's own figures after the round: setup +0.013 ns at slow, hold
  +0.071 ns at fast, no open or unrouted net, no slew or capacitance miss.

No sign-off run, no views and no other own check were run on e2. Its
nets_rerouted figure is not measured; the route stage is the same as e1's.
