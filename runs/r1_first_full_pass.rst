r1: first pass to GDS and a whole sign-off run
===============================================

The RTL of commit 27bd4bd with the back-end stages of commit 685a163, taken
from the p4 netlist through scan stitching, the clock tree, global and
detailed routing, GDS and the views, 8 threads. It was run to learn every
failing check, with setup still short at global route. Two steps were not
the committed flow: the antenna rounds after detailed routing, whose first
version failed (below), were rerun from the global-route database with the
fix, and the 48 clock nets that shared their buffer's name were renamed on
the routed database by a one-off script before the views were written. The
sign-off run took 68 minutes with ``-j 4``.

Stages, slow-corner setup and fast-corner hold as the flow reads them::

    stage                  WNS (ns)  TNS (ns)   hold (ns)  notes
    clock tree             -0.486               +0.045     estimated parasitics
    global route           -1.064    -82.321    +0.050     overflow 0, 88,600 cells
    detailed route                                          0 violations after 5 iterations, 20 min
    extracted (nominal)    -0.397               -0.019

Sign-off, ``signoff run signoff/tansy_dpd.toml -j 4``::

    FAIL  crossings    1 of 3 items passed
    FAIL  electrical   17 of 19 items passed
    FAIL  slack        32 of 36 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL tansy_dpd (not signed off): 26 passed; failed: crossings, slack, electrical, record

Every other check passed: lock, design, size, structure, placement, equiv,
lvs, grid, parasitics, corners, macros, power (76.8 mW), bench 16 of 16,
constrained, clocks, exceptions, sdc, routing, antenna, coverage, ir (0.09%
on VDD and 0.10% on VSS, fed at the TopMetal2 crossings of a 150 um pitch),
gatesim 24 of 24, drc, mutants and rtl.

Timing by mode and corner (sign-off's extraction, max RC slow, min RC fast)::

    mode   corner  setup WNS   setup TNS   hold WNS
    func   slow    -0.507      -7.374      -0.045
    func   typ     +2.393       0.000      -0.027
    func   fast    +3.188       0.000      -0.027
    shift  slow    +5.101       0.000      +0.119
    shift  typ     +5.865       0.000      +0.058
    shift  fast    +6.283       0.000      +0.019

Of the 44 failing setup endpoints, 38 were in the solver (11 in the divider's
negation of the held numerator, 12 in the gain and its smoothing ``f`` and
``g``, 6 in the scaler's exponent, 4 in the next set), 4 in the conditioning
unit's gain products and one each in the sequencer, a lane and the basis
unit. The hold misses were three SRAM data and write-enable pins. The slew
miss was one SRAM data pin, 0.653 ns against the macro's 0.595 ns.

The project's own checks on the routed layout: the scan shift passed all
eight chains, the floorplan check passed, and the accumulate loop gave
+0.077 ns of setup at the slow corner and +0.064 ns of hold at the fast one.
The four-state run failed: ``scan_out[2]`` to ``[6]`` were unknown after
reset, since those chains end on flops without a reset and the port followed
the last flop in functional mode.

What followed
-------------

* The first antenna round after detailed routing stopped with DPL-0036: the
  fill left no room for 19 diodes. The fill is now taken out for each round.
* The timing report of the detailed-route stage read +0.484 ns, because
  the extraction annotated neither corner. The extraction is now written per
  corner, scaled as sign-off scales it, and read back.
* Crossing entries for the packet bridge (Gray pointers, handshake levels,
  FIFO words as qualified, ``fab_rst_n`` as a reset): ``--only crossings`` on
  this database then passed 8 of 8.
* ``scan_out`` is gated by ``scan_mode``; clock nets no longer take their
  buffer's name.
* Hold is repaired at global route with 0.15 ns to spare, and slew with 25%.
* An ECO stage on the routed database. On this database it took fast hold
  from -0.027 to +0.032 ns with 119 nets rerouted and no routing violation,
  but the divider's path came out at -0.853 ns, worse than the -0.507 ns it
  started from (a fresh extraction of the ECO database gave the same), with
  every stage of the path slower by 0.01 to 0.08 ns. The cause was not found.
  The ECO stage now runs only for hold, slew or capacitance misses, and
  repairs no setup.
* The solver was repipelined (commit c024340).
* ``runs/signoff.csv`` must be written by a run with ``--record``.
