Tansy-DPD release 1.4
=====================

Release 1.4 has release 1.3's RTL, floorplan and clock tree, with an antenna
diode on every SRAM input that logic drives and beside every gate that an
SRAM output drives. Release 1.3's GDS held five SRAM input nets over the
kit's cumulative antenna ratio of 200 (up to 246.2, run r14), once the SRAM's
own metal counts and a driver protects only the layers from the one that
joins it to the net. Sign-off's antenna check does not see these nets, so a
new own check, a strict copy of the kit's antenna deck on the whole GDS,
stands in for it. The layout, netlist and timing views are new from global
route on. It is commit 07ffc8f. The commits after it change only
``README.md``, ``doc/``, ``runs/`` and the opening comment of
``flow/sram_diodes.tcl``. Run r16 is its release run: a clean
checkout of that commit with an empty build folder, and one ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release``. It rebuilt every stage from synthesis
to GDS and the views, and ran the own checks beside the whole sign-off with
the release bars, which compare the run's figures with the record of run r15
in ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

``signoff/pending`` is empty, and the own checks passed 6 of 6. The run record
is ``runs/r16_release.rst``.

The change
----------

* ``flow/sram_diodes.tcl`` puts an ``sg13g2_antennanp`` on the net of every
  SRAM input that logic drives (``A_CLK``, ``A_MEN``, ``A_WEN``, ``A_REN``,
  ``A_ADDR``, ``A_DIN``) and of every gate that an SRAM's ``A_DOUT`` drives,
  at the pin and then legalized. The global route stage adds 576 after its
  repairs, and the ECO round adds 3 where a pin had none within 60 um. The
  tied pins (``A_DLY``, ``A_BM``, the BIST port) have a tie cell of their own
  beside them and get none. The input diodes stand 10 to 75 um from their
  pins, beyond the 20 um keep-out.
* ``scripts/check_antenna.py``, a new own check, writes a copy of the kit's
  ``antenna.drc`` at run time in which a driver or diode protects a layer
  only once that layer or one below it joins it to the net, runs it on the
  whole GDS with the SRAMs' metal and gates, and fails on any marker. It
  found 50 markers on release 1.3's layout (run r14) and none on this one.
  The own checks now run side by side, beside the sign-off run.
* The RTL, floorplan, placement and clock tree are release 1.3's, so the
  function, the bench, the vectors, the LEF, the pin order files and the
  scan chain view are unchanged.

Figures
-------

The figures of run r16's sign-off, which equal run r15's record, and of its
own checks:

========================================  ====================
figure                                    value
========================================  ====================
setup slack, slow corner, mode func       +0.025 ns, TNS 0
hold slack, worst corner                  +0.128 ns (fast)
setup slack, mode shift, slow             +5.024 ns
slew, capacitance, fanout                 0 pins over
static IR drop, ``VDD``                   0.100% (1.20 mV)
static IR drop, ``VSS``                   0.210% (2.52 mV)
power at the workload                     75.9 mW
clock network power                       23.3 mW
clock skew, slow corner                   0.518 ns
update latency                            36,441 cycles
accumulate loop, setup / hold             +0.220 / +0.137 ns
strict antenna deck                       0 markers
flops in the scan chains (own check)      7,914
placed cells                              89,421
standard-cell area                        1,299,767 um2
placed utilization                        61.12%
wire length                               4,414,365 um
DRC, LVS, antennas, router                clean, matched
line / branch coverage                    98.6% / 97.6%
mutants caught                            29 of 30, 19 of 20
chains on ``clk``                         1,094 or 1,095 flops
========================================  ====================

The worst paths in sign-off's timing of mode ``func``:

* setup +0.025 ns at the slow corner, in the solver, from
  ``u_solver.control_5[8]`` to ``u_solver.gen_next[3].low_part[6]``;
* hold +0.128 ns at the fast corner, from
  ``u_condition.corrected_re_high[5]`` to the scan input of
  ``u_accum.gen_entry[25].value_im[2]``, as in release 1.3.

Views
-----

The views are written by ``make views`` from the final database, each timing
model in a session with only its own corner and mode loaded. The 16 small
views are committed under ``views/``, and sign-off's rebuilt check found each
equal to the one that run r16 built. The GDS, the SPEF files and the netlist
are build outputs, identified by their checksums from run r16:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``build/flow/6_final.gds``
     - ``01bb7b96a07377ba0ad5f6cc1941ff80e26c03575fe9a7cd8c2fd4152e6387d8``
   * - netlist
     - ``build/flow/views/tansy_dpd.v``
     - ``3fb799baf9c7b55bfb5156eb2e1a71e2105180fc10233f46b592c3a3d9bc35f8``
   * - SPEF, slow corner
     - ``build/flow/views/tansy_dpd_slow.spef``
     - ``4f89578020184da1d7769c5fbe3ab2f5ea565df7d86908057ac7483db422b4f8``
   * - SPEF, fast corner
     - ``build/flow/views/tansy_dpd_fast.spef``
     - ``e152c866d8f40a4306001279261a16fb333e8310100f5957221c103b82cb7383``
   * - abstract LEF
     - ``views/tansy_dpd.lef``
     - ``18066a910a5210eba717ed10cffc411de0cd06b066d291e022661de8aa192dab``
   * - Liberty, func, slow, late
     - ``views/tansy_dpd_slow.lib``
     - ``d0ab1b9f9f7b60fdf6c8c680b36c6c0efecbcececac3d2ca8b9bc888907daa5e``
   * - Liberty, func, slow, early
     - ``views/tansy_dpd_slow_early.lib``
     - ``3a7f86ae00c85a62a6ff5afc0351d481dee61be31a2eea1022395d42911e3cd3``
   * - Liberty, func, fast, late
     - ``views/tansy_dpd_fast.lib``
     - ``758426834147ad3380a96cd7bfdd3d69014b5632e4ab7dd7c3ee4eb99cb4d523``
   * - Liberty, func, fast, early
     - ``views/tansy_dpd_fast_early.lib``
     - ``4ad721bb6482307e3f8b63b4c6e6ddbeba368561db4650b14865bb7b2dc3561e``
   * - Liberty, shift, slow, late
     - ``views/tansy_dpd_shift_slow.lib``
     - ``6d734d247ece94c468ff2abbb8f518f7d9ff8ed26980345a713b9aeac2b75e53``
   * - Liberty, shift, slow, early
     - ``views/tansy_dpd_shift_slow_early.lib``
     - ``480d84537bee9e2e83bacc3a60eeba05c3db34a9b04af94231011a2f7945eaa4``
   * - Liberty, shift, fast, late
     - ``views/tansy_dpd_shift_fast.lib``
     - ``fe03420d72dd849c0aac20fd64faed1aa6c04f11041f414ae7b907aa780eb158``
   * - Liberty, shift, fast, early
     - ``views/tansy_dpd_shift_fast_early.lib``
     - ``f00cfa6995af6860379c17b87b76d38c310fdb019ebf5d4dacb5e8ac2c3ad5c3``
   * - SDC, func, slow
     - ``views/tansy_dpd_func_slow.sdc``
     - ``19867cc25bba1173b26a785476b64b2c0194e16e17d879e5cb87460a227d84a7``
   * - SDC, func, fast
     - ``views/tansy_dpd_func_fast.sdc``
     - ``83a3774013c6a7c10d41ea75a4c40bd91c036a0c040e568056910693ab1af6d1``
   * - SDC, shift, slow
     - ``views/tansy_dpd_shift_slow.sdc``
     - ``6ddb074989f315b2ea46f70f261d5a7ff6abe543741e3c21e1ac94c936ad2560``
   * - SDC, shift, fast
     - ``views/tansy_dpd_shift_fast.sdc``
     - ``49d941d7cc45aac39ef1b405ea0d097547a1923ece744dd35c8f4f282386ed08``
   * - pin order, north
     - ``views/tansy_dpd_pins_north.txt``
     - ``aab806a1f17f7b123f4ac4e6bf7d8801dfc2e5644836ffbc890c2febd7fc9643``
   * - pin order, south
     - ``views/tansy_dpd_pins_south.txt``
     - ``7445e6d7873872d799763b5fd6612a262ece28af2505900bd4507c317933c1ac``
   * - scan chains
     - ``views/tansy_dpd_scan_chains.txt``
     - ``650c403c0f54823b208b9f03ff5f66cb8ef2b5b0f12f81dbd2d767c3abb5fc5e``

Known limitations
-----------------

* Setup at the slow corner is +0.025 ns, in the solver's next-set registers.
  The accumulator file's entry select closes at +0.103 ns on the flow's
  extraction. The own accumulate-loop check times entry-to-entry paths only
  (+0.220 ns); sign-off's slack check times the select paths.
* Sign-off's antenna check sees of an SRAM only what its LEF states. The own
  strict antenna check stands in for it. The diodes of the SRAM inputs stand
  10 to 75 um from their pins, and the router decides on which metal each
  joins its net, so only that check on the whole GDS shows that the nets
  pass. It fails on any marker over the ratio of 200, and it runs in ``make
  signoff`` only, not in CI.
* The coefficient port's ``running`` flag and ``coef_write`` are one flop in
  the netlist, since their next states are equal, so the port register at the
  north pins also drives the step counter and the word select's enable.
* Sign-off treats the SRAMs as black boxes in DRC and LVS and does not check
  density. With the release bars it ran none of the kit's extra DRC rules (a
  release of over 10,000 cells); run r15 ran them on its build of the same
  sources, with no marker. Equivalence is checked with scan off; the chains
  are covered by the own scan shift simulation through every chain. Power has
  no glitch component and the IR drop is static, from the feed points of
  ``signoff/tansy_dpd.power.toml`` at a 150 um pitch on the TopMetal1 straps.
* Flat timing of a port buffer steps in clock to output where OpenSTA's
  effective capacitance switches. The models follow the steps with extra load
  points, but a chip tool with another delay calculator can differ by up to
  one step near those loads.
* The global route estimate was last correlated with the routed layout on
  release 1.0's run r5 (0.110 ns of mean absolute gap over the worst 200
  endpoints, against an aim of well under 0.1 ns).
* The lanes and the basis unit are placed east of the conditioning unit, not
  at the centre as the floorplan plans.
* Two bench mutants survive and change no port; each has a proof on its
  unit (``formal/run_mutant_proofs.py``).
* The locked bench reads its vectors from ``build/eco1/tests/cases``, which
  make fills from ``tests/cases``.

Tansy-DPD release 1.3
=====================

Release 1.3 has release 1.2's RTL and flow, with the SRAM banks of each row
placed 1.92 um apart. The kit's SRAM keeps its Metal1 0.06 um inside its side
edges and its NWell at them, so release 1.2's abutted banks 0 and 1, and 2
and 3, broke the kit's ``M1.b`` and ``NW.b1`` rules at four edges, inside the
black boxes that sign-off's drc check does not count. The layout, netlist and
views are new from macro placement on, and the floorplan check fails on any
two SRAMs closer than 1.92 um. It is commit 54ad477; the commits after it
change only ``README.md``, ``doc/`` and ``runs/``. Run r13 is its release
run: a clean checkout of that commit with an empty build folder, and one
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. It rebuilt every stage
from synthesis to GDS and the views, ran the own checks and then the whole
sign-off with the release bars, which compare the run's figures with the
record of run r12 in ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  size         2 of 2 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  grid         7 of 7 items passed
    PASS  corners      12 of 12 items passed
    PASS  crossings    8 of 8 items passed
    PASS  macros       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

``signoff/pending`` is empty. The run record is ``runs/r13_release.rst``.

The change
----------

* ``flow/macro_place.tcl`` places banks 0 and 1, and banks 2 and 3, of each
  row 1.92 um (four sites) apart. Each row stays centred with its 120 um
  channel and runs from x = 798.24 to 2588.64 um. The outline, pins, pin
  order files and supply pins are release 1.2's.
* The kit's decks, main and extra rules, mark nothing in run r12's GDS, at
  the SRAMs' edges included. Release 1.2's drc reports held 404 ``M1.b`` and
  8 ``NW.b1`` markers at the abutting edges.
* The RTL is release 1.2's, so the function, the bench and the vectors are
  unchanged.

Figures
-------

The figures of run r13's sign-off, which equal run r12's record, and of its
own checks:

========================================  ====================
figure                                    value
========================================  ====================
setup slack, slow corner, mode func       +0.018 ns, TNS 0
hold slack, worst corner                  +0.127 ns (fast)
setup slack, mode shift, slow             +5.024 ns
slew, capacitance, fanout                 0 pins over
static IR drop, ``VDD``                   0.0995% (1.19 mV)
static IR drop, ``VSS``                   0.210% (2.52 mV)
power at the workload                     75.8 mW
clock network power                       23.3 mW
clock skew, slow corner                   0.522 ns
update latency                            36,441 cycles
accumulate loop, setup / hold             +0.212 / +0.135 ns
flops in the scan chains (own check)      7,914
placed cells                              88,845
standard-cell area                        1,296,634 um2
placed utilization                        61.01%
wire length                               4,407,062 um
DRC, LVS, antennas, router                clean, matched
line / branch coverage                    98.6% / 97.6%
mutants caught                            29 of 30, 19 of 20
chains on ``clk``                         1,094 or 1,095 flops
========================================  ====================

The worst paths in sign-off's timing of mode ``func``:

* setup +0.018 ns at the slow corner, the accumulator file's entry select,
  from ``u_accum.gen_entry[0].mux_select[0]`` to
  ``u_accum.gen_entry[12].value_re[32]``;
* hold +0.127 ns at the fast corner, from
  ``u_condition.corrected_re_high[5]`` to the scan input of
  ``u_accum.gen_entry[25].value_im[2]``.

Views
-----

The views are written by ``make views`` from the final database, each timing
model in a session with only its own corner and mode loaded. The 16 small
views are committed under ``views/``, and sign-off's rebuilt check found each
equal to the one that run r13 built. The GDS, the SPEF files and the netlist
are build outputs, identified by their checksums from run r13:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``build/flow/6_final.gds``
     - ``89c1d94756943fdcd025c44d5d5b7d72c7814c85d416e8f39623695f0bc04595``
   * - netlist
     - ``build/flow/views/tansy_dpd.v``
     - ``afd221a622753f79bdde4d2b2dd2cb72dad67d999a88673239533f799dea4243``
   * - SPEF, slow corner
     - ``build/flow/views/tansy_dpd_slow.spef``
     - ``a28d53db98f0a669b7881207fbdf6fba014e5d80068f88cd0850534b0754a218``
   * - SPEF, fast corner
     - ``build/flow/views/tansy_dpd_fast.spef``
     - ``d83539e39fa435bbbfd35dab65f11eec56c491132bd8892000d7122ef649a403``
   * - abstract LEF
     - ``views/tansy_dpd.lef``
     - ``18066a910a5210eba717ed10cffc411de0cd06b066d291e022661de8aa192dab``
   * - Liberty, func, slow, late
     - ``views/tansy_dpd_slow.lib``
     - ``1af8bc22cbe9546d3947a26c1ea990898149204b6615dc3d6f6f91929b577823``
   * - Liberty, func, slow, early
     - ``views/tansy_dpd_slow_early.lib``
     - ``19a989e5013880c3b936f4a35544fb2b0263e6ed72b1d5b623a8423db42d2c12``
   * - Liberty, func, fast, late
     - ``views/tansy_dpd_fast.lib``
     - ``9a9a7ec301e98d01889b9784004d65e2e2dde401abb5c5f24282ecce9beef9c0``
   * - Liberty, func, fast, early
     - ``views/tansy_dpd_fast_early.lib``
     - ``a861611cb4f2a7de536c87a81b7a4b69e867a2c59585b0f5acb25d8a0905c182``
   * - Liberty, shift, slow, late
     - ``views/tansy_dpd_shift_slow.lib``
     - ``b10a321238ce681b7d69b957ac8c0c952e70f182a42ff4f1b1dcfb7fa29c5b9e``
   * - Liberty, shift, slow, early
     - ``views/tansy_dpd_shift_slow_early.lib``
     - ``fb1f6699205163dbd6227c6ca8eef3035c76f775bfd4496a97a7d6938456f273``
   * - Liberty, shift, fast, late
     - ``views/tansy_dpd_shift_fast.lib``
     - ``14b352f867fb8db6517ba799fbaa5efd6712c1c7f2b4789e00d5a5bd3a693d24``
   * - Liberty, shift, fast, early
     - ``views/tansy_dpd_shift_fast_early.lib``
     - ``e1b89ad7b4637a31a5b3ae071cb4be8e46f76449d1e7f6e680dedb44c45a43de``
   * - SDC, func, slow
     - ``views/tansy_dpd_func_slow.sdc``
     - ``1f7ad881ca2aa221cbb1e055a61e74d332ce9b9a9948cf2b1e6c3dc65652ae7f``
   * - SDC, func, fast
     - ``views/tansy_dpd_func_fast.sdc``
     - ``8a07d1b61047598afd4f531d7afa12df7ce20bdffcebbf427e5df69789127711``
   * - SDC, shift, slow
     - ``views/tansy_dpd_shift_slow.sdc``
     - ``b472b1e6f6986ae2b1bc520bcc8576512f09594014ad1388844871a00a61190c``
   * - SDC, shift, fast
     - ``views/tansy_dpd_shift_fast.sdc``
     - ``632f431b5ce3db2c1b5563478e3e4971ffce577854657ad53190e17fcc3b8b66``
   * - pin order, north
     - ``views/tansy_dpd_pins_north.txt``
     - ``aab806a1f17f7b123f4ac4e6bf7d8801dfc2e5644836ffbc890c2febd7fc9643``
   * - pin order, south
     - ``views/tansy_dpd_pins_south.txt``
     - ``7445e6d7873872d799763b5fd6612a262ece28af2505900bd4507c317933c1ac``
   * - scan chains
     - ``views/tansy_dpd_scan_chains.txt``
     - ``650c403c0f54823b208b9f03ff5f66cb8ef2b5b0f12f81dbd2d767c3abb5fc5e``

Known limitations
-----------------

* Its GDS holds five SRAM input nets over the kit's cumulative antenna ratio
  of 200 (up to 246.2), once the SRAMs' own metal counts and a driver
  protects only the layers from the one that joins it (run r14, which rebuilt
  this release). Sign-off's antenna check does not see them. Release 1.4
  mends it.
* Setup at the slow corner is +0.018 ns, on the accumulator file's entry
  select. The own accumulate-loop check times entry-to-entry paths only
  (+0.212 ns); sign-off's slack check times the select paths.
* The coefficient port's ``running`` flag and ``coef_write`` are one flop in
  the netlist, since their next states are equal, so the port register at the
  north pins also drives the step counter and the word select's enable.
* Sign-off treats the SRAMs as black boxes in DRC and LVS and does not check
  density. With the release bars it ran none of the kit's extra DRC rules (a
  release of over 10,000 cells); run r12 ran them on its build of the same
  sources, with no marker. Equivalence is checked with scan off; the chains
  are covered by the own scan shift simulation through every chain. Power has
  no glitch component and the IR drop is static, from the feed points of
  ``signoff/tansy_dpd.power.toml`` at a 150 um pitch on the TopMetal1 straps.
* Flat timing of a port buffer steps in clock to output where OpenSTA's
  effective capacitance switches. The models follow the steps with extra load
  points, but a chip tool with another delay calculator can differ by up to
  one step near those loads.
* The global route estimate was last correlated with the routed layout on
  release 1.0's run r5 (0.110 ns of mean absolute gap over the worst 200
  endpoints, against an aim of well under 0.1 ns).
* The lanes and the basis unit are placed east of the conditioning unit, not
  at the centre as the floorplan plans.
* Two bench mutants survive and change no port; each has a proof on its
  unit (``formal/run_mutant_proofs.py``).
* The locked bench reads its vectors from ``build/eco1/tests/cases``, which
  make fills from ``tests/cases``.

Tansy-DPD release 1.2
=====================

Release 1.2 has release 1.1's function, and a read of ``STATUS`` or
``UPDATES`` in the first cycle in which ``busy`` reads 0 shows the update that
has just ended (interface notes, section Requests that meet). It is laid out
afresh from synthesis of its RTL with the flow of release 1.0, so its layout,
netlist and views are new. It is commit cd5cd1e; the commits after it change
only ``README.md``, ``doc/`` and ``runs/``. Run r11 is its release run: a
clean checkout of that commit with an empty build folder, and one ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. It rebuilt every stage from
synthesis to GDS and the views, ran the own checks and then the whole
sign-off with the release bars, which compare the run's figures with the
record of run r10 in ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

``signoff/pending`` is empty. The run record is ``runs/r11_release.rst``.

The change
----------

* The sequencer tells the end of an update in the cycle that ends it, and the
  command unit registers the error code and the count of committed updates at
  the edge at which ``busy`` falls. A ``READ_REG`` decoded in the first cycle
  with ``busy`` at 0 returns the ended update's code in ``STATUS.error``, and
  ``UPDATES`` counts its commit. ``busy`` keeps its timing, so a ``TRIGGER``
  decoded in that cycle is accepted.
* The bench's ``registers`` run reads ``STATUS`` after a failed update and
  ``UPDATES`` in the cycle after the ``coef_commit``. On release 1.1's RTL it
  fails with "READ_REG of STATUS decoded in cycle C+1 returned busy 0 with
  error 9, the code of the update before".
* Release 1.1's changes (``STATUS`` bit 6 and the coefficient port's own
  word select and commit pulse registers) are in the RTL and synthesized with
  the rest. No port, pin or pin order changes: both pin order files are byte
  for byte release 1.0's. The outline is the frozen one.

Figures
-------

The figures of run r11's sign-off, which equal run r10's record, and of its
own checks:

========================================  ====================
figure                                    value
========================================  ====================
setup slack, slow corner, mode func       +0.070 ns, TNS 0
hold slack, worst corner                  +0.126 ns (fast)
setup slack, mode shift, slow             +4.930 ns
slew, capacitance, fanout                 0 pins over
static IR drop, ``VDD``                   0.12% (1.47 mV)
static IR drop, ``VSS``                   0.211% (2.54 mV)
power at the workload                     75.0 mW
clock network power                       22.6 mW
clock skew, slow corner                   0.443 ns
update latency                            36,441 cycles
accumulate loop, setup / hold             +0.117 / +0.129 ns
flops in the scan chains (own check)      7,914
placed cells                              88,314
standard-cell area                        1,289,474 um2
placed utilization                        60.75%
wire length                               4,381,400 um
DRC, LVS, antennas, router                clean, matched
line / branch coverage                    98.6% / 97.6%
mutants caught                            29 of 30, 19 of 20
chains on ``clk``                         1,094 or 1,095 flops
========================================  ====================

The worst paths in sign-off's timing of mode ``func``:

* setup +0.070 ns at the slow corner, the accumulator file's entry select,
  from ``u_accum.gen_entry[0].mux_select[0]`` to
  ``u_accum.gen_entry[8].value_re[20]``;
* hold +0.126 ns at the fast corner, from ``u_basis.x1_im[8]`` to the scan
  input of ``u_accum.gen_entry[8].value_im[2]``.

Views
-----

The views are written by ``make views`` from the final database, each timing
model in a session with only its own corner and mode loaded. Beside the late
models of mode ``func``, there are early ``func`` models and an early and late
pair for mode ``shift`` at each corner; the integration notes say how a chip
reads them. The 16 small views are committed under ``views/``, and sign-off's
rebuilt check found each equal to the one that run r11 built. The GDS, the
SPEF files and the netlist are build outputs, identified by their checksums
from run r11:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``build/flow/6_final.gds``
     - ``c9b7d0540d21011d1f4b95a92d3ca99c8ba4b9fff925747381860a31e4213afe``
   * - netlist
     - ``build/flow/views/tansy_dpd.v``
     - ``b32e4877d25a9a0440684e74b0dc98bc07ce7fe02146b48eedb60b85c08d1e20``
   * - SPEF, slow corner
     - ``build/flow/views/tansy_dpd_slow.spef``
     - ``19ebaa74c11605f0fd5b9429aeb5911f1a28ab2001e1864b5d31cc8eea8bb8eb``
   * - SPEF, fast corner
     - ``build/flow/views/tansy_dpd_fast.spef``
     - ``b5a2624c9ccfba96c6d3ef6b78aa38ecfdf729999b7a003ec8123b7bb793cce5``
   * - abstract LEF
     - ``views/tansy_dpd.lef``
     - ``8604be7af7ffa367fb3831cee038a722250047ea69973abe4036d18689270d05``
   * - Liberty, func, slow, late
     - ``views/tansy_dpd_slow.lib``
     - ``b10b5ccd315341274f5164f07817874895c171884eccca9bbe2dc9884b75be8f``
   * - Liberty, func, slow, early
     - ``views/tansy_dpd_slow_early.lib``
     - ``0ef47471fcb59a2aebbdbd1535b2bdb97738a91883ecc5d12c36abad015396c7``
   * - Liberty, func, fast, late
     - ``views/tansy_dpd_fast.lib``
     - ``01b9d0cbb89663740dbc294f475ceda5cbfe84f8a1ccc3a8d6cdd05f35168b46``
   * - Liberty, func, fast, early
     - ``views/tansy_dpd_fast_early.lib``
     - ``7f4db44a239a7686a1457a3f13923d26609f8e80e971a9828f9fa16ec0a28d6b``
   * - Liberty, shift, slow, late
     - ``views/tansy_dpd_shift_slow.lib``
     - ``0e75e806bebc78de8685fcab98564ce2f7beef038c48f4e6053407307d67757c``
   * - Liberty, shift, slow, early
     - ``views/tansy_dpd_shift_slow_early.lib``
     - ``d7c9b65853f658b1986f41af5dafff211fc60d1de8c8c220832543d317d3102d``
   * - Liberty, shift, fast, late
     - ``views/tansy_dpd_shift_fast.lib``
     - ``a2c69d7bba24f9d86a6cadb0c579623154d29a8c3ffc5fa58880f96c2fef4f09``
   * - Liberty, shift, fast, early
     - ``views/tansy_dpd_shift_fast_early.lib``
     - ``1105a2ecea810ef051fc2d6e33f1f7af36eecce7c454fbd89d5c68138fb5f378``
   * - SDC, func, slow
     - ``views/tansy_dpd_func_slow.sdc``
     - ``8c146caced30cdd953f8e771f5d221f2f73a58fb1a7f532996bbed870af47763``
   * - SDC, func, fast
     - ``views/tansy_dpd_func_fast.sdc``
     - ``6827b4a2940c95c55cb8615c391ebb9ccd90d9bbdd6c6b299a0d18efd3000bbb``
   * - SDC, shift, slow
     - ``views/tansy_dpd_shift_slow.sdc``
     - ``bccf1bb3223ed93be29b06365077b069e33f7ff90f8787f3d03cd008a2fb046b``
   * - SDC, shift, fast
     - ``views/tansy_dpd_shift_fast.sdc``
     - ``21996dc271ac98f43aeb9122360cb4fe145739fd0740462bb53dee9def652ae9``
   * - pin order, north
     - ``views/tansy_dpd_pins_north.txt``
     - ``aab806a1f17f7b123f4ac4e6bf7d8801dfc2e5644836ffbc890c2febd7fc9643``
   * - pin order, south
     - ``views/tansy_dpd_pins_south.txt``
     - ``7445e6d7873872d799763b5fd6612a262ece28af2505900bd4507c317933c1ac``
   * - scan chains
     - ``views/tansy_dpd_scan_chains.txt``
     - ``63c5c79b828ead4e8e754e5920021d33394892a3fed0b25d66fbed563fa9faba``

Known limitations
-----------------

* Setup at the slow corner is +0.070 ns, on the accumulator file's entry
  select. The own accumulate-loop check times entry-to-entry paths only
  (+0.117 ns); sign-off's slack check times the select paths.
* The coefficient port's ``running`` flag and ``coef_write`` are one flop in
  the netlist, since their next states are equal, so the port register at the
  north pins also drives the step counter and the word select's enable.
* Sign-off treats the SRAMs as black boxes in DRC and LVS and does not check
  density. With the release bars it ran none of the kit's extra DRC rules (a
  release of over 10,000 cells); the record run r10 ran them on its build of
  the same sources, with 0 violations. Equivalence is checked with scan off; the chains
  are covered by the own scan shift simulation through every chain. Power has
  no glitch component and the IR drop is static, from the feed points of
  ``signoff/tansy_dpd.power.toml`` at a 150 um pitch on the TopMetal1 straps.
* Neighbouring SRAMs of a row abut, and the kit's decks mark 404 ``M1.b``
  and 8 ``NW.b1`` errors at the two abutting edges (the drc reports of runs
  r10 and r11), which sign-off does not count inside its black boxes.
* Flat timing of a port buffer steps in clock to output where OpenSTA's
  effective capacitance switches. The models follow the steps with extra load
  points, but a chip tool with another delay calculator can differ by up to
  one step near those loads.
* The global route estimate was last correlated with the routed layout on
  release 1.0's run r5 (0.110 ns of mean absolute gap over the worst 200
  endpoints, against an aim of well under 0.1 ns).
* The lanes and the basis unit are placed east of the conditioning unit, not
  at the centre as the floorplan plans.
* Two bench mutants survive and change no port; each has a proof on its
  unit (``formal/run_mutant_proofs.py``).
* The locked bench reads its vectors from ``build/eco1/tests/cases``, which
  make fills from ``tests/cases``.

Tansy-DPD release 1.1
=====================

Release 1.1's sources, scripts and views are those of commit 9d735a5, and
the paths below are that commit's. Release 1.1 is release 1.0's layout with ECO 1: bit 6 of ``STATUS``,
``saturated``, and registers of their own for the coefficient port's word
select and commit pulse (interface notes, section Saturation flag). It is
commit 9d735a5. Run r9 is its release run: a clean checkout of that commit
with an empty build folder, and one ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from synthesis
to its views and checked that its final netlist has release 1.0's sha256,
applied the ECO to that database and wrote release 1.1's views, ran the own
checks on both layouts (five of five passed on each) and then both sign-off
runs with the release bars. Each level's figures were compared with its record
in ``runs/signoff.csv``: run r5's for ``tansy_dpd`` and run e3's for
``tansy_dpd_eco1``. The lines of the two sign-off logs that judge the layout
and the release::

    tansy_dpd (release 1.0, rebuilt)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

    tansy_dpd_eco1 (release 1.1)
    PASS  rebuilt      16 of 16 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tansy_dpd_eco1: 32 passed; not applicable: levels, faults

``signoff/pending`` is empty. The run record is ``runs/r9_release.rst``.

The change
----------

* ``STATUS`` bit 6, ``saturated``, is set in the ``coef_commit`` cycle of an
  update in which a component of the next set was saturated, at the step or
  at the rescale. Every core reset and every ``WRITE_REG`` to ``STATUS``
  clears it; a load, and an update that ends with an error code, leave it as
  it is. The interface notes give the outcome where a ``STATUS`` write meets
  the commit that sets the bit.
* The coefficient port's word select and commit pulse have registers of
  their own beside the logic that they drive. In release 1.0 synthesis had
  merged them with the port registers ``coef_write`` and ``coef_commit``, so
  the worst path ran from the north pins to the word mux beside the solver
  and back (+0.006 ns, ``coef_write`` to ``coef_data[3]``). In release 1.1 the
  port's worst data path is +0.35 ns, ``coef_write`` to ``coef_data[25]``, on
  the flow's extraction of the same database (run e3).
* No port, pin, pin shape or pin order changes, and the outline is the
  frozen one. The LEF and both pin order files are byte for byte release
  1.0's.
* The ECO is a scripted stage on release 1.0's final database
  (``flow/eco1.mk``): the changed registers' fan-in cones from the patched
  RTL's synthesis with the release's settings, new cells on free sites with
  every existing cell locked, the six new scan flops stitched into the
  shortest chains of their clock and hung on the nearest leaf of their
  clock-gate group, incremental global and detailed route, antenna repair,
  the release's timing round, fill, and release 1.0's wires put back on the
  untouched nets wherever the router's rule check stays clean.

Frozen figures
--------------

Sign-off's frozen check compares the final database with release 1.0's.
Ports, pins, pin order, outline, placement and clock tree show no change
beyond the cells that ``frozen.except`` names. The bounds were set from the
patch's synthesized cone before the first ECO run, and not changed since:

=================  ======  =============================================
figure             run r9  bound
=================  ======  =============================================
cells added        1,013   1,130
cells removed      494     none; the cells are named in ``frozen.except``
cells resized      3       none
cells moved        0       0
nets rerouted      2,588   2,620
=================  ======  =============================================

Figures against release 1.0
---------------------------

Both columns are run r9's sign-off figures (release 1.0 rebuilt, and release
1.1); release 1.0's equal those of its release run r7. The own checks' figures
are from the own checks of run r9.

========================================  ====================  ====================
figure                                    release 1.0           release 1.1
========================================  ====================  ====================
setup slack, slow corner, mode func       +0.006 ns             +0.012 ns
hold slack, worst corner                  +0.130 ns (fast)      +0.071 ns (fast)
setup slack, mode shift, slow             +4.989 ns             +4.990 ns
TNS                                       0                     0
slew, capacitance, fanout                 0 pins over           0 pins over
static IR drop, ``VDD``                   0.097% (1.16 mV)      0.097% (1.16 mV)
static IR drop, ``VSS``                   0.211% (2.53 mV)      0.211% (2.53 mV)
power at the workload                     73.8 mW               73.9 mW
clock network power                       21.7 mW               21.7 mW
clock skew, slow corner                   0.418 ns              0.426 ns
update latency                            36,441 cycles         36,441 cycles
accumulate loop, setup / hold             +0.198 / +0.134 ns    +0.198 / +0.134 ns
flops in the scan chains (own check)      7,915                 7,921
placed cells                              87,815                88,346
standard-cell area                        1,278,932 um2         1,283,479 um2
placed utilization                        60.37%                60.53%
wire length                               4,353,099 um          4,460,861 um
DRC, LVS, antennas, router                clean, matched        clean, matched
line / branch coverage                    98.6% / 97.6%         98.6% / 97.6%
mutants caught                            29 of 30, 19 of 20    29 of 30, 19 of 20
chains on ``clk``                         1,094 or 1,095 flops  1,095 or 1,096 flops
========================================  ====================  ====================

The worst paths of release 1.1 in sign-off's timing of mode ``func``:

* setup +0.012 ns at the slow corner, ``u_solver.accumulator_im[8]`` to
  ``u_solver.u_divider.quotient_minus[18]``;
* hold +0.071 ns at the fast corner, ``u_solver.u_divider.quotient_minus[6]``
  to the scan input of the new ``u_coef_port.word_select[0]``.

Views
-----

Release 1.1's views are written by ``make eco-views`` from the ECO's final
database, each timing model in a session with only its own corner and mode
loaded. The small views are committed under ``views/1.1``, and sign-off's
rebuilt check at level ``tansy_dpd_eco1`` found each of the 16 equal to the
one that run r9 built. Release 1.0's level keeps its own views under
``views/`` and its own rebuilt check (10 of 10 in run r9). Beside the late
models of mode ``func``, release 1.1 has early ``func`` models and an early and
late pair for mode ``shift`` at each corner; the integration notes say how a
chip reads them. The GDS, the SPEF files and the netlist are build outputs,
identified by their checksums from run r9:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``build/eco1/build/flow/6_final.gds``
     - ``56a28831f897d8d6411f19fb6c2f4f532cf27f6c1eee4d79d7dc797cc985866e``
   * - netlist
     - ``build/eco1/build/flow/views/tansy_dpd.v``
     - ``14f16a85fe6e70cc9ad1fad3e5e05a2e24eb065a7847551f029176a6f5625595``
   * - SPEF, slow corner
     - ``build/eco1/build/flow/views/tansy_dpd_slow.spef``
     - ``ba11b4c877b690461703910d1647f18e556b7729dd6d47d8a98be6d33a18b655``
   * - SPEF, fast corner
     - ``build/eco1/build/flow/views/tansy_dpd_fast.spef``
     - ``2ac728f3aab13dee54cbfb9b6d5c0b7db182fb6c6bb1753563f7415e033be14b``
   * - abstract LEF (release 1.0's)
     - ``views/1.1/tansy_dpd.lef``
     - ``18066a910a5210eba717ed10cffc411de0cd06b066d291e022661de8aa192dab``
   * - Liberty, func, slow, late
     - ``views/1.1/tansy_dpd_slow.lib``
     - ``4f10e10e6c5e51f7c30e9c3a87882191eb62a5e1fdcc6a5533ad8f9f27afdb19``
   * - Liberty, func, slow, early
     - ``views/1.1/tansy_dpd_slow_early.lib``
     - ``1593ea8011c106ca88c5397017ccb0e1326d96b4433120f3db7ae9adad118c75``
   * - Liberty, func, fast, late
     - ``views/1.1/tansy_dpd_fast.lib``
     - ``43421e05ae9107ff613408e9ce654dc6ad5440e094e3fedd968e019db4fe0f85``
   * - Liberty, func, fast, early
     - ``views/1.1/tansy_dpd_fast_early.lib``
     - ``c68c5f6a6f320762f8c7244a32c87693c507a6f8f20f12cc4114dda24e983f70``
   * - Liberty, shift, slow, late
     - ``views/1.1/tansy_dpd_shift_slow.lib``
     - ``799e760c091a613ebd29144a6dfd189ab76e911745243eb3128967242ffdb762``
   * - Liberty, shift, slow, early
     - ``views/1.1/tansy_dpd_shift_slow_early.lib``
     - ``f624ca4b3ca68bb5b9f26af187a10624ac515dae3c34cad6e16b7c915758d436``
   * - Liberty, shift, fast, late
     - ``views/1.1/tansy_dpd_shift_fast.lib``
     - ``b6c0d367ddf3e04d2f4cbcaa75caeeae470ad93c6ee1608e9358d974fad4a62d``
   * - Liberty, shift, fast, early
     - ``views/1.1/tansy_dpd_shift_fast_early.lib``
     - ``f6d85c9247df19b0809366df2e0cf9173ccdd50d338f925b370b135e6ebe60ff``
   * - SDC, func, slow
     - ``views/1.1/tansy_dpd_func_slow.sdc``
     - ``3742182fc9278dc447eca608061054868011a5e7576942d7ff8cfbbf5a2cf188``
   * - SDC, func, fast
     - ``views/1.1/tansy_dpd_func_fast.sdc``
     - ``ba33d97989b8e21eca8c7d81113bc645d46a463109bc02075a3548dc9da74576``
   * - SDC, shift, slow
     - ``views/1.1/tansy_dpd_shift_slow.sdc``
     - ``ae07c00b66202df51de9922fab09bfb2ef7e8f4ecdc4fee2636b2e7071b0c1c4``
   * - SDC, shift, fast
     - ``views/1.1/tansy_dpd_shift_fast.sdc``
     - ``fe19c3947fdfdb9d924deab11722c8036eb9c88b81a92cc3add3f3ca19f1a8b8``
   * - pin order, north (release 1.0's)
     - ``views/1.1/tansy_dpd_pins_north.txt``
     - ``aab806a1f17f7b123f4ac4e6bf7d8801dfc2e5644836ffbc890c2febd7fc9643``
   * - pin order, south (release 1.0's)
     - ``views/1.1/tansy_dpd_pins_south.txt``
     - ``7445e6d7873872d799763b5fd6612a262ece28af2505900bd4507c317933c1ac``
   * - scan chains
     - ``views/1.1/tansy_dpd_scan_chains.txt``
     - ``0f37fa99ea96cb6c65251413376f270c0a1555af3b58b80e75d72196e492e232``

Each committed file under ``views/1.1`` is the one that run r9 built, byte for
byte, and the same as run e3's. Run r9 repeated e3's ECO exactly at 8
threads: the final database, the final DEF and the final netlist are byte
for byte e3's, the SPEF files differ from e3's only in their date line, and
KLayout's layout comparison found the GDS equal to e3's (its bytes differ in
the dates of its records). The restoration stage restored the same 375 nets,
in passes with the same counts of violations (1,854, 34 and 0).

Known limitations
-----------------

* Setup at the slow corner is +0.012 ns, from ``u_solver.accumulator_im[8]``
  to ``u_solver.u_divider.quotient_minus[18]``; the saturation detector loads
  the accumulator. Hold is +0.071 ns, on the scan input of the new
  ``u_coef_port.word_select[0]``, against +0.130 ns in release 1.0.
* 2,588 nets are rerouted, 32 under the bound of 2,620. After the timing
  round, 870 release nets with unchanged pins had another wire; 375 took their
  release wire back, and 495 keep the router's, since their release wire
  breaks the rules against the patch's wiring.
* The restoration stage judges each pass with the router's rule check, not
  with the kit's decks; sign-off's drc on the final GDS is the judge. With
  the release bars it ran without the kit's extra rules, as for release 1.0;
  the ECO level's ``--record`` run e3 ran them on the same layout, with 0
  violations.
* Five of the six new flops hang on clock leaves 70 to 115 um away, and four
  join their chain 0.4 to 2.1 mm from the flop before them.
* The own accumulate-loop check times entry-to-entry paths only; the paths
  from the file's ``mux_select`` registers to the entries (+0.146 ns in run
  e1) are not in its figure.
* Release 1.0's limitations that the ECO does not change stand (below): the
  flat timing steps of the port buffers, the SRAMs as black boxes in DRC and
  LVS, no density check, equivalence with scan off, no glitch power, static IR
  drop from the feed points of ``signoff/tansy_dpd.power.toml``, the global
  route estimate's gap, the lanes east of the conditioning unit, and the two
  surviving bench mutants with their proofs. Release 1.1 gives early models
  and a model of mode ``shift``, which release 1.0 lacks.

Tansy-DPD release 1.0
=====================

Release 1.0 is commit 88fb316, and the paths below are that commit's. Run r7 is its release run: a clean checkout
of that commit with an empty build folder, and one ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release``. It rebuilt every stage from synthesis
to GDS and the views, ran the own checks and then the whole sign-off with the
release bars, which compare the run's figures with the record of run r5 in
``runs/signoff.csv``::

    5 passed, 0 failed
    PASS  rebuilt      10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

``signoff/pending`` is empty. The run record is ``runs/r7_release.rst``.

The figures of run r7's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (mode func)
     - +0.006 ns, TNS 0
   * - hold slack, worst corner
     - +0.130 ns (fast corner)
   * - slew, capacitance and fanout
     - 0 pins over at every corner and mode
   * - static IR drop
     - 0.097% on ``VDD``, 0.211% on ``VSS``, against 3%
   * - power at the workload
     - 73.8 mW
   * - die area (goal)
     - 3386.88 x 846.72 um, 2,867,739 um2, the frozen outline
   * - update latency
     - 36,441 cycles
   * - accumulate loop (own check)
     - setup +0.198 ns at slow, hold +0.134 ns at fast

Views
-----

The views are written by ``make views`` from the final database, each timing
view in a session with only its own corner loaded. The small views are
committed under ``views/`` and sign-off's rebuilt check found each equal to
the one that the release build made. The GDS, the SPEF files and the netlist
are build outputs, identified by their checksums. The two Liberty files are
the ones regenerated in run v1 with the timing groups in a fixed order (see
below); their figures are run r7's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - sha256
   * - GDS
     - ``build/flow/6_final.gds``
     - ``a7c49f5256d7861e2c04aaadfa7e92fd32ee944f80c0870e414ebaae7951db53``
   * - netlist
     - ``build/flow/views/tansy_dpd.v``
     - ``eb2a6637daaebc46bfc1e8f945c42e0c276f94c8f47eedc6a9c1b2113dd3519d``
   * - SPEF, slow corner
     - ``build/flow/views/tansy_dpd_slow.spef``
     - ``5e27b49c07af908d0664307371af07bea5d791ee720ec9a2120e63f46bea6ff9``
   * - SPEF, fast corner
     - ``build/flow/views/tansy_dpd_fast.spef``
     - ``f6bcf2136e30b160b41cea0770d6660d24699b94dbff7a67bf5bc03849633d04``
   * - abstract LEF
     - ``build/flow/views/tansy_dpd.lef``, committed as ``views/tansy_dpd.lef``
     - ``18066a910a5210eba717ed10cffc411de0cd06b066d291e022661de8aa192dab``
   * - Liberty, slow corner
     - ``build/flow/views/tansy_dpd_slow.lib``, committed as ``views/tansy_dpd_slow.lib``
     - ``4ae6781254a1d53508261d1b4c5e99e31f4fac7a9236e42b89d6aecb09e2afd3``
   * - Liberty, fast corner
     - ``build/flow/views/tansy_dpd_fast.lib``, committed as ``views/tansy_dpd_fast.lib``
     - ``a6e31bc22c0491d9c5c8be4156064a596a67f672bf52a3e6c212f980d9a00c7b``
   * - SDC, func, slow
     - ``build/flow/views/tansy_dpd_func_slow.sdc``, committed as ``views/tansy_dpd_func_slow.sdc``
     - ``3fe7c67821589158a0417b22f4eb3422f18b4d2ef7213c67f19fe15b8291a0d0``
   * - SDC, func, fast
     - ``build/flow/views/tansy_dpd_func_fast.sdc``, committed as ``views/tansy_dpd_func_fast.sdc``
     - ``bdc58660efb519b8973080947348f841ce8dd731561c2fccfd65e7a012af8bcf``
   * - SDC, shift, slow
     - ``build/flow/views/tansy_dpd_shift_slow.sdc``, committed as ``views/tansy_dpd_shift_slow.sdc``
     - ``60447d38f3302a64b1f4ff4b2f53f92e5851be633b01f043755548fcfaf24812``
   * - SDC, shift, fast
     - ``build/flow/views/tansy_dpd_shift_fast.sdc``, committed as ``views/tansy_dpd_shift_fast.sdc``
     - ``7608fecedfd96593f8bff27435f8a08b3ce596679bb194f8a8603a13202fc840``
   * - pin order, north
     - ``build/flow/views/tansy_dpd_pins_north.txt``, committed as ``views/tansy_dpd_pins_north.txt``
     - ``aab806a1f17f7b123f4ac4e6bf7d8801dfc2e5644836ffbc890c2febd7fc9643``
   * - pin order, south
     - ``build/flow/views/tansy_dpd_pins_south.txt``, committed as ``views/tansy_dpd_pins_south.txt``
     - ``7445e6d7873872d799763b5fd6612a262ece28af2505900bd4507c317933c1ac``
   * - scan chains
     - ``build/flow/views/tansy_dpd_scan_chains.txt``, committed as ``views/tansy_dpd_scan_chains.txt``
     - ``90edf3192d2aced4b9764c3c94ecb01f0980975d893e2e7ce45374b79f29c370``

Rebuilding
----------

Release 1.0's own commit, 88fb316, does not rebuild its committed timing
models byte for byte on every machine. ``write_timing_model`` writes the two
timing groups of ``rst_n`` (related to ``clk`` and to ``fab_clk``) in an order
that differs from one machine to the next, and the generator of that commit
kept its order. A clean ``make signoff NUM_CORES=8`` of 53d8165 on another
machine rebuilt every stage with the release's netlist and LEF, and then
failed the rebuilt check on 6 entries of each Liberty file, with the same
values in the other order::

    FAIL  rebuilt      8 of 10 items passed
            fail views/tansy_dpd_fast.lib: 6 entries differ from build/flow/views/tansy_dpd_fast.lib: tansy_dpd/rst_n/timing/related_pin (clk against fab_clk), tansy_dpd/rst_n/timing/rise_constraint/value

The generator now writes every pin's timing groups sorted by related pin and
timing type, whatever order ``write_timing_model`` gives. Run v1 wrote the
views again from run r7's final database with it. Its Liberty files equal
r7's with each pin's groups sorted, and no figure changed. The other eight
views were byte-identical to r7's, and the rebuilt check passed 10 of 10.
With the groups reversed in ``write_timing_model``'s output, the generator
wrote the same slow-corner file byte for byte.

The release is rebuilt with the installed tools that the README lists, from
any commit from b433cb5 to 34d4866 (runs r8 and r9 did so)::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

The flow repeats exactly at a fixed thread count. Run r5 (commit 67605b7,
which differs from the release only in the timing-model generator, the proofs,
the views and the records) gave the same final DEF, netlist, LEF, SDC and
pin order as the release build, byte for byte, and its GDS differs only in the
dates of its records.

Known limitations
-----------------

* The setup margin at the slow corner is 0.006 ns, on
  ``u_coef_port.coef_write`` to ``coef_data[3]``.
* The timing models carry only the latest clock to output, so a chip that
  times hold on the outputs reads them late (flat timing gives ``coef_*``
  0.31 to 0.38 ns less at its earliest at the slow corner). There is no
  model for mode ``shift``; its timing is in the ``shift`` SDC files.
* Flat timing of a port buffer steps by up to 0.078 ns in clock to output
  where OpenSTA's effective capacitance switches, between 0.22 and 1.19 pF on
  about half of the outputs. The models follow the steps with extra load
  points, but a chip tool with another delay calculator can differ by up to
  one step near those loads.
* Sign-off treats the SRAMs as black boxes in DRC and LVS, does not check
  density, and ran none of the kit's extra DRC rules (a release of over
  10,000 cells). Equivalence is checked with scan off; the chains are covered
  by the own scan shift simulation through every chain. Power has no glitch
  component and the IR drop is static.
* The IR figures assume the feed points in ``signoff/tansy_dpd.power.toml``,
  at a 150 um pitch on the TopMetal1 straps.
* The global route estimate differs from the routed layout by 0.110 ns on
  average over the worst 200 endpoints (run r5), against an aim of well
  under 0.1 ns.
* The lanes and the basis unit are placed east of the conditioning unit, not
  at the centre as the floorplan plans.
* Two bench mutants survive and change no port; each has a proof on its
  unit (``formal/run_mutant_proofs.py``).

