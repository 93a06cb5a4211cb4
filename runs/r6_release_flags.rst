r6: release bars and the record in one run
==========================================

Commit 9cf0ba2 (run r5's views, the pending rows of r4 taken out), cloned
afresh with an empty build folder, then ``make signoff NUM_CORES=8
SIGNOFF_FLAGS="--release --record"``.

The flow, the views and the own checks ran to the end. The flow took 65
minutes to the final database and 79 minutes with the views, whose
timing-model step now adds load points where flat timing bends. All five own
checks passed::

    PASS scan_shift
    PASS four_state
    PASS accumulate_loop
    PASS floorplan
    PASS timing_model
    5 passed, 0 failed

The sign-off command then stopped before it ran a check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv`` and may not write
that file in the same run. The record of run r5 (``--record``, commit
67605b7) was committed in its place (88fb316), and the release run was made
again from a clean checkout of that commit (run r7).

The run still showed that the flow repeats. Its final DEF, netlist, LEF and
every committed view under ``views/`` are byte for byte those of run r5 and
of the committed copies; its GDS and SPEF files differ only in their
headers' dates.

The same build, with the checkout moved to 88fb316 (no input of the flow
changed, so ``make`` rebuilt no stage), was then judged with the release
bars, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``:

::

    PASS  rebuilt      10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tansy_dpd: 31 passed; not applicable: frozen, levels, faults

Every figure of its report equals run r5's except the bench's simulation
time (31.2 s against 31.7 s). This is not the release run, since its build
was made from 9cf0ba2 and its checkout then moved, but it showed the release
bars passing on this layout before the release run ended.
