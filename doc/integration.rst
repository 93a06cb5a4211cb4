Tansy-DPD integration notes
===========================

``tansy_dpd`` is one flat IHP SG13G2 hard macro with two clocks (``clk`` at
135 MHz and ``fab_clk`` at 50 MHz), two active-low resets and eight scan
chains. These notes give what the chip needs to place, supply, clock, time and
test it. The ports, the packet protocol and the registers are in the interface
notes (Tansy-DPD interface). The figures are those of release 1.4. Run r15 is
its record run, and run r16, a rebuild of the same sources from a clean
checkout, is its release run. Figures read from the committed views (abstract,
timing models, pin order, scan chains and SDC) are those of run r15's build,
which wrote each committed file byte for byte. Figures of the sign-off checks
(power, IR drop, the clocks' mean arrival and port skew) are those of run
r15's sign-off. Figures measured on run r15's final database or GDS say so.

Views
-----

``make views`` writes the views from the final database into
``build/flow/views``. The small ones are committed under ``views/``, each with
a first comment line that names the script that wrote it, and sign-off
compares each committed file with the one just built.

==================================  ===============================  =========
file                                contents                         committed
==================================  ===============================  =========
``build/flow/6_final.gds``          the layout, kit cells and SRAMs  no
                                    included
``tansy_dpd.lef``                   abstract with pins and           yes
                                    obstructions
``tansy_dpd_slow.lib``              timing model, 1.08 V, 125 C,     yes
                                    mode ``func``, late
``tansy_dpd_slow_early.lib``        the same, early                  yes
``tansy_dpd_fast.lib``              timing model, 1.32 V, -40 C,     yes
                                    mode ``func``, late
``tansy_dpd_fast_early.lib``        the same, early                  yes
``tansy_dpd_shift_slow.lib``        timing model, 1.08 V, 125 C,     yes
                                    mode ``shift``, late
``tansy_dpd_shift_slow_early.lib``  the same, early                  yes
``tansy_dpd_shift_fast.lib``        timing model, 1.32 V, -40 C,     yes
                                    mode ``shift``, late
``tansy_dpd_shift_fast_early.lib``  the same, early                  yes
``tansy_dpd.v``                     final netlist                    no
``tansy_dpd_slow.spef``,            parasitics, one extraction       no
``tansy_dpd_fast.spef``             scaled to each corner
``tansy_dpd_func_slow.sdc`` and     constraints of each mode at      yes
three more (``func``, ``shift``)    each corner as sign-off
                                    applies them
``tansy_dpd_pins_north.txt``        pin order of the north edge,     yes
                                    west to east
``tansy_dpd_pins_south.txt``        pin order of the south edge,     yes
                                    west to east
``tansy_dpd_scan_chains.txt``       clock, ports, length and flop    yes
                                    order of each chain
==================================  ===============================  =========

Each corner has a late and an early model of each mode. The two models of a
pair have the same cell, pins, arcs, setup, hold and insertion, and differ
only in their clock-to-output tables. The late model gives the latest arrival
with the SDC's late derate, and the early model the earliest arrival with the
early derate. The pair of mode ``shift`` adds ``scan_out`` clock to output at
the 20 MHz scan clock. ``flow/timing_model.tcl`` writes the late models of
mode ``func`` and ``flow/early_and_shift_models.tcl`` the other six, each in a
session that has only its own corner and mode loaded.

Liberty has no pair of early and late tables for one arc that every timer
reads, but every timer reads a pair of libraries for its min and max analysis.
In OpenSTA and OpenROAD the chip reads the late model with ``read_liberty
-max`` and the early one with ``-min``, and the timer matches them arc by arc.
The chip times its scan shift through the block with the ``shift`` pair in
place of the ``func`` pair. A flow that reads only the late model checks hold
at the outputs with the latest clock to output. In run r15's models, with no
load beyond the pin, that is 0.34 to 0.39 ns later than the earliest on
``coef_*`` and 0.10 to 0.15 ns later on the packet outputs at the slow corner,
and 0.15 to 0.16 ns and 0.04 to 0.06 ns later at the fast corner.

The models are written from the SDC of their mode without a driving cell on
the inputs, since ``write_timing_model`` would count that cell into every arc.
``flow/timing_model.tcl`` stops if the functional constraints still set one,
and ``flow/early_and_shift_models.tcl`` ignores the one that the ``shift`` SDC
sets. The fast SRAM view is the kit's -55 C one, as the kit has none at
-40 C. The SDC files differ between corners only in the register that the port
delays refer to, which is picked at each corner as sign-off picks it.

The models carry the block's timing as sign-off times it, with the SDC's 5%
derates (0.95 early, 1.05 late, on cell and net delays). ``write_timing_model``
leaves the derates out, so the flow keeps only its pins, their capacitance and
their arcs, and takes every figure again from flat timing of the final netlist
with its SPEF and the derates. These are setup and hold at each input, the
early and late insertion of each clock, and clock to output with the output
slew at 8 to 22 loads for each output in run r15's models. The loads of the
late models and of mode ``shift`` start at fixed fractions of the table's
range, and a gap is halved wherever flat timing at its middle is more than
2 ps off the line between its ends, down to gaps of 2 fF. The early models of
mode ``func`` start from the late model's loads and apply the same rule to the
earliest arrival, so their gaps go down to 1.2 fF in run r15. For the late
models and for mode ``shift``, the same measurement without the derates gives
``write_timing_model``'s own setup, hold and insertion to 1 ps, and the
scripts stop if it does not.

* The chip must not derate the block's arcs again. It sets the derates of the
  block's instance to 1.0 (``set_timing_derate -early 1.0`` and ``-late 1.0``
  on the instance, for cell delays and checks) and keeps its own derates on
  its cells and nets, the nets at the block's pins included.
* An output pin's capacitance is the block's own wire from the cell that drives
  the pin to the pin. The port buffers and port registers are held at their
  pins through global placement. In run r15's models the pin capacitance is
  at most 0.0083 pF on ``coef_*`` (``coef_data[30]`` in the slow model,
  0.0065 pF in the fast one) and at most 0.0077 pF on the packet outputs
  (``pkt_out_data[13]``, ``[24]`` and ``[25]``, 0.0061 pF in the fast
  model). Each clock-to-output table is indexed by the whole load of the net,
  with that capacitance in it, as the chip's STA adds it. The tables run from
  the pin's capacitance alone to 1.2 pF, where the port buffer's own table
  ends.
* Setup and hold assume an ideal edge at the input pin, since the models are
  written without a driving cell.

``scripts/check_timing_model.py`` compares the models with flat timing that it
runs itself on the final netlist, the SPEF and the SDC of each model's mode,
at loads between the tables' points. With ``--early-and-shift`` it compares
all eight models, and without it the late models of mode ``func``. Its
tolerance is 2% or 10 ps. Run r15's own checks ran it with
``--early-and-shift`` on run r15's database and its models, which are the
committed ones. The check passed for all eight models, with 0 figures outside
the tolerance on the 580 port arcs of each ``func`` model and the 596 of each
``shift`` model. Setup and hold agree to 0.1 ps. Clock to output in the models
is at most 0.002 ns below flat timing on ``coef_*``, on the packet outputs and
on ``scan_out``.

Outline, pins and layers
------------------------

The block is 3386.88 x 846.72 um with its origin at the lower left, and its
core runs from (10.08, 11.34) to (3376.80, 835.38). It abuts the transmit path
on the north edge and the observation receiver on the south edge. The pin
positions below are those of the committed abstract and pin order files.

=====  ===========================================  ======  ==================
edge   pins                                         layer   x or y (um)
=====  ===========================================  ======  ==================
north  ``tx_valid``, ``tx_data``, ``coef_*`` (70)   Metal4  x 1644.0 to 1743.4
south  ``fb_valid``, ``fb_data`` (33)               Metal4  x 1670.4 to 1716.5
west   ``pkt_*``, clocks, resets, ``scan_*`` (92)   Metal3  y 308.7 to 538.0
=====  ===========================================  ======  ==================

The pin order files give each north and south pin with its x centre. Signals
use Metal1 to Metal5. The abstract blocks Metal1 to TopMetal1 over the full
height from x = 0 to 3376.80 um, the core's east edge, where the Metal1 rails
of the core rows end. In run r15's final database no signal wire reaches that
edge. The signal wires end at x = 3376.465 um, the edge of the via pads on the
last Metal2 track (x = 3376.32 um). The east margin, 10.08 um wide, is left
open in the abstract, and run r15's GDS has no metal there, only well and
implant shapes of the core rows. TopMetal2 carries nothing of the block and is
left to the chip.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um
wide, 44 of ``VDD`` and 45 of ``VSS``, running the height of the core (y =
11.12 to 835.60 um, and 10.71 to 836.01 um for 23 of the ``VSS`` straps).
Each net's straps are 75.6 um apart, with the ``VSS`` straps halfway between
the ``VDD`` straps. The first ``VSS`` strap is at x = 27.88 um and the first
``VDD`` strap at x = 65.68 um. These figures are those of the committed
abstract. The chip connects the straps from horizontal TopMetal2 straps.

The IR figures assume the chip feeds each rail where its TopMetal2 straps cross
the block's pins, with each rail's straps 150 um apart and the ``VSS`` straps
halfway between the ``VDD`` ones (``scripts/report_power_sources.py --pitch
150``). The chip's grid must feed the block at least that densely. The limit of
3% per rail is shared between the block and the chip, since their drops add.

=============================  =================  =======================
figure                         value              source
=============================  =================  =======================
power at the bench's workload  75.9 mW            run r15, sign-off power
clock network's share          23.3 mW            run r15, sign-off power
static IR drop, ``VDD``        0.100% (1.20 mV)   run r15, sign-off ir
static IR drop, ``VSS``        0.210% (2.52 mV)   run r15, sign-off ir
=============================  =================  =======================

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
``clk``      slow    2.46 to 3.34                3.022
``clk``      fast    1.08 to 1.44                1.295
``fab_clk``  slow    0.50 to 0.60                0.601
``fab_clk``  fast    0.21 to 0.26                0.250
===========  ======  ==========================  ==========================

The insertion is from run r15's models, early at its minimum and late at its
maximum, from an ideal edge at the clock pin. The mean is the clock arrival of
run r15's sign-off, which times the clock pins with the SDC's driving cell
(``sg13g2_buf_4``) and not from an ideal edge. In that sign-off every port
register lies within 0.098 ns of its clock's mean in mode ``func`` and within
0.120 ns in mode ``shift``, both at the slow corner. The worst slew at a clock
pin is 78 ps at the typical corner.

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

The table gives the figures of run r15's late models of mode ``func`` for each
port group, with the derates and relative to the edge at the block's clock pin.
Setup and hold are the worst over the group's bits and both transitions. Clock
to output is with no load beyond the pin's own capacitance. Up to 1.2 pF it
rises on average by 0.10 to 0.12 ns at the slow corner and 0.04 to 0.06 ns at
the fast one for each 0.1 pF that the chip adds, with a step at some loads
(see the last section).

=======  ======  =======  ===============  ===============  ================
group    clock   corner   setup (ns)       hold (ns)        clock to output
                                                            (ns)
=======  ======  =======  ===============  ===============  ================
tx       clk     slow     -1.57            2.18
fb       clk     slow     -1.63            2.22
coef     clk     slow                                       3.56 to 4.12
pkt      fab     slow     3.50             -0.34            1.07 to 1.54
scan_in  clk     slow     0.34             2.03
scan_in  fab     slow     0.84             -0.55
tx       clk     fast     -0.71            0.95
fb       clk     fast     -0.73            0.97
coef     clk     fast                                       1.53 to 1.71
pkt      fab     fast     1.29             -0.14            0.45 to 0.61
scan_in  clk     fast     0.00             0.91
scan_in  fab     fast     0.33             -0.21
=======  ======  =======  ===============  ===============  ================

A large hold and a negative setup on ``tx`` and ``fb`` follow from the
insertion, since the block samples about 3.0 ns after the edge reaches its pin
at the slow corner. The ``scan_in`` pins of the ``clk`` chains have the largest
setup of the ``clk`` inputs, because the first flop of a chain can sit far from
its pin (2.6 mm east of ``scan_in[6]`` in run r15's final database). In mode
``func`` ``scan_out`` is held low and ``scan_en`` and ``scan_mode`` are
constant, so the models of that mode give them no arcs. The reset inputs carry
only the bound of one core period that the SDC sets on them.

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

=====  ===========  ==========
chain  clock        flops
=====  ===========  ==========
0-1    ``clk``      1,095 each
2-6    ``clk``      1,094 each
7      ``fab_clk``  254
=====  ===========  ==========

The chain lengths are those of the committed chain view, and run r15's
floorplan check traced the same lengths in the final database. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``, and
``tansy_dpd_scan_chains.txt`` lists its flops in order from ``scan_in``. Each
chain stays on one clock, and none ends on a synchronizer's first stage. Each
``scan_out`` is driven through an AND with ``scan_mode`` and then a port
buffer, so it is low outside test. Every clock gate takes ``scan_en`` on its
test enable, so all gates are open while the chains shift.

Each SRAM's BIST port is tied off: ``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` at 0, and ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM`` at 0. ``A_DLY`` is tied to 1 as the datasheet
asks, and the byte mask ``A_BM`` to all ones. The chip has no access to SRAM
BIST.

What is not signed off
----------------------

Release 1.4 passes sign-off with the release bars and an empty pending list
(run r16, SIGNOFF PASS, 31 checks passed), and its six own checks pass.
Nothing that sign-off checks is open.

Sign-off leaves these parts unchecked.

* The SRAMs are black boxes in DRC and LVS, and density is not checked. A
  release run leaves out the kit's extra DRC rules on a block of over 10,000
  cells. Run r15's drc check ran them with the main rules (862 KLayout
  rules) on the same GDS, and it passed with no marker in any report, at the
  SRAMs' edges included. In run r15's final database no two SRAMs are closer
  than 1.92 um, and the SRAM rows lie 11.34 um inside the north and south die
  edges. The router's own checker skips some ``LEF58_ENCLOSURE`` rules of the
  LEF.
* Sign-off's antenna check (``check_antennas``) sees of an SRAM only what its
  LEF states, so it misses the SRAM's own metal behind each pin, about 63 of
  the kit's cumulative ratio of 200 on an address pin. The kit's own antenna
  deck lets any diffusion on a net protect every layer, even below the layer
  on which it joins the net. The own check ``scripts/check_antenna.py`` stands in for
  it. It runs a strict copy of the kit's antenna deck on the whole GDS, the
  SRAMs' metal and gates included, and found no marker in its 31 rule
  categories on run r15's GDS. On release 1.3's layout (run r14) the same
  deck marked ten gates inside the SRAMs, on five nets with cumulative ratios
  of up to 246.2 against the kit's 200. The flow therefore puts an antenna
  diode (``sg13g2_antennanp``, named ``sram_diode_*``) on the net of every
  SRAM input that logic drives and beside every gate that an SRAM output
  drives. Run r15 placed 576 after the repairs at global route and 3 more in
  its ECO round. In its final database the input diodes stand just outside
  the 20 um keep-out, 10 to 75 um from their pins (median 33.5 um), and the
  others 3 to 56 um from their gates (median 7 um). Tied pins (``A_DLY``,
  ``A_BM`` and the BIST port) have a tie cell beside them and no diode.
* Equivalence compares the netlist with the RTL with ``scan_en`` and
  ``scan_mode`` at 0 and leaves ``scan_out`` out. The chains are covered by
  the flow's own shift simulation through every chain instead.
* The power leaves out glitch power, and the IR drop is static only.

The models have this known limit.

* Flat timing of a port buffer's output steps up where OpenSTA's delay
  calculator stops reducing the load to an effective capacitance. In run r15's
  late models of mode ``func`` clock to output rises by up to 0.072 ns at the
  slow corner (``pkt_out_data[7]`` falling at 1.18 pF) and 0.071 ns at the
  fast one (``pkt_out_data[28]`` falling at 1.10 pF) between two loads 4 fF
  apart, and by up to 0.053 ns on ``coef_*``. Steps of more than 0.01 ns
  within 6 fF lie between 0.21 and 1.18 pF, on 43 of the 72 outputs at the
  slow corner and on 59 at the fast one. In the early models and in those of
  mode ``shift``, ``scan_out`` included, the steps are at most 0.072 ns too.
  The generators follow the steps with extra load points, so the models agree
  with flat timing there. A chip tool with another delay calculator can differ
  from the models by up to the step near those loads.
