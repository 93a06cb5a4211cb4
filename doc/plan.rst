Tansy-DPD specification
=======================

Tansy-DPD is the adaptation engine of a direct-learning memory-polynomial
predistorter. It captures 1,024 samples of the ideal composite and 1,024 samples
of the amplifier feedback, aligns the feedback in time and gain, and computes
the six complex coefficients that the predistortion actuator in the transmit
path applies. It is one flat IHP SG13G2 hard macro, top module ``tansy_dpd``,
clocked at 135 MHz.

This document is the specification. The ports, the packet protocol and the
registers are in the interface notes (Tansy-DPD interface). The Python model in
``model/`` follows this document bit for bit, and the RTL follows the model.

Update sequence
---------------

A trigger packet starts an update. The engine runs these steps in order and
changes no committed state until the last one.

1. Capture. Both captures start in the first of the 4,096 cycles from the
   second cycle after the trigger's decode in which the registered
   ``tx_valid`` and ``fb_valid`` are both high, and then write the same index
   on every cycle for 1,024 cycles. A cycle in which either valid is low before
   the capture is complete ends the update with error ``CAPTURE_GAP``. A
   capture that has not started by then ends the update with
   ``CAPTURE_TIMEOUT``.
2. Lag search. For every lag ``l`` from ``-W`` to ``W`` (window ``W`` from 1 to
   16) the lanes accumulate the correlation ``c(l)`` of ``x[n]`` with
   ``conj(y[n+l])`` over the sample range. Lane ``k`` takes lag ``l0+k`` in the
   pass that starts at ``l0``. After each pass the solver forms the magnitude
   of each lane's sum and tracks the peak.
3. Refine. Parabolic interpolation of the peak and its two neighbours gives
   the lag in steps of 1/32 sample. A peak on the window edge ends the update
   with ``PEAK_ON_EDGE``. While the estimate stays within a quarter sample of
   the committed lag, the committed lag is used for the alignment.
4. Gain pass. The 4-tap fractional-delay interpolator aligns the feedback. The
   lanes accumulate three sums of the aligned capture. The solver checks them
   against the configured floors and forms the gain estimate and the smoothed
   gain, which is kept in a shadow register.
5. Accumulation. Per sample, the conditioning unit forms the error
   ``e = x - g_new * y_a`` with the smoothed gain of this update, and the basis
   unit forms the six basis terms. The lanes build the 21 Gram entries and the
   6 error-correlation entries.
6. Solve. The solver equilibrates and damps the Gram matrix, factors it by
   LDL^H, solves for the step, forms the next set and rescales it so that its
   first coefficient is exactly 1.0.
7. Commit. The coefficient port writes the six coefficients of the next set
   on consecutive cycles and then pulses ``coef_commit``. In that cycle the next
   set is copied into the committed set ``w``, and the shadow gain and the
   alignment lag into the committed gain ``g`` and the committed lag.

An update that fails a check ends in the step that makes the check and runs no
later step. An update that fails a check, meets a non-positive pivot or is
aborted leaves ``g`` and ``w`` as they were, and ends with its error code in
the status register. After a core reset ``w`` is the identity set
(``w0`` = 1.0, the other five 0), and ``g`` and the committed lag are 0 with no
history. The engine writes and commits the identity set once on the
coefficient port before it accepts a trigger.

Sample range
~~~~~~~~~~~~

Every pass runs over the same 990 samples, ``n`` from 17 to 1006. With a lag of
at most 16 in the search, and an integer lag from -16 to 15 and a 4-tap
interpolator in the later passes, no address leaves the capture, and the
previous sample ``x[n-1]`` is always inside it.

Number formats
--------------

All values are two's complement integers. Two helper operations are used
throughout.

* ``rnd(v, k)`` for ``k > 0`` is ``v / 2**k`` rounded to nearest with ties away
  from zero. For ``k <= 0`` it is ``v * 2**(-k)``, which is exact.
* ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit signed value.
* ``rdiv(a, b)`` is ``a / b`` rounded to nearest with ties away from zero, for
  ``b != 0``, computed on integers of any width.

Complex values have their real (I) and imaginary (Q) parts in the same format
and every operation acts on both parts unless stated.

Operands
~~~~~~~~

* Composite sample ``x16``: 16-bit components, I in bits 31:16 and Q in 15:0
  of ``tx_data``.
* Feedback sample: 12-bit components aligned to the top of each 16-bit field
  (bits 31:20 and 15:4 of ``fb_data``). The low 4 bits of each component are
  ignored, so the operand ``y12`` is exactly bits 31:20 and 15:4.
* MAC operand of the composite: ``x12 = sat(rnd(x16, 4), 12)``. The saturation
  is needed because ``rnd(32767, 4)`` is 2048.
* Both captures store the 32-bit port word as received. Rounding is applied on
  the read side.

Lane arithmetic
~~~~~~~~~~~~~~~

A lane forms ``a * conj(b)`` of two 12-bit complex operands and adds it to one
accumulator entry:

* ``pr = a.re*b.re + a.im*b.im`` and ``pi = a.im*b.re - a.re*b.im``, exact
  25-bit sums of exact 24-bit products. The real part reaches 2**23 when all four
  components are -2048.
* ``p = rnd(pr, 1) + j*rnd(pi, 1)``, 24 bits.
* ``entry = entry + p``, 34 bits. A pass adds 990 terms of magnitude at most
  2**22, so no entry can overflow.

The accumulate adder is exact. It is built as a conditional-sum adder so that
the read-add-write of one entry closes in one cycle.

Basis terms
~~~~~~~~~~~

From ``x12 = (xr, xi)``:

* ``m1 = rnd(xr*xr + xi*xi, 11)``, which is ``|x|**2`` with 11 fractional
  bits, at most 4,096.
* ``m2 = rnd(m1*m1, 11)``, which is ``|x|**4`` in the same format, at most
  8,192.
* ``b1(x) = x12``, ``b3(x) = sat(rnd(x12*m1, 11), 12)`` and
  ``b5(x) = sat(rnd(x12*m2, 11), 12)``.

The six basis terms of sample ``n`` are, in this order,
``phi0 = b1(x[n])``, ``phi1 = b3(x[n])``, ``phi2 = b5(x[n])``,
``phi3 = b1(x[n-1])``, ``phi4 = b3(x[n-1])`` and ``phi5 = b5(x[n-1])``.

Fractional-delay interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lag is split into an integer part ``L`` and a fraction ``F`` from 0 to 31
(steps of 1/32 sample, ``lag32 = 32*L + F``). The interpolator is a cubic
Lagrange filter whose four real taps for fraction ``d = F`` are, with
``D = 32`` and ties away from zero,

* ``h0 = rdiv(-d*(d-D)*(d-2*D), 48)``
* ``h1 = rdiv(3*(d+D)*(d-D)*(d-2*D), 48)``
* ``h2 = rdiv(-3*(d+D)*d*(d-2*D), 48)``
* ``h3 = rdiv((d+D)*d*(d-D), 48)``

which are the Lagrange weights with 12 fractional bits (``h1`` is 4,096 for
``F`` = 0). The table of 32 phases is a constant of the RTL. The aligned sample
is

``y_a[n] = sat(rnd(h0*y12[n+L-1] + h1*y12[n+L] + h2*y12[n+L+1] + h3*y12[n+L+2], 12), 12)``

Gain and error
~~~~~~~~~~~~~~

The gain ``g`` has 24-bit components with 16 fractional bits. With the
smoothed gain ``g_new`` of the current update,

``e = sat(x12 - rnd(g_new * y_a, 16), 12)``

where ``g_new * y_a`` is the exact complex product and the rounding and the
subtraction are done at full width before the saturation.

Coefficients
~~~~~~~~~~~~

Coefficients have 16-bit components with 14 fractional bits (1.0 is 0x4000)
and are saturated at every store.

Lag search and refine
---------------------

Pass schedule: lags ``-W .. W`` are taken in increasing order, ``LANES`` per
pass. Lane ``k`` of the pass that starts at ``l0`` computes
``c(l0+k) = sum over n of lane(x12[n], y12[n+l0+k])``. A lane whose lag lies
beyond ``W`` in the last pass is masked from the peak tracker, and its read
address is held in range.

Magnitude: ``m(l) = rnd(c.re, 10)**2 + rnd(c.im, 10)**2``, exact (46 bits).

Peak: the lag ``lp`` with the largest ``m``. On equal magnitudes the smaller lag
wins, so the first lag of the search is taken without a comparison. If ``lp``
is ``-W`` or ``W`` the update ends with ``PEAK_ON_EDGE``. An all-zero composite
gives equal magnitudes everywhere and therefore ends here, on ``-W``.

Refine, with ``mm = m(lp-1)``, ``m0 = m(lp)`` and ``mp = m(lp+1)``:

* ``den = mm - 2*m0 + mp``
* ``frac32 = 0`` if ``den`` is 0, else
  ``clamp(rdiv(16*(mm - mp), den), -16, 16)``
* ``lag32 = 32*lp + frac32``

``den`` is negative at every peak, because the tie rule makes ``mm`` smaller
than ``m0``, so the zero case is only a guard. The divider takes a positive
denominator, so the RTL forms ``rdiv(16*(mp - mm), -den)``, which is the same
value.

Alignment lag. When an update has been committed since reset and
``|lag32 - lag_committed| <= 8``, the alignment uses ``lag_committed``;
otherwise it uses ``lag32``. The alignment lag is committed with ``g``. Each
update would otherwise align on its own estimate, which includes the delay of
the actuator's ``x[n-1]`` term, and the refine's small bias would walk ``w3``
away from 0 over many updates. The split is ``L = lag >> 5`` (floor) and
``F = lag & 31`` of the alignment lag. With ``lp`` inside the window, ``L``
lies from ``-W`` to ``W-1``.

The search cannot tell a true peak from a correlation sidelobe of a composite
that repeats itself within the window, such as a few narrow carriers on a
regular spacing. The correlation floor rejects such an alignment, and the
window should be kept below half the composite's correlation period.

Gain pass
---------

Over the sample range, with the aligned feedback ``y_a``:

* ``Sxy = sum lane(x12, y_a)`` (complex)
* ``Sxx = sum lane(x12, x12)`` (real, imaginary part exactly 0)
* ``Syy = sum lane(y_a, y_a)`` (real)

These are accumulator entries 0, 1 and 2, taken ``LANES`` per pass. Checks, in
this order, each ending the update with its error code:

* ``Sxx < composite_floor``: ``LOW_COMPOSITE``
* ``Syy < feedback_floor``: ``LOW_FEEDBACK``
* correlation: with ``sh = max(0, bitlen(max(Sxx, Syy, |Sxy.re|, |Sxy.im|)) - 23)``,
  ``a = Sxy >> sh``, ``pxx = Sxx >> sh`` and ``pyy = Syy >> sh`` (arithmetic
  shifts), ``na = a.re**2 + a.im**2`` and ``dn = pxx*pyy``. If ``dn`` or ``na``
  is 0, or ``rdiv(na * 2**16, dn) < correlation_floor``, the update ends with
  ``LOW_CORRELATION``.

Gain estimate. The estimate makes the error orthogonal to the composite, so
that ``sum e*conj(x)`` carries no bias that would push ``w0`` up at every update:

* ``g_est = sat(rdiv(pxx * a * 2**16, na), 24)``, which is
  ``Sxx / conj(Sxy)`` with 16 fractional bits.
* ``g_new = g_est`` when no update has been committed since reset, else
  ``g_new = sat(g + rnd(g_est - g, 2), 24)``.

``g_new`` goes to the shadow register and to the conditioning unit for the
accumulation passes. The committed ``g`` is only the smoothing history.

Accumulation
------------

Accumulator entries, each ``sum lane(a, b)`` over the sample range:

==========  ==========================================  =====================
entries     content                                     operands ``a``, ``b``
==========  ==========================================  =====================
0 .. 20     Gram ``A[i][j]``, ``i <= j``, row-major     ``phi_j``, ``phi_i``
21 .. 26    error correlation ``b[i]``                  ``e``, ``phi_i``
==========  ==========================================  =====================

Row-major means ``(0,0), (0,1) .. (0,5), (1,1) .. (5,5)``. The diagonal
entries are real. Pass ``p`` gives lane ``k`` the entry ``p*LANES + k``, so each
entry is owned by lane ``entry mod LANES``, and ``ceil(27/LANES)`` passes are
needed.

Solve
-----

The solver works on 24-bit values with 20 fractional bits, with one 24x24
multiplier and a sequential divider. In this section
``mul(a, b) = rnd(a*b, 20)`` for real ``a`` and ``b``,
``div(a, d) = sat(rdiv(a * 2**20, d), 24)``, and every value stored is
saturated to 24 bits. Complex products are formed from four real ``mul`` terms
whose sum is taken at full width:

* ``cmul(a, b) = (mul(ar,br) - mul(ai,bi), mul(ar,bi) + mul(ai,br))``
* ``cmulc(a, b) = a * conj(b) = (mul(ar,br) + mul(ai,bi), mul(ai,br) - mul(ar,bi))``

Steps:

1. Equilibrate. For each ``i``, ``d = A[i][i].re``. If ``d <= 0`` the update
   ends with ``NON_POSITIVE_PIVOT``. ``q[i] = (bitlen(d) - 1) >> 1``, so that
   ``d / 4**q[i]`` lies in [1, 4).
2. Scale. ``At[i][j] = sat(rnd(A[i][j], q[i] + q[j] - 20), 24)`` for
   ``i <= j``. The diagonal then lies in [2**20, 2**22].
3. Damp. ``At[i][i] = At[i][i] + rnd(At[i][i] * f, 16)``, with the damping
   factor ``f`` (16 bits, unsigned, 16 fractional bits). Each diagonal entry is
   damped by its own value, so the damping is the same relative amount for
   every order and every signal level.
4. Right-hand side. ``v[i] = rnd(|b[i].re|, q[i])`` and likewise for the
   imaginary part, and ``M`` is the largest of these twelve values. If ``M`` is
   0 the step is 0. Otherwise ``c = 15 - (bitlen(M) - 1)`` and
   ``u[i] = sat(rnd(b[i], q[i] - c), 24)``, so that the largest component of
   ``u`` lies in [2**14, 2**16], with headroom for the growth of the solution.
   With ``M`` equal to 0 the factor still runs (and can end the update on a
   pivot), ``t`` is 0, and the rescale still runs.
5. Factor, for ``j`` from 0 to 5. ``At[j][i]`` for ``i > j`` is the stored
   upper entry, so the lower entry is its conjugate.

   * ``V[k] = (mul(L[j][k].re, D[k]), mul(L[j][k].im, D[k]))`` for ``k < j``,
     stored, so saturated to 24 bits
   * ``D[j] = sat(At[j][j].re - sum over k<j of Re(cmulc(V[k], L[j][k])), 24)``.
     If ``D[j] <= 0`` the update ends with ``NON_POSITIVE_PIVOT``.
   * for ``i > j``: ``N = conj(At[j][i]) - sum over k<j of cmulc(L[i][k], V[k])``
     and ``L[i][j] = (div(N.re, D[j]), div(N.im, D[j]))``, with ``N``
     saturated to 24 bits first.
6. Solve. Forward, for ``i`` from 0 to 5:
   ``z[i] = sat(u[i] - sum over k<i of cmul(L[i][k], z[k]), 24)``.
   Diagonal: ``y[i] = (div(z[i].re, D[i]), div(z[i].im, D[i]))``.
   Back, for ``i`` from 5 down to 0:
   ``t[i] = sat(y[i] - sum over k>i of cmulc(t[k], L[k][i]), 24)``.
7. Step. With the step shift ``s`` (0 to 15),
   ``delta[i] = rnd(t[i], q[i] + c - 14 + s)`` at full width and
   ``n[i] = sat(w[i] + delta[i], 16)``. With ``M`` equal to 0, ``n = w``.
8. Rescale. ``P = n0.re**2 + n0.im**2``. If ``P`` is 0 the update ends with
   ``NON_POSITIVE_PIVOT``. Otherwise ``inv = sat(rdiv(conj(n0) * 2**28, P), 24)``
   (``1/n0`` with 14 fractional bits), the next set is ``w'0 = 0x4000``
   (imaginary 0) and ``w'k = sat(rnd(n[k] * inv, 14), 16)`` for ``k`` from 1 to
   5, with the exact complex product. Pinning ``w0`` keeps the gain of the
   actuator and the gain ``g`` from trading against each other, so the
   amplifier drive cannot drift.

A composite whose every ``|x12|`` is below 32 (peaks below about -36 dBFS)
gives ``m1`` = 0, so the third- and fifth-order terms are 0 and the update ends
with ``NON_POSITIVE_PIVOT`` even where ``Sxx`` passes its floor.

The divider covers the widest division of this document, a 64-bit signed
numerator and a 48-bit positive denominator, and saturates its quotient to 24
bits.

Error codes
-----------

====  ======================  ==========================================
code  name                    meaning
====  ======================  ==========================================
0     ``OK``                  the update committed
1     ``CAPTURE_GAP``         a valid was low during the capture
2     ``CAPTURE_TIMEOUT``     the capture did not start in 4,096 cycles
3     ``PEAK_ON_EDGE``        the correlation peak is at ``-W`` or ``W``
4     ``LOW_COMPOSITE``       ``Sxx`` below its floor
5     ``LOW_FEEDBACK``        ``Syy`` below its floor
6     ``LOW_CORRELATION``     normalized correlation below its floor
7     ``NON_POSITIVE_PIVOT``  a diagonal, pivot or ``|n0|**2`` not positive
8     ``ABORTED``             an abort packet ended the update
9     ``BAD_WINDOW``          ``W`` outside 1 .. 16 at the trigger
====  ======================  ==========================================

Units
-----

One module per file in ``rtl/``, named ``tansy_<unit>``.

======================  ====================================================
unit                    job
======================  ====================================================
accumulator_file        27 entries of 34-bit complex in flops, one clock gate
                        per entry, entry ``e`` owned by lane ``e mod LANES``,
                        a second write path for the solver
accumulate_adder        exact conditional-sum adder of a set width: 34 bits
                        in the accumulate loop, and the wide sums of the
                        solver (divider step, multiplier total, its
                        accumulator, gain smoothing)
mac_lane                operand select, four 12x12 products, rounding
basis                   ``|x|**2``, ``|x|**4`` and the six basis terms
condition               interpolator with its 32-phase table, gain multiply,
                        error
capture                 write and read control of both captures, bank output
                        registers, the two four-bank read muxes
sram_256x32             wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
sequencer               update state machine, pass schedule, addresses
solver                  magnitudes, peak, refine, gain, LDL^H solve, step,
                        rescale, coefficient and gain registers
coef_port               write and commit sequence on the coefficient port
command                 packet parser, configuration and status, readback
packet_bridge           two asynchronous FIFOs and the reset handshake
clock_gate              wrapper of sg13g2_slgcp_1
sync, reset_sync        two-flop synchronizer and reset synchronizer
======================  ====================================================

The top parameter ``LANES`` sets the number of lanes. Each lane keeps one
accumulator entry for a whole pass, selected by a one-hot register that is
loaded at the start of the pass and duplicated so that no select net drives
more than about 16 loads. The decode is therefore outside the accumulate loop.

The sequencer decodes a pass's lane configuration (entries, enables and
operand selects) into plan registers beside its state machine, in the cycle
that starts the pass. The registers that the lanes and the file read, and
``select_load``, are plain copies of the plan one cycle later, so they can be
placed at the lanes with no logic in front of them. The first product of a
pass is accumulated 17 cycles after its plan, long after the copies are
loaded.

The solver reads the file through a one-hot select register. It is decoded
from the next read index ahead of the register and kept in two copies, one for
the real and one for the imaginary half of the entries. The file's read is an
AND-OR of the entries with these selects, and the data reaches the solver's
F and G registers in the cycle after the request with no decode on the way.

The coefficient port's registers at the north pins drive the port. The word
select, which drives the six-way mux of the next set at the solver's west end,
and the commit pulse, which enables the committed-set and gain clock gates and
ends the sequencer's commit, are registers of their own. Each has a next state
of its own, because synthesis merges two flops whose next states are the same
function: Yosys's ``opt_merge`` does so even when one of them carries
``keep`` (the attribute only chooses the survivor), and ``read_slang`` does not
pass a ``(* keep *)`` of the RTL on to the flops. The word select therefore
holds the index of the next word, and the commit pulse follows the select. The
sequence flag ``running`` has the same next state as ``coef_write``, so the two
are one flop in the netlist, which drives the step counter and the enables of
the select and the port registers as well as its pin.

Unit sizes
~~~~~~~~~~

Our first estimate was about 32,000 cells for the block, with about 4,000 for
each lane. It gave no figure for the other units. The frozen RTL (commit
b587254, ``LANES`` = 2) takes about twice that. The table below gives each
unit as synthesized on its own, by ``python3 scripts/synth_unit_sizes.py``. The
script runs the flow's synthesis steps with the slow-corner library, the same
ABC script, period and excluded cells, but without flattening, and counts
each top-level instance with its submodules. Buffers, delay cells and the
SRAMs are not counted, as in the flat figure of run r3.

======================  =========  =======  ======  =========  =========
unit                    estimate   cells    flops   area um2   planned
======================  =========  =======  ======  =========  =========
solver                  none       18,824   2,492   265,716    18,800
condition               none       17,019     895   189,588    17,000
accumulator_file        none       10,534   2,133   174,297    10,500
mac_lane, each of two   4,000       5,444     193    56,530     5,400
basis                   none        7,142     553    85,908     7,100
command                 none        2,124     372    32,535     2,100
packet_bridge           none        1,896     461    34,494     1,900
sequencer               none        1,099     199    18,203     1,100
capture                 none          964     382    23,614     1,000
coef_port               none          382      40     5,073       400
port registers (top)    none           68      66     3,248       100
units, each alone       32,000     70,940   7,979   945,737
flat, run r3                       65,299   7,838   899,058    65,300
======================  =========  =======  ======  =========  =========

The difference lies mostly in the units that the estimate did not size.

* The solver's arithmetic is larger than a sequential unit suggests. Its
  24x24 multiplier takes 4,330 cells, the divider 2,260, the rescaling unit
  1,299 and the accumulator adder 691. The solver has 2,492 flops, among them
  its operand, coefficient set and gain registers.
* The conditioning unit holds eight interpolator tap products and four gain
  products, each reduced to carry-save rows that are registered before their
  final add.
* The accumulator file has 1,836 flops for its 27 entries of 68 bits, four
  34-bit adders of 399 cells each, and the solver's read mux over all entries.
* Each lane is 1,444 cells over its estimate. Its four products are also
  reduced to carry-save rows and registered, and a lane has 193 flops.

The units synthesized alone add up to 5,641 cells more than the flat
synthesis of run r3, because flat synthesis optimizes across module ports.
The last column is the size we plan with from now on. A third lane would add
about 5,400 cells, so two lanes remain the nearer to the first estimate, and
the outline stays the one derived from the flat synthesis (section RTL
freeze).

Pipeline
--------

A pass costs its 990 samples plus the pipeline fill.

======  ==================================================================
stage   work
======  ==================================================================
A0      address registers of both captures, and the write data of each
        capture, buffered by the flow to every bank's pins
A1      SRAM access (clock to output about 5.4 ns at the slow corner)
A2      bank output register, placed next to the macro's pins
A3      four-bank mux and register, east of the bank rows' channel
C1..C7  feedback delay line, interpolator, gain multiply, error, rounding;
        each multiply registers its carry-save sum and carry rows, and the
        next stage adds them; the basis unit runs beside it in the same way
L1      lane operand select register
L2      partial products of each complex part reduced to a carry-save
        sum and carry row
L3      the rows added, complex sums rounded to 24 bits
L4      accumulate: entry select, 34-bit add, write-back in one cycle
======  ==================================================================

Cycle budget
------------

For ``LANES`` = 2 and ``W`` = 16, with about 1,010 cycles a pass:

==============================  ==========
step                            cycles
==============================  ==========
capture                         1,030
lag search, 17 passes           17,170
magnitudes and refine           about 250
gain pass, 2 passes             2,020
gain checks and estimate        about 200
accumulation, 14 passes         14,140
solve, step and rescale         at most 1,600
commit                          8
total                           about 36,400 (limit 38,000)
==============================  ==========

Three lanes take about 24,300 cycles, within the same limit of 38,000. One
lane takes about 66,000 and misses the limit.

Clocks, modes and resets
------------------------

===========  =============  ==================================================
clock        period         domain
===========  =============  ==================================================
``clk``      7.407 ns       the whole datapath, the SRAMs and the core half of
                            the packet bridge
``fab_clk``  20 ns          the fabric half of the packet bridge only,
                            asynchronous to ``clk``
===========  =============  ==================================================

The block is specified at these periods, with any phase between the two
clocks.

In mode ``func`` both clocks run at their own periods. In mode ``shift``,
``scan_mode`` and ``scan_en`` are 1 and both clock ports carry the 20 MHz scan
clock. Capture has no mode of its own. The ``func`` constraints cover a
capture cycle only with both resets held high and one of the two clocks
pulsed.

``rst_n`` resets the core domain and ``fab_rst_n`` the fabric domain. Each is
released through a reset synchronizer in its own domain. In ``scan_mode`` the
synchronizers are bypassed so that the reset pins are controllable. What each
reset does alone, the handshakes between the domains and the minimum reset
length are given in the interface notes (Tansy-DPD interface, section Resets).

Floorplan
---------

The block is a 4:1 strip that abuts the transmit path on its north edge and the
observation receiver on its south edge. Its outline is fixed at RTL freeze so
that the synthesized standard-cell area with scan flops, plus the eight macros,
fills 52% of the core.

* The four composite banks sit flush with the north core edge, pins facing
  south. The four feedback banks sit flush with the south edge, pins facing
  north. Each row is centred, with a channel of 120 um between banks 1 and 2
  that carries the north or south pins to the centre. Both rows span x = 798 to
  2,589 um.
* Banks 0 and 1, and banks 2 and 3, are 1.92 um (four sites) apart. The
  SRAM's Metal1 lies 0.06 um inside its side edges and its NWell reaches them,
  so two abutted banks would break the kit's Metal1 spacing rule (M1.b,
  0.18 um) and its rule of 1.80 um between NWells (NW.b1). The floorplan
  check fails on any two SRAMs closer than 1.92 um.
* Transmit tap and coefficient port on the north edge, feedback on the south
  edge, packet stream, clocks, resets and scan on the west edge.
* Signals route on Metal1 to Metal5. The grid uses Metal1 rails, vertical
  TopMetal1 straps, which are the supply pins, and horizontal Metal5 straps over
  the SRAMs, crossing their Metal4 supply pins in both supply bands. TopMetal2
  is left to the chip.
* The flow places by script only the macros, the bank registers (on the first
  row beyond the 20 um keep-out, under each bank's output pins) and the port
  buffers and port registers (at their pins). Every other cell is placed by
  timing-driven global placement, or later by repair and the clock tree, with
  no region or guide for any unit.
* Every SRAM input that logic drives (``A_CLK``, ``A_MEN``, ``A_WEN``,
  ``A_REN``, ``A_ADDR``, ``A_DIN``), and every gate that an SRAM output drives,
  gets an antenna diode (``sg13g2_antennanp``) on its net, put at the pin and
  then legalized. The flow adds them after the repairs at global route, 352 at
  SRAM inputs and 224 at gates on ``A_DOUT`` in run r15, and the ECO rounds
  add one wherever a repair leaves such a pin without a diode within 60 um.
  ``check_antennas`` leaves out the SRAM's own wire behind the pin, about 63
  of the kit's cumulative ratio of 200 on an address pin, so without the
  diodes the GDS held SRAM input nets over that ratio. The tied pins
  (``A_DLY``, ``A_BM`` and the BIST port) each have a tie cell of their own
  beside them and get no diode. An input's diode stands outside the 20 um
  keep-out, 10 to 75 um from its pin (median 34 um) in run r15.

Unit placement
~~~~~~~~~~~~~~

The picture shows the placement of run r15 by unit, drawn by
``flow/save_unit_image.tcl`` on its final database. A cell whose instance
name carries its unit is drawn in that unit's colour, and every other gate in
the colour of its nearest named cell. The 224 antenna diodes on SRAM output
nets have only the SRAM as their driver, so they reach no named cell and are
drawn in grey as not assigned.

.. image:: floorplan_units.png

The units fall into three groups along the strip.

* West. The packet bridge and the command unit lie at the west edge next to
  their pins. The solver fills the rest of the west third, round the west end
  of both bank rows. Its next-set registers and the coefficient port's word
  select lie at its west end (x = 151 to 411 um).
* Centre. The accumulator file lies between the two bank rows, mostly west of
  the channel. The sequencer lies along the south side of the solver and the
  file, and its plan and lane registers continue east along feedback banks 1
  and 2 (x = 1,332 to 2,048 um). Its lane operand select registers sit between
  the two lanes (x = 2,560 to 2,770 um), and its configuration registers in
  the west third, east of the command unit (x = 452 to 848 um). The composite
  mux registers sit just east of the channel (x = 1,776 to 2,090 um). The port
  registers and the coefficient port's output registers sit in the channel at
  their pins, and the coefficient port's step counter just west of it
  (x = 1,565 to 1,603 um).
* East. The conditioning unit lies between the file and the lanes and again
  at the east end. Lane 0 lies in the north half (x = 2,252 to 2,830 um) and
  lane 1 at the south edge (x = 2,234 to 2,953 um), and the basis unit in the
  north-east corner. The feedback mux registers lie along the north side of
  feedback banks 2 and 3 and just beyond them (x = 2,088 to 2,659 um).

The lanes and the basis unit are therefore not at the centre beside the file.
Their centroids lie 936 um (lane 0), 1,085 um (lane 1) and 1,275 um (basis)
east of the file's.

The table counts for each unit the cells whose names carry it, mostly its
registers and clock gates (13,386 of the 89,421 cells), from
``scripts/report_unit_distances.tcl`` on the same database. Each span leaves
out the 10% of cells at either end, and the script's output also gives the
full extent. The die centre is at x = 1,693 um.

========================  =====  ================  ==============  =============
unit                      cells  x (um)            y (um)          centroid (um)
========================  =====  ================  ==============  =============
packet bridge               792  19 to 125         77 to 592       (73, 334)
command                     598  150 to 501        146 to 584      (311, 328)
solver                    2,603  226 to 917        172 to 773      (596, 488)
sequencer                   221  474 to 2,024      168 to 455      (987, 279)
accumulator file          3,996  1,219 to 1,904    214 to 629      (1,563, 415)
capture bank registers    1,370  966 to 2,431      157 to 690      (1,678, 434)
capture mux and control     252  1,644 to 2,404    149 to 694      (1,889, 432)
port registers              130  1,643 to 1,715    25 to 803       (1,674, 409)
coefficient port             44  1,565 to 1,737    667 to 818      (1,584, 774)
conditioning              1,524  2,093 to 3,312    66 to 592       (2,756, 343)
lane 0                      386  2,252 to 2,830    376 to 716      (2,499, 535)
lane 1                      386  2,234 to 2,953    112 to 346      (2,648, 243)
basis                     1,084  2,652 to 3,207    452 to 788      (2,838, 619)
========================  =====  ================  ==============  =============

Routes between units
~~~~~~~~~~~~~~~~~~~~

The routes below carry data from register to register in every cycle of a
pass. The last three do so in every cycle of a solve or of a coefficient
write sequence. ``scripts/report_unit_distances.tcl`` times the worst path to
every endpoint of each route on run r15's final database, with the flow's own
extraction, and measures the path on the routed layout. The table gives the
furthest pair of registers on the route and, for its worst path, the length
along its pins from each driver to its load, the repeaters (buffers and
inverters) that repair put on it and its setup slack at the slow corner. On
the two paths compared, the worst of the entry select and of the
accumulate loop, this extraction gives run r15's sign-off slack to within
0.2 ps. The entry select gets +0.103253 ns against sign-off's +0.103417 ns,
and the loop gets +0.220066 ns in both.

.. list-table::
   :header-rows: 1

   * - route
     - registers at the start and at the end
     - furthest pair (um)
     - worst path, along its pins (um)
     - repeaters on it
     - setup slack (ns)
   * - composite banks to composite mux
     - A2 ``composite_data`` at each bank's pins, A3 ``composite_sample``
     - 1,006
     - 616
     - 0
     - +4.309
   * - feedback banks to feedback mux
     - A2 ``feedback_data`` at each bank's pins, A3 ``feedback_operand``
     - 1,976
     - 1,756
     - 8
     - +3.030
   * - composite mux to basis
     - A3 ``composite_sample``, the basis unit's ``x1``
     - 702
     - 690
     - 2
     - +2.366
   * - composite mux to conditioning
     - A3 ``composite_sample``, the composite delay line ``composite_line``
       and the gain correction's ``corrected_save_re``
     - 304
     - 771
     - 3
     - +3.175
   * - feedback mux to conditioning
     - A3 ``feedback_operand``, the feedback delay line ``feedback_line``
     - 1,070
     - 1,063
     - 4
     - +4.909
   * - basis to lanes
     - ``term`` of the basis unit, L1 ``a_operand`` and ``b_operand``
     - 641
     - 444
     - 1
     - +4.683
   * - conditioning to lanes
     - ``error_term``, ``aligned_line`` and the lag taps of ``feedback_line``,
       L1 ``a_operand`` and ``b_operand``
     - 728
     - 821
     - 2
     - +4.871
   * - lane rows to lane products
     - L2 ``save`` and ``carry``, L3 ``product``
     - 1,443
     - 2,509
     - 10
     - +0.354
   * - lanes to accumulator file
     - L3 ``product``, the entries' ``value``
     - 1,950
     - 2,106
     - 8
     - +0.621
   * - accumulate loop, inside the file
     - ``value``, ``value``
     - 889
     - 1,477
     - 10
     - +0.220
   * - entry select, inside the file
     - ``mux_select``, ``value``
     - 965
     - 1,276
     - 7
     - +0.103
   * - sequencer to bank addresses
     - the sequencer's ``state``, ``solver_lag0`` and ``capture_index``, A0
       ``composite_row``, ``feedback_row`` and the bank enables
     - 1,171
     - 990
     - 7
     - +1.223
   * - accumulator file to solver
     - ``value``, the solver's ``f`` and ``g``
     - 1,655
     - 1,822
     - 5
     - +2.309
   * - solver to its read select
     - ``task_kind`` and ``count``, ``solver_read_select_re`` and
       ``solver_read_select_im``
     - 1,233
     - 1,499
     - 11
     - +0.319
   * - coefficient write sequence
     - the word select ``word_select`` and ``coef_write`` (which is also the
       sequence's ``running`` flag), the port registers ``coef_data`` and
       ``coef_index``
     - 1,613
     - 3,794
     - 19
     - +1.151

No route has a register between its two ends. Hold at the fast corner is at
least +0.135 ns on every route. The flat synthesis shares the composite delay
line of the conditioning unit with the basis unit's own copies of ``x``, so
only three of its registers take the mux output directly, two of the delay
line and one of the gain correction.

The worst path of the coefficient write sequence starts at ``coef_write``,
91 um from the ``coef_data`` bit that it ends at. It runs through the port
registers' enable beside the step counter (x = 1,566 um), west to the word
mux beside the next-set registers (x = 336 um) and back to the port
registers at the north pins, 3,794 um along its pins.

Distance and pipeline registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We cross the strip on routes that have a whole cycle to themselves, and add
no register for distance alone. The figures below are run r15's.

* The reads cross first. A2 takes each bank's word at the macro's pins and A3
  takes the four banks' words at the mux, so each of these routes is one cycle
  of wire and repeaters for up to 1,976 um, with at least 3.0 ns to spare. The
  composite read rounding lies after A3, on the way to the basis unit
  (+2.366 ns).
* The basis and conditioning units lie beside the lanes, so the basis bus to
  the L1 operand registers spans at most 641 um and keeps at least 4.6 ns of
  slack.
* The distance between the lanes and the file is crossed in two stages.
  Placement pulls each lane's L3 product registers towards the file (x = 1,689
  to 2,709 um), so that L3 (rows to product, +0.354 ns) and L4 (product through
  the entry select and the adder to the entry, +0.621 ns) share the crossing.
* The accumulate loop stays inside the file. Its worst path leaves an entry
  for the lane's adder in the east part of the file (x = 1,746 to 1,883 um)
  and comes back. It closes at +0.220 ns from an entry and at +0.103 ns from a
  select register.

Worst paths of run r15
~~~~~~~~~~~~~~~~~~~~~~

From the timing reports of run r15's sign-off run, in mode ``func``:

* The twenty worst setup endpoints at the slow corner (+0.025 to +0.144 ns)
  lie in the solver and the accumulator file, apart from one in the basis
  unit and one in the coefficient port. Nine are bit 6 of the solver's
  next-set words, from ``control_5[8]`` (+0.025 to +0.139 ns). They are both
  halves of words 2, 3 and 5, the high half of word 1 and the low halves of
  words 0 and 4, and the worst is the low half of word 3. The solver's tenth
  is bit 4 of the multiplier's ``b`` operand, from ``count[4]`` (+0.104 ns).
  Eight are the entry select, from the select copy
  ``gen_entry[0].mux_select[0]`` into bits 20 and 32 of the real halves of
  seven even entries (+0.103 to +0.144 ns). The basis unit's is
  ``cubic_im_low``, from ``x3_im[4]`` (+0.056 ns). The accumulate loop itself
  closes at +0.220 ns, from bit 0 of entry 16's imaginary half to bit 24 of
  entry 6's.
* None of them lies on a route that carries a pass's data from one unit to
  another. The tightest of those routes, lanes to file, is at +0.621 ns.
* The coefficient port's registers close at +0.122 ns (``coef_data[4]``),
  from the command unit's ``trigger`` register. The sign-off reports give
  only the ends of this path. On the flow's extraction, which gives the same
  slack, it runs through the sequence start and the port registers' enable,
  which meets the word at the word mux at the west end. The ``coef_*``
  outputs close at +3.141 ns against their budget.
* Of the twenty worst hold endpoints at the fast corner (+0.128 to +0.138 ns),
  ten are scan inputs, which join registers through the chain order. Eight
  are ``coef_*`` outputs against their budget (+0.134 to +0.138 ns). The
  other two are the conditioning unit's ``feedback_line``, from one tap to the
  next (+0.137 ns), and the solver's scaler ``result[1]``, from ``left_1[1]``
  (+0.138 ns).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit b587254, with ``LANES`` = 2. Its synthesis at the
slow corner gave 65,299 cells once the synthesis buffers are removed, 7,838 of
them flops, and 1,052,056 um2 of standard cells with the scan flops (938,286
um2 before scan replacement, and 113,770 um2 more for the scan flops). With the
eight SRAMs (395,908 um2) that is 52.19% of the core below, the nearest to 52%
that the placement grid allows.

==========  ================================  ===================
outline     corners (um)                      size (um)
==========  ================================  ===================
die         (0, 0) to (3386.88, 846.72)       3386.88 x 846.72
core        (10.08, 11.34) to (3376.80,       3366.72 x 824.04
            835.38)
==========  ================================  ===================

The core is 218 rows of 3.78 um. The margins round the core are 10.08 um at the
sides and three rows (11.34 um) at the top and bottom, so that every core edge
lies on the placement grid. The outline does not change after the freeze, and
the floorplan check fails on any other. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit.

Test
----

Every flop is a scan flop. There are eight chains, seven on ``clk`` and one on
``fab_clk``, so no chain changes clock, and no chain ends on a synchronizer's
first stage. Clock gates take ``scan_en`` on their test enable. The SRAMs are
disabled in ``scan_mode``.
