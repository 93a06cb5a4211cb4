Tansy-DPD integration notes
===========================

``tansy_dpd`` is one flat IHP SG13G2 hard macro with two clocks (``clk`` at
135 MHz and ``fab_clk`` at 50 MHz), two active-low resets and eight scan
chains. These notes give what the chip needs to place, supply, clock, time and
test it. The ports, the packet protocol and the registers are in the interface
notes (Tansy-DPD interface). The figures are those of release 1.0 (commit
88fb316). Figures read from the committed views (abstract, timing models, pin
order, scan chains and SDC) are those of its build. Figures of the sign-off
checks (power, IR drop, the clocks' mean arrival and port skew) are named by
run. Runs r5, r6 and r7 (the release run) have the same layout, netlist and
views, and the release run's sign-off gave every figure of run r5's record
again.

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
slew at 8 to 20 loads for each output. The loads start at fixed fractions of
the table's range, and a gap is halved wherever flat timing at its middle is
more than 2 ps off the line between its ends, down to gaps of 2 fF. Without
the derates the same measurement gives ``write_timing_model``'s own setup,
hold and insertion to 1 ps, and the script stops if it does not.

* The chip must not derate the block's arcs again. It sets the derates of the
  block's instance to 1.0 (``set_timing_derate -early 1.0`` and ``-late 1.0``
  on the instance, for cell delays and checks) and keeps its own derates on
  its cells and nets, the nets at the block's pins included.
* An output pin's capacitance is the block's own wire from the cell that drives
  the pin to the pin. The port buffers and port registers are held at their
  pins through global placement, so in run r6 it is at most 0.011 pF on
  ``coef_*`` (``coef_data[30]`` in the slow model, 0.009 pF in the fast one)
  and at most 0.012 pF on the packet outputs (``pkt_out_data[11]``), against
  0.065 pF in run r4. Each
  clock-to-output table is indexed by the whole load of the net, with that
  capacitance in it, as the chip's STA adds it. The tables run from the pin's
  capacitance alone to 1.2 pF, where the port buffer's own table ends.
* Setup and hold assume an ideal edge at the input pin, since the models are
  written without a driving cell.

``scripts/check_timing_model.py`` compares both models with flat timing that
it runs itself on the final netlist, the SPEF and the functional SDC, at loads
between the tables' points. Its tolerance is 2% or 10 ps. With the committed
models on run r5's database the check passes at both corners, with 0 of 580
figures outside the tolerance. Setup and hold agree to 0.1 ps. Clock to output
in the models is at most 0.004 ns below flat timing on the packet outputs and
0.002 ns below it on ``coef_*``.

Release 1.1 (ECO 1)
-------------------

Release 1.1 is release 1.0's layout with ECO 1, released from commit 9d735a5
by run r9 (release notes, section Tansy-DPD release 1.1). These notes give
only what changes for the chip. The abstract, its pins and the pin order stay
release 1.0's: runs e1, e3 and r9 wrote a LEF and pin order files byte for
byte release 1.0's. ``views/1.1`` holds release 1.1's views, which run r9
rebuilt byte for byte.

* ``STATUS`` gains bit 6, ``saturated`` (interface notes, section Saturation
  flag). No port changes.
* The six new flops join the chains on ``clk``, into the shortest ones, so the
  chains on ``clk`` hold 1,095 or 1,096 flops, against 1,094 or 1,095 in
  release 1.0. The chain view of release 1.1
  gives the order.
* Each corner gets an early model beside the late one, and mode ``shift``
  gets a pair of its own. The late models of mode ``func`` keep release 1.0's
  names (``tansy_dpd_slow.lib``, ``tansy_dpd_fast.lib``). The early ones
  (``tansy_dpd_slow_early.lib``, ``tansy_dpd_fast_early.lib``) differ only in
  their clock-to-output tables, which give the earliest arrival with the
  SDC's early derate. Mode ``shift`` has ``tansy_dpd_shift_slow.lib`` and
  ``tansy_dpd_shift_slow_early.lib``, and the same pair at the fast corner,
  with ``scan_in`` setup and hold and ``scan_out`` clock to output at the 20
  MHz scan clock. ``flow/early_and_shift_models.tcl`` writes them, one session
  for each corner and mode.

Liberty has no pair of early and late tables for one arc that every timer
reads, but every timer reads a pair of libraries for its min and max analysis.
In OpenSTA and OpenROAD the chip reads the late model with ``read_liberty
-max`` and the early one with ``-min``. Both libraries of a pair have the same
cell, pins, arcs, setup, hold and insertion, so the timer matches them arc by
arc. A flow that reads only the late model checks hold at the outputs with the
latest clock to output, which on release 1.0's database is 0.31 to 0.38 ns
late on ``coef_*`` and 0.11 to 0.18 ns late on the packet outputs at the slow
corner. The chip times its scan shift through the block with the shift pair
in place of the ``func`` pair. ``scripts/check_timing_model.py
--early-and-shift`` compares all eight models with flat timing of their own
mode, within 2% or 10 ps.

Outline, pins and layers
------------------------

The block is 3386.88 x 846.72 um with its origin at the lower left, and its
core runs from (10.08, 11.34) to (3376.80, 835.38). It abuts the transmit path
on the north edge and the observation receiver on the south edge. The pin
positions below are those of run r6's abstract and pin order files.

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
10.08 um is left open in the abstract, and run r5's GDS has no metal there,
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

===============================  ==========================  ======================
figure                           value                       source
===============================  ==========================  ======================
power at the bench's workload    73.8 mW                     run r5, sign-off power
clock network's share            21.7 mW                     run r5, sign-off power
static IR drop, ``VDD``          0.097% (1.16 mV)            run r5, sign-off ir
static IR drop, ``VSS``          0.211% (2.53 mV)            run r5, sign-off ir
===============================  ==========================  ======================

The power is at the typical corner, with the activity of a simulation without
cell delays, so glitch power is left out. The IR drop is static.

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
``clk``      slow    2.27 to 2.98                2.756
``clk``      fast    0.99 to 1.29                1.183
``fab_clk``  slow    0.47 to 0.69                0.676
``fab_clk``  fast    0.20 to 0.30                0.284
===========  ======  ==========================  ==========================

The insertion is from run r6's models, early at its minimum and late at its
maximum, from an ideal edge at the clock pin. The mean is the clock arrival of
run r5's sign-off. In that sign-off every port register lies within 0.066 ns of
its clock's mean in mode ``func`` and within 0.116 ns in mode ``shift``, both
at the slow corner. The worst slew at a clock pin is 79 ps at the typical
corner.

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

The table gives the figures of run r6's models for each port group, with the
derates and relative to the edge at the block's clock pin. Setup and hold are
the worst over the group's bits and both transitions. Clock to output is with
no load beyond the pin's own capacitance. Up to 1.2 pF it rises on average by
0.10 to 0.12 ns at the slow corner and 0.04 to 0.06 ns at the fast one for
each 0.1 pF that the chip adds, with a step at some loads (see the last
section).

=======  ======  =======  ===============  ===============  ================
group    clock   corner   setup (ns)       hold (ns)        clock to output
                                                            (ns)
=======  ======  =======  ===============  ===============  ================
tx       clk     slow     -1.32            1.89
fb       clk     slow     -1.40            1.93
coef     clk     slow                                       3.30 to 3.95
pkt      fab     slow     2.42             0.11             1.20 to 1.85
scan_in  clk     slow     0.21             2.02
scan_in  fab     slow     0.11             0.13
tx       clk     fast     -0.61            0.83
fb       clk     fast     -0.64            0.85
coef     clk     fast                                       1.42 to 1.69
pkt      fab     fast     0.90             0.07             0.50 to 0.78
scan_in  clk     fast     -0.04            0.89
scan_in  fab     fast     0.02             0.07
=======  ======  =======  ===============  ===============  ================

A large hold and a negative setup on ``tx`` and ``fb`` follow from the
insertion, since the block samples about 2.8 ns after the edge reaches its pin
at the slow corner. The ``scan_in`` pins of the ``clk`` chains have the largest
setup of the ``clk`` inputs, because the first flop of a chain can sit far from
its pin (2.6 mm east of ``scan_in[6]`` in run r6). In mode ``func``
``scan_out`` is held low and ``scan_en`` and ``scan_mode`` are constant, so the
models give them no arcs. The reset inputs
carry only the bound of one core period that the SDC sets on them.

Resets
------

``rst_n`` resets the core domain and ``fab_rst_n`` the fabric half of the
packet bridge. Each is asserted asynchronously and released on its own clock
through a reset synchronizer. Both must be held low for at least 16 ``fab_clk``
periods (320 ns) with both clocks running, and they may overlap in any way and
be released in any order.

* ``rst_n`` alone lowers ``pkt_in_ready``, then resets the core. Words can
  still be taken at the first three ``fab_clk`` edges after ``rst_n`` falls,
  or four where the synchronizer's first stage resolves late, and at none
  after. Configuration, status and coefficients return to their reset values,
  the identity set is committed on the coefficient port, and a response that
  was cut ends with a ``CUT`` word. ``pkt_in_ready`` rises within 8
  ``fab_clk`` cycles of the rising edge of ``rst_n``.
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
capture  1          0            held high        one pulse of ``clk`` or of
                                                  ``fab_clk``, never both
=======  =========  ===========  ===============  ======================================

=====  ===========  ===========  ===========
chain  clock        release 1.0  release 1.1
=====  ===========  ===========  ===========
0-1    ``clk``      1,095 each   1,096 each
2      ``clk``      1,095        1,095
3-6    ``clk``      1,094 each   1,095 each
7      ``fab_clk``  254          254
=====  ===========  ===========  ===========

The chain lengths of release 1.0 are those of run r6, and both columns are
those of run r9's floorplan check. Chain ``n`` runs from ``scan_in[n]`` to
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

Release 1.0 passes sign-off with the release bars and an empty pending list
(run r7, SIGNOFF PASS, 31 checks passed). Nothing that sign-off checks is open.

Sign-off leaves these parts unchecked.

* The SRAMs are black boxes in DRC and LVS, density is not checked, and the
  kit's extra DRC rules are not run on a block of over 10,000 cells. The
  router's own checker skips some ``LEF58_ENCLOSURE`` rules of the LEF.
* Equivalence compares the netlist with the RTL with ``scan_en`` and
  ``scan_mode`` at 0 and leaves ``scan_out`` out. The chains are covered by
  the flow's own shift simulation through every chain instead.
* The power leaves out glitch power, and the IR drop is static only.

The models have these known limits.

* Each output has one clock-to-output table for each transition, with the
  latest figure, so the chip uses the same figure for hold as for setup at the
  outputs. At the slow corner flat timing of run r5's netlist and parasitics
  gives each ``coef_*`` output 0.31 to 0.38 ns less at its earliest than at its
  latest, and each packet output 0.11 to 0.18 ns less. At the fast corner the
  spread is 0.14 to 0.16 ns and 0.05 to 0.07 ns.
* Flat timing of a port buffer's output steps up where OpenSTA's delay
  calculator stops reducing the load to an effective capacitance. In the release's
  models clock to output rises by up to 0.070 ns at the slow corner and
  0.078 ns at the fast one between two loads 4 fF apart (``pkt_out_data[19]``
  falling at 1.14 pF), and by up to 0.062 ns on ``coef_*``. Steps of more
  than 0.01 ns within 6 fF lie between 0.22 and 1.19 pF, on 36 of the 72
  outputs at the slow corner and on 48 at the fast one. The generator follows
  them with extra load points, so the models agree with flat timing there. A
  chip tool with another delay calculator can differ from the models by up to
  the step near those loads.
* The models cover mode ``func`` only. Scan timing at the chip is from the
  ``shift`` SDC files, for which no model is written.
