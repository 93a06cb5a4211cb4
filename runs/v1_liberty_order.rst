v1: timing groups of the models in a fixed order
================================================

A clean ``make signoff NUM_CORES=8`` of 53d8165 on another machine rebuilt
every stage, with the release's netlist and LEF, and passed every check but
one::

    FAIL  rebuilt      8 of 10 items passed
            fail views/tansy_dpd_fast.lib: 6 entries differ from build/flow/views/tansy_dpd_fast.lib: tansy_dpd/rst_n/timing/related_pin (clk against fab_clk), tansy_dpd/rst_n/timing/rise_constraint/value
    PASS  record       16 of 16 items passed

The two timing groups of ``rst_n``, related to ``clk`` and to ``fab_clk``,
came out in the other order with the same values, in both Liberty files.
``flow/timing_model.tcl`` rewrites ``write_timing_model``'s plain model line by
line and kept the order of its groups, and that order is not stable between
machines.

Fix
---

The generator now buffers each pin's timing groups and writes them sorted by
related pin and timing type. Run v1 is ``make -C flow views NUM_CORES=8`` on a
copy of run r7's build folder, in a checkout with the new generator. Only the
views stage ran, since no other stage's inputs changed (10.5 minutes).

* Both Liberty files equal r7's with each pin's groups sorted (compared by a
  script that sorts r7's groups the same way). No value changed.
* The LEF, the four SDC files, the pin order and the scan chains are byte for
  byte r7's.
* ``signoff run signoff/tansy_dpd.toml --only rebuilt`` on the regenerated
  views: ``PASS  rebuilt      10 of 10 items passed``.
* The slow-corner model was written once more with every pin's groups
  reversed in the plain model before the generator read it
  (``reversed the timing groups of 112 pins``), and came out byte for byte
  the same.

The committed Liberty files are v1's, and ``doc/release.rst`` gives their
checksums. Release 1.0's own commit, 88fb316, still carries the old
generator, so it does not rebuild its committed models byte for byte on every
machine.
