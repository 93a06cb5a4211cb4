Tansy-DPD release 1.0
=====================

Release 1.0 is commit 88fb316. Run r7 is its release run: a clean checkout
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
the commit that carries this note or a later one::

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

