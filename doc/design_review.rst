Design review
=============

The plan was reviewed twice before the RTL, by readers who had no part in it
and worked concrete cases through it. The table keeps each finding, the fix
that went into the specification, and the test or run that covers it. Bench
runs are named by their ``+test`` argument, model tests by their name in
``tests/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Feedback sign-extended into bits 15:0 loses 4 of its 12 bits when
       rounded to 12-bit operands. At -30 dBFS the gain estimate comes out
       4.5% low and ``w0`` climbs at every update.
     - high
     - Feedback MSB-aligned in bits 31:20 and 15:4, low 4 bits ignored.
     - ``test_feedback_keeps_twelve_bits``,
       ``test_gain_estimate_at_low_level``; bench run ``lowlevel``
   * - R2
     - A peak on the window edge (W = 1 with true lag 3, W = 16 with lag 20)
       still commits, with a gain estimate near 0 that drives ``w0`` toward
       saturation.
     - high
     - A peak on the edge ends the update with ``PEAK_ON_EDGE``. Floors on
       composite power, feedback power and normalized correlation.
     - bench runs ``edge`` and ``decorrelated``
   * - R3
     - Composite off, feedback noise only. The gain pass damages ``g``, the
       solve fails, and the next good update starts from the damaged ``g``.
     - high
     - ``g`` and ``w`` are computed into shadow registers and copied only in
       the ``coef_commit`` cycle. The first update after reset means the first
       committed one.
     - bench run ``zero_composite``
   * - R4
     - A reset of one side cuts a packet, and the core parser takes the next
       packet's words as the rest of a load.
     - high
     - ``pkt_in_last`` and ``pkt_out_last`` added. The rule for dropping words
       was replaced after the second review (case 4 below): only the rest of a
       cut packet is dropped.
     - bench run ``resets``
   * - R5
     - The other domain's reset clears a bridge half asynchronously while its
       clock runs, so a stale or metastable word is read.
     - high
     - Each reset reaches the other half through a two-flop synchronizer and
       clears it on that domain's own edge.
     - bench run ``resets``; ``signoff`` crossings check on the final netlist
   * - R6
     - An abort between the solve and ``coef_commit`` leaves ``w`` ahead of
       the actuator. A load during an update is overwritten.
     - medium
     - Next set copied into ``w`` at ``coef_commit``. An abort from the first
       ``coef_write`` on waits for the commit. A load during an update is
       refused. Readback returns the committed set only.
     - bench run ``races``
   * - R7
     - Each stream captures on its own valid, so a gap shifts one capture
       against the other and a wrong step is committed. A stream that never
       delivers hangs the engine.
     - medium
     - Both captures start on the first cycle with both valids high and write
       one index. A gap ends the update with ``CAPTURE_GAP``, and a capture
       not started in 4,096 cycles with ``CAPTURE_TIMEOUT``.
     - bench run ``capture``
   * - R8
     - Damping as a fraction of the largest diagonal stops the fifth-order
       coefficients from adapting at back-off.
     - medium
     - Damping is ``G + f*diag(G)``, applied after equilibration.
     - ``test_relative_damping_two_levels``
   * - R9
     - With two lanes and W = 16 the last pass puts lane 1 on lag 17, whose
       reads wrap to ``y[0]``.
     - low
     - Lanes beyond W are masked from the peak tracker and their addresses are
       held in range.
     - bench runs ``edge`` and ``window``
   * - R10
     - A generic 14-entry select, 34-bit add and write-back missed the loop by
       0.20 ns with ideal clocks.
     - high
     - One-hot select register loaded at pass start and duplicated, and a
       hand-built conditional-sum adder.
     - accumulate-loop slack in every run record (``runs/``)
   * - R11
     - The SRAM read slack was overstated (1.32 ns, not 1.4), and the one-lane
       cycle total was understated.
     - low
     - Figures corrected. Bank registers next to the DOUT pins.
     - placed timing of the SRAM read paths in the run records
   * - R12
     - Metal1 and Metal5 are both horizontal, so Metal5 straps feed no
       standard-cell rail, and the SRAM supply pins cover only parts of the
       macro height.
     - medium
     - Rails fed by via stacks up to TopMetal1. Metal5 straps over each SRAM
       in both supply bands.
     - ``signoff`` grid and ir checks
   * - R13
     - Rejected. The coefficient outputs were said to lose the trunk latency
       from their budget.
     - low
     - None. Port budgets count from the mean clock arrival at the registers.
     - ``signoff`` sdc and clocks checks
   * - R14
     - Rejected. The complex sum was said to fit 24 bits. The lanes form
       ``a*conj(b)``, whose real part reaches 2**23 with all components at
       -2048.
     - low
     - None. The specification states the case.
     - ``test_all_operands_minimum``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``g = Sxy/Syy`` the error is orthogonal to ``y``, not to ``x``, so
       noise alone gives a positive step on ``w0`` at every update, and ``w0``
       drifts toward 2.0 while ``g`` falls to match.
     - high
     - ``g_est = Sxx/conj(Sxy)``, which needs a third sum in the gain pass, and
       every next set is rescaled so that ``w0`` is exactly 1.0.
     - ``test_w0_stays_at_one``
   * - S2
     - Read literally, the error pass used the committed ``g``, which is 0 on
       the first update after reset, so that update commits ``w0`` = 1.5.
     - high
     - The error pass uses ``g_new`` of the same update. The committed ``g``
       is only the smoothing history.
     - ``test_first_update_after_reset``; bench run ``workload``
   * - S3
     - A fabric reset alone clears the write pointer, and the core, seeing the
       pointer before the clear, reads a stale word and starts an update that
       nobody asked for.
     - high
     - FIFO pointers cross through four stages and the clear through two.
       Reads and writes are blocked from the first cycle of the synchronized
       clear.
     - bench run ``resets``
   * - S4
     - After a core reset alone between packets, the next complete packet is
       dropped, and words taken while the core enters reset are lost.
     - high
     - The fabric side keeps an in-packet flag through ``rst_n`` and drops only
       the rest of a cut packet. The core is put in reset only after
       ``pkt_in_ready`` is low.
     - bench run ``resets``
   * - S5
     - A core reset during a response leaves the fabric receiver inside a
       packet, so the next response is joined to it.
     - high
     - The fabric side keeps an open-response flag through ``rst_n``, finishes
       a word already offered, and closes the packet with a ``CUT`` word.
     - bench run ``resets``
   * - S6
     - A readback stalled by the fabric across a commit returns four old and
       two new coefficients.
     - medium
     - All six words are copied into a readback buffer in the decode cycle.
     - bench run ``races``

Found in the model
------------------

The closed-loop runs of the model found two more faults of the plan. Both
changed the specification, and both fixes were worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Each update aligned on its own lag estimate, which includes the delay of
       the actuator's ``x[n-1]`` term. With a true delay of 3.4 samples and no
       noise, ``w3`` walked to -0.20 and the estimate from 109/32 to 101/32,
       and the drive fell by about 1.8 dB.
     - high
     - The committed lag is held while a new estimate stays within a quarter
       sample of it, and is committed with ``g``.
     - ``test_lag_and_memory_term_do_not_walk``, ``test_lag_hold``
   * - M2
     - Five carriers 0.04 of the sample rate apart repeat their correlation
       every 25 samples. With W = 16 and a true lag of 20, 24 or 30, the peak
       lands on an inside sidelobe with a normalized correlation of 0.54 to
       0.61, and a wrong alignment commits. ``PEAK_ON_EDGE`` does not catch it.
     - medium
     - The reset value of the correlation floor is 0.875. A correct alignment
       gives 0.989 or more. The window should stay below half the composite's
       correlation period.
     - ``test_sidelobe_beyond_window``
