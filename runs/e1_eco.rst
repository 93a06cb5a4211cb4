e1: ECO 1 on release 1.0's final database
=========================================

Run e1 is the first run of ECO 1 through make: ``make eco-views
NUM_CORES=8`` (commit bcfca2e) on a build folder whose release 1.0 part is
run r7's, which run r8 showed to be what a clean checkout rebuilds. Make
found release 1.0 up to date, checked its netlist's checksum, and ran the
ECO's stages on the copy in ``build/eco1``: the cone search (2.5 minutes), the
patch (1.5), the detailed route (17), the release's timing rounds (13), the
GDS and pictures, and the views (35, with the new early and shift models).
``signoff run signoff/tansy_dpd_eco1.toml -j 4`` and the ECO tree's own checks
followed.

Patch
-----

``flow/eco1_cones.py`` compared every register of release 1.0's synthesized
netlist with the ECO's, with the register outputs as common cut points, and
disproved 42 of 9,860 next-state functions with a counterexample (the rest
were proved equal by ABC)::

    registers: 6 added, 40 changed, 1 merged, 0 removed
    sinks 48: 46 D, 2 GATE
    release 1.0 cells made dead: 494 (246 sg13g2_buf_4, 48 sg13g2_a221oi_1, 47 sg13g2_nor2_1, ...)

=====================================  ======  =====================================
registers                              count   why
=====================================  ======  =====================================
``word_select[2:0]``, ``commit_pulse``  4       new in the coefficient port
``next_saturated``, ``status_saturated``  2     new, the saturation flag
``coef_data[31:0]``, ``coef_index``     35      read the word select register
``u_command.buffer[6]``                 1       reads ``STATUS`` bit 6
sequencer ``state[4]``, ``state[7]``,   4       read ``commit_pulse`` in place of
``update_commit``, ``update_end``               ``coef_commit``
enables of the committed-set and gain   2       the same
clock gates
=====================================  ======  =====================================

``flow/eco1_patch.tcl`` added 995 cells (745 cone cells, 6 scan flops, 56
fanout buffers, 188 repair buffers), removed the 494 dead cells, and moved
none. The detailed route then added 9 antenna diodes, and the one kept timing
round one buffer and two resizes. The picture shows the added cells in green:
most sit beside the solver's next-set registers at the west end, where the new
word mux reads the next set, and in the north channel by the port registers.

.. image:: e1_patch_area.png

Before and after
----------------

Release 1.0 is run r7's sign-off, e1 is its own sign-off run, both in mode
``func``.

====================================  ======================  ======================
figure                                release 1.0 (r7)        ECO 1 (e1)
====================================  ======================  ======================
setup slack, slow                     +0.006 ns               +0.021 ns
worst setup path                      ``coef_write`` to       ``accumulator_re[5]``
                                      ``coef_data[3]``        to the peak clock gate
worst ``coef_data`` path              +0.006 ns               +0.482 ns, from
                                                              ``word_select[0]``
accumulator ``re[5]`` to peak gate    +0.271 ns               +0.021 ns
hold slack, fast                      +0.130 ns               +0.069 ns, ``SCD`` of
                                                              ``word_select[0]``
accumulate loop, own check (slow)     +0.198 ns               +0.193 ns
placed cells                          87,815                  88,326
cell area                             1,278,900 um2           1,283,194 um2
chains on ``clk``                     1,094 to 1,095          1,094 to 1,101
====================================  ======================  ======================

The coefficient port's paths no longer cross the strip twice: the worst of
them now starts at the new word select register beside the mux. The worst path
of the block moved to the solver's peak gate, whose accumulator bits now also
feed the saturation detector. The new hold minimum is the scan input of a new
flop stitched 11 um from its predecessor.

Sign-off
--------

The run ended in ``SIGNOFF FAIL``::

    PASS  drc          3 of 3 items passed, 7369 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 2994 (at most 2620)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tansy_dpd_eco1: run once with --record, and commit it
    SIGNOFF FAIL tansy_dpd_eco1 (not signed off): 29 passed; failed: rebuilt, goals, record; not applicable: levels, faults

The 29 passed checks include ``frozen`` (7 of 7: the placement, pins, pin
order, outline, ports and clock tree of release 1.0, with the 494 removed
cells and the six new sinks listed in the frozen table), ``equiv`` (7,921
registers against the ECO's synthesized netlist), ``rtl``, ``lvs``, ``drc``
(with the kit's extra decks, which a run without the release bars includes,
two hours on a loaded machine), ``routing``, ``antenna``, ``slack`` (36 of
36), ``electrical``, ``clocks``, ``ir``, ``power`` (73.9 mW), ``bench``,
``gatesim`` (24 of 24), ``coverage`` and ``mutants`` (the same two survivors as
release 1.0). The frozen figures are 996 cells added, 494 removed, 2 resized,
0 moved and 2,994 nets rerouted. The three failures:

* ``record``: the ECO level has no row in ``runs/signoff.csv`` yet. It gets
  one from a ``--record`` run of the final ECO layout.
* ``rebuilt`` had no committed views for release 1.1 to compare, as
  expected: they are written from the release run.
* ``goals`` failed on ``nets_rerouted``: 2,994 against the bound of 2,620
  that the configuration set from the cone file before the run. The patch
  itself changed 1,573 nets. The rest are nets that the detailed router tore
  up and laid again beside the changed ones, and the wide clock nets that
  ``flow/eco1_route.tcl`` takes out and relays before each detailed route.
  ``cells_added`` (996 against 1,130) and ``cells_moved`` (0) are within
  their bounds.

Own checks in the ECO tree: scan shift through all eight chains, four-state,
accumulate loop and the timing models (early, late and shift, at both
corners) passed. The floorplan check failed: all six new flops had gone into
chain 1, which then held 1,101 flops against 1,094 to 1,095, beyond the
check's one flop.

Fixes after e1
--------------

* The patch stage now puts a new flop only into a shortest chain of its
  clock (commit fada1bc). On e1's cone file it gives chains of 1,095 and 1,096
  flops.
* The route stage is to keep every untouched net's wires, so that only the
  touched nets are laid again. This is not yet done.

Not done in e1: the views of release 1.1 were written (``build/eco1/build/
flow/views``; the LEF is byte for byte release 1.0's) but not committed, and no
``--record`` or release run was made.

Weaknesses seen
---------------

* The own accumulate-loop check times paths from entry to entry (+0.193 ns
  in e1, +0.198 ns in r7). Paths from the file's one-hot select registers
  (``mux_select``) to the entries also start and end in the file, and
  sign-off gives them +0.146 ns in e1 (+0.150 ns in r7). The loop figures in
  this table and in the README are the check's, not that minimum.
* Four of the six new flops hang on clock leaves 70 to 115 um away, because
  the nearer ungated leaves already drive 8 loads.
* The saturation detector reads the solver's accumulator bits, and its extra
  load took 0.25 ns from the accumulator to peak-gate path, now the block's
  worst at +0.021 ns.
* ``flow/eco1_route.tcl`` and ``flow/eco1_image.tcl`` repeat a few lines of
  release 1.0's route, round and picture scripts, which stay unedited so that
  release 1.0 rebuilds.
