r8: release 1.0 rebuilt from a clean checkout
=============================================

Release 1.1 is an ECO on release 1.0's final database, and ``make signoff``
builds that database again before it applies the ECO. Run r8 checks that the
rebuild gives release 1.0 and nothing else: ``make -C flow views
NUM_CORES=8`` in a fresh clone of b433cb5 with an empty build folder, on this
machine, from synthesis to the views (60 minutes, 07:11 to 08:11).

* The final netlist ``build/flow/views/tansy_dpd.v`` has the sha256 of the
  release notes, ``eb2a6637...3dd3519d``.
* All ten committed views (LEF, both Liberty models, four SDC files, both pin
  orders and the scan chains) are byte for byte the built ones.

No sign-off run was made on r8's build. ``make signoff`` now stops after the
views if the rebuilt netlist's checksum differs from the release notes'.
