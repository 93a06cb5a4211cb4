Tansy-DPD integration notes
===========================

These notes are for placing the ``tansy_dpd`` macro in the linearizer chip. The
ports, the packet protocol and the registers are in the interface notes
(Tansy-DPD interface), and the outline is in the specification (Tansy-DPD
specification, section RTL freeze).

Views
-----

``make views`` writes the hand-off views to ``build/flow/views``, from the
final database ``build/flow/6_final.odb``.

=============================  ==================================================
file                           contents
=============================  ==================================================
``6_final.gds`` (in flow/)     the layout, kit cells and SRAMs included
``tansy_dpd.lef``              abstract with pins and obstructions
``tansy_dpd_slow.lib``         timing model, 1.08 V, 125 C
``tansy_dpd_fast.lib``         timing model, 1.32 V, -40 C
``tansy_dpd.v``                final netlist
``tansy_dpd_slow.spef``,       parasitics, one extraction scaled to each corner
``tansy_dpd_fast.spef``
``tansy_dpd_func.sdc``         constraints of mode ``func`` as sign-off reads them
``tansy_dpd_pins_north.txt``   pin order of the north edge, west to east, with x
``tansy_dpd_pins_south.txt``   pin order of the south edge, west to east, with x
=============================  ==================================================

Each timing model is written in a session that has only its own corner loaded,
since with both loaded the fast model took the slow corner's clock-to-output
times. The models are written without a driving cell on the inputs. The fast
SRAM view is the kit's -55 C one, as the kit has none at -40 C.

Edges and neighbours
--------------------

The transmit tap (``tx_*``) and the coefficient port (``coef_*``) leave on the
north edge, in the channel between composite banks 1 and 2, so that the
transmit-path neighbour reaches them in a straight line. The feedback
(``fb_*``) enters on the south edge in the same channel of the feedback row.
The packet stream, both clocks, both resets and the scan ports are on the west
edge. The pin order files give the neighbours' own pin order.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um wide
and 75.6 um apart as pairs. TopMetal2 is the chip's. The static IR drop of the
block was judged with the chip's supply fed where horizontal TopMetal2 straps
cross these pins, each rail's straps 150 um apart, the ``VSS`` straps halfway
between the ``VDD`` straps (``scripts/report_power_sources.py --pitch 150``
writes them into ``signoff/tansy_dpd.power.toml``). The chip's grid must feed
the block at least that densely. The IR-drop limit of 3% per rail is shared
between the block and the chip, so the chip's own drop adds to the block's.

Clocks and scan
---------------

``clk`` enters at the west edge and runs along a buffered trunk to the centre
before it fans out, so its insertion delay is large (see the run records). Port
timing counts from the mean clock arrival at the registers, and the timing
models carry the real arrival. ``fab_clk`` stays at the west end.

In mode ``shift`` both clock ports carry the scan clock, and ``scan_mode`` and
``scan_en`` are 1. Chains 0 to 6 are on ``clk`` and chain 7 on ``fab_clk``.
Each ``scan_out`` is driven through an AND with ``scan_mode``, so it is low
outside scan, as the RTL ties it. The chain order is written to
``build/flow/reports/scan_chains.txt``.
