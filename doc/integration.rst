Tansy-DPD integration notes
===========================

``tansy_dpd`` is one flat IHP SG13G2 hard macro with two clocks (``clk`` at
135 MHz and ``fab_clk`` at 50 MHz), two active-low resets and eight scan
chains. These notes give what the chip needs to place, supply, clock, time and
test it. The ports, the packet protocol and the registers are in the interface
notes (Tansy-DPD interface). Every figure below is from run r4, the build of
commit db1b2c8 from a clean checkout by ``make signoff``, unless it says
otherwise. They will be taken again from the final run.

Views
-----

``make views`` writes the views from the final database into
``build/flow/views``. The small ones are committed under ``views/``, each with
a first comment line that names the script that wrote it, and sign-off
compares each committed file with the one just built.

=================================  ============================================  =========
file                               contents                                      committed
=================================  ============================================  =========
``build/flow/6_final.gds``         the layout, kit cells and SRAMs included      no
``tansy_dpd.lef``                  abstract with pins and obstructions           yes
``tansy_dpd_slow.lib``             timing model, 1.08 V, 125 C, mode ``func``    yes
``tansy_dpd_fast.lib``             timing model, 1.32 V, -40 C, mode ``func``    yes
``tansy_dpd.v``                    final netlist                                 no
``tansy_dpd_slow.spef``,           parasitics, one extraction scaled to each     no
``tansy_dpd_fast.spef``            corner
``tansy_dpd_func_slow.sdc`` and    constraints of each mode at each corner as    yes
three more (``func``, ``shift``)   sign-off applies them
``tansy_dpd_pins_north.txt``       pin order of the north edge, west to east     yes
``tansy_dpd_pins_south.txt``       pin order of the south edge, west to east     yes
``tansy_dpd_scan_chains.txt``      clock, ports, length and flop order of each   yes
                                   chain
=================================  ============================================  =========

Each timing model is written in a session that has only its own corner
loaded, from the functional SDC without a driving cell on the inputs, since
``write_timing_model`` would count that cell into every arc. The script stops
if the constraints it reads still set one. The fast SRAM view is the kit's
-55 C one, as the kit has none at -40 C. The SDC files differ between corners
only in the register that the port delays refer to, which is picked at each
corner as sign-off picks it.

The models carry the block's timing as sign-off times it, with the SDC's 5%
derates (0.95 early, 1.05 late, on cell and net delays). ``write_timing_model``
leaves the derates out, so the flow keeps only its pins, their capacitance and
their arcs, and takes every figure again from flat timing of the final netlist
with its SPEF and the derates. These are setup and hold at each input, the
early and late insertion of each clock, and clock to output with the output
slew at eight loads. Without the derates the same measurement gives
``write_timing_model``'s own setup, hold and insertion to 1 ps, and the script
stops if it does not.

* The chip must not derate the block's arcs again. It sets the derates of the
  block's instance to 1.0 (``set_timing_derate -early 1.0`` and ``-late 1.0``
  on the instance, for cell delays and checks) and keeps its own derates on
  its cells and nets, the nets at the block's pins included.
* An output pin's capacitance is the block's own wire from the cell that drives
  the pin to the pin. In run r4 it is at most 0.065 pF on ``coef_*``
  (``coef_data[7]`` in the slow model, 0.051 pF in the fast one), against
  0.17 pF in run r3, and at most 0.059 pF on the packet outputs. Each
  clock-to-output table is indexed by the whole load of the net, with that
  capacitance in it, as the chip's STA adds it. The tables run from the pin's
  capacitance alone to 1.2 pF, where the port buffer's own table ends.
* Setup and hold assume an ideal edge at the input pin, since the models are
  written without a driving cell.

``scripts/check_timing_model.py`` compares both models with flat timing that
it runs itself on the final netlist, the SPEF and the functional SDC, at loads
between the tables' points. Its tolerance is 2% or 10 ps. On the run r4
database the check fails at the fast corner. Three clock-to-output figures are
outside the tolerance, all on falling ``pkt_out_data`` outputs with 1 pF, where
the model is up to 0.022 ns below flat timing (0.942 against 0.965 ns on
``pkt_out_data[3]``). The model is then optimistic for setup at the chip's
receiving register. Every other figure agrees. Setup and hold agree to 0.1 ps,
and clock to output on ``coef_*`` to 0.003 ns at both corners.

Outline, pins and layers
------------------------

The block is 3386.88 x 846.72 um with its origin at the lower left, and its
core runs from (10.08, 11.34) to (3376.80, 835.38). It abuts the transmit path
on the north edge and the observation receiver on the south edge. The pin
positions below are those of run r4's abstract and pin order files.

=====  ===============================================  ========  ===================
edge   pins                                             layer     x or y (um)
=====  ===============================================  ========  ===================
north  ``tx_valid``, ``tx_data``, ``coef_*`` (70)        Metal4    x 1644.0 to 1743.4
south  ``fb_valid``, ``fb_data`` (33)                    Metal4    x 1670.4 to 1716.5
west   ``pkt_*``, clocks, resets, ``scan_*``             Metal3
=====  ===============================================  ========  ===================

The pin order files give each north and south pin with its x centre. Signals
use Metal1 to Metal5. The abstract blocks Metal1 to TopMetal1 over the full
height from x = 0 to 3376.80 um, the east end of the core. The east margin of
10.08 um is left open in the abstract, and run r4's GDS has no metal there,
only well and implant shapes of the core rows. TopMetal2 carries nothing of the
block and is left to the chip.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um
wide, 44 of ``VDD`` and 45 of ``VSS``, running the height of the core (y =
11.12 to 835.60 um, and 10.71 to 836.01 um for 23 of the ``VSS`` straps). Each
net's straps are 75.6 um apart, with the ``VSS`` straps halfway between the
``VDD`` straps. The first ``VSS`` strap is at x = 27.88 um and the first ``VDD``
strap at x = 65.68 um. The chip connects them from horizontal TopMetal2
straps.

The IR figures assume the chip feeds each rail where its TopMetal2 straps cross
the block's pins, with each rail's straps 150 um apart and the ``VSS`` straps
halfway between the ``VDD`` ones (``scripts/report_power_sources.py --pitch
150``). The chip's grid must feed the block at least that densely. The limit of
3% per rail is shared between the block and the chip, since their drops add.

===============================  ==================  ==========================
figure                           value               source
===============================  ==================  ==========================
power at the bench's workload    74.7 mW             run r4, sign-off power
static IR drop, ``VDD``/``VSS``  0.11% and 0.11%     run r4, sign-off ir
===============================  ==================  ==========================

Clocks
------

``clk`` enters at the middle of the west edge and runs along a trunk of
``buf_16`` to the centre of the core. A balanced tree spreads it from there to
eight taps, one in each eighth of the core, so its insertion delay is large.
``fab_clk`` stays at the west end. The models carry the insertion as clock tree
arcs.

===========  ======  ==========================  ==========================
clock        corner  insertion, min to max (ns)  mean at the registers (ns)
===========  ======  ==========================  ==========================
``clk``      slow    2.27 to 2.98                2.719
``clk``      fast    0.98 to 1.27                1.154
``fab_clk``  slow    0.45 to 0.70                0.705
``fab_clk``  fast    0.20 to 0.30                0.293
===========  ======  ==========================  ==========================

The insertion is from run r4's models, early at its minimum and late at its
maximum, from an ideal edge at the clock pin. The mean is from run r4's
sign-off clocks check.

The specification's port budgets (3.0 ns on ``tx_*`` and ``coef_*``, 3.3 ns on
``fb_*``, 9 ns on ``pkt_*``) count from the clock's mean arrival at the block's
registers, not from the clock pin. The SDC files therefore give each port delay
with a reference register whose clock arrives at that mean. The chip's clock
must reach the block's ``clk`` pin about one mean insertion earlier than it
reaches the chip registers that talk to the block, so that the two sides of
each port see the same edge. With the models this is automatic where the chip's
tree builder balances the block's ``clk`` pin as a sink with the model's
insertion.

Port timing
-----------

The table gives the figures of run r4's models for each port group, with the
derates and relative to the edge at the block's clock pin. Setup and hold are
the worst over the group's bits and both transitions. Clock to output is with
no load beyond the pin's own capacitance, and rises by 0.06 to 0.14 ns at the
slow corner and 0.03 to 0.06 ns at the fast one for each 0.1 pF that the chip
adds.

=======  ======  =======  ===============  ===============  ================
group    clock   corner   setup (ns)       hold (ns)        clock to output
                                                            (ns)
=======  ======  =======  ===============  ===============  ================
tx       clk     slow     -0.91            1.88
fb       clk     slow     -0.94            1.90
coef     clk     slow                                       3.59 to 4.90
pkt      fab     slow     2.41             0.04             1.18 to 1.57
scan_in  clk     slow     0.37             1.77
scan_in  fab     slow     0.75             -0.47
tx       clk     fast     -0.44            0.81
fb       clk     fast     -0.44            0.82
coef     clk     fast                                       1.50 to 2.00
pkt      fab     fast     0.89             0.03             0.50 to 0.64
scan_in  clk     fast     0.04             0.80
scan_in  fab     fast     0.30             -0.17
=======  ======  =======  ===============  ===============  ================

A large hold and a negative setup on ``tx`` and ``fb`` follow from the
insertion, since the block samples about 3 ns after the edge reaches its pin at
the slow corner. The ``scan_in`` pins of the ``clk`` chains have a positive
setup, because the first flop of a chain can sit far from its pin (2.9 mm for
``scan_in[6]`` in run r4). In mode ``func`` ``scan_out`` is held low and ``scan_en`` and
``scan_mode`` are constant, so the models give them no arcs. The reset inputs
carry only the bound of one core period that the SDC sets on them.

Resets
------

``rst_n`` resets the core domain and ``fab_rst_n`` the fabric half of the
packet bridge. Each is asserted asynchronously and released on its own clock
through a reset synchronizer. Both must be held low for at least 16 ``fab_clk``
periods (320 ns) with both clocks running, and they may overlap in any way and
be released in any order.

* ``rst_n`` alone lowers ``pkt_in_ready`` within 3 ``fab_clk`` cycles, then
  resets the core. Configuration, status and coefficients return to their
  reset values, the identity set is committed on the coefficient port, and a
  response that was cut ends with a ``CUT`` word. ``pkt_in_ready`` rises within
  8 ``fab_clk`` cycles of the release.
* ``fab_rst_n`` alone resets the fabric half at once. The core drops the words
  it had not decoded and any unfinished response, and an update and the
  coefficient port go on. ``pkt_in_ready`` rises within 8 ``fab_clk`` cycles
  of the release.
* Both together start the block as after power-up.

The interface notes (Tansy-DPD interface, section Resets) give each case to the
cycle.

Test
----

Every flop is a scan flop, in eight chains. ``scan_mode`` at 1 bypasses the
reset synchronizers, so that the reset pins reach the flops directly, and
disables the eight SRAMs (their memory enable is ANDed with ``scan_mode``
low), so no shift pattern reads or writes them. In the kit's model their
outputs then hold the last word read, and the bank registers that they feed
capture that word in a capture cycle.

=======  =========  ===========  ===============  ======================================
step     scan_mode  scan_en      resets           clocks
=======  =========  ===========  ===============  ======================================
shift    1          1            held high        the 20 MHz scan clock on ``clk`` and
                                                  ``fab_clk``
capture  1          0            as the pattern   one pulse, functional constraints
=======  =========  ===========  ===============  ======================================

=====  ===========  ==========
chain  clock        flops
=====  ===========  ==========
0-1    ``clk``      1,095 each
2-6    ``clk``      1,094 each
7      ``fab_clk``  254
=====  ===========  ==========

The chain lengths are those of run r4. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and ``tansy_dpd_scan_chains.txt`` lists its flops in order
from ``scan_in``. No chain changes clock, and none ends on a synchronizer's
first stage. Each ``scan_out`` is driven through an AND with ``scan_mode`` and
then a port buffer, so it is low outside test. Every clock gate takes ``scan_en`` on its test enable, so all gates are
open while the chains shift.

Each SRAM's BIST port is tied off: ``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` at 0, and ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM`` at 0. ``A_DLY`` is tied to 1 as the datasheet
asks, and the byte mask ``A_BM`` to all ones. The chip has no access to SRAM
BIST.

What is not signed off
----------------------

The block is not signed off. Run r4's sign-off fails its routing, drc, lvs,
parasitics, electrical and rebuilt checks. These are the open items of run r4
from the project's list of pending misses. The electrical check fails only on
a pending row for the ``scan_out`` port buffers that run r4 no longer needs.

* Eight nets of the ``clk`` trunk are open, each in two pieces, among them
  ``clk`` itself and ``clock_trunk_3_out``. They were whole after detailed
  routing and were broken when the ECO round routed again. LVS and the routing
  check fail on them. Five Metal3 and three Metal5 minimum-area errors of the
  drc check sit at the ends of the broken wires (y = 424 to 426 um).
* Those eight nets have partial parasitics at every corner. The clock
  insertion and the port timing above are taken with them, and will change
  when the nets are whole.
* The timing model check fails at the fast corner on three packet outputs, by
  up to 0.022 ns, as given above.
* The committed views are run r4's. The RTL and the flow changed after run r4,
  so the next run builds different views.
* The ``coef_*`` port buffers and port registers still sit away from their
  pins in run r4, which had no placement step for port cells. The flow's
  long-wire repair buffers the wires, so the cell that drives each pin is 127
  to 323 um from it, and the register is up to 1.5 mm from that cell
  (``coef_write``). These outputs carry up to 0.065 pF of the block's own
  wire, with at most 0.014 ns of wire delay at the pin at the slow corner
  (``coef_data[14]``). The models give that wire as pin capacitance.
* The models have one clock-to-output table for each transition, so the chip
  uses the same figure for hold as for setup at the outputs. At the slow
  corner flat timing of run r4 gives each ``coef_*`` output 0.34 to 0.47 ns
  less at its earliest than at its latest, and each packet output 0.11 to
  0.15 ns less. At the fast corner the spread is 0.14 to 0.19 ns and 0.05 to
  0.06 ns.
* The models cover mode ``func`` only. Scan timing at the chip is from the
  ``shift`` SDC files, for which no model is written.
