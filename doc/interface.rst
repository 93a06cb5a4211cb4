Tansy-DPD interface
===================

This note gives what is seen at the ports and registers of ``tansy_dpd``, to
the cycle where it matters. The algorithm and the number formats are in the
specification (Tansy-DPD specification).

Ports
-----

Every port is registered at the block edge. Samples and coefficient words carry
I in bits 31:16 and Q in bits 15:0.

=================  =====  ====  ========  ==========================================
port               dir    bits  clock     meaning
=================  =====  ====  ========  ==========================================
``clk``            in     1               core clock, 135 MHz
``fab_clk``        in     1               fabric clock, 50 MHz, asynchronous to clk
``rst_n``          in     1     async     core reset, active low
``fab_rst_n``      in     1     async     fabric reset, active low
``tx_data``        in     32    clk       composite sample, 16-bit I and Q
``tx_valid``       in     1     clk       ``tx_data`` holds a sample
``fb_data``        in     32    clk       feedback sample, 12-bit I in 31:20 and Q
                                          in 15:4, bits 19:16 and 3:0 ignored
``fb_valid``       in     1     clk       ``fb_data`` holds a sample
``coef_data``      out    32    clk       coefficient, 16-bit I and Q, 1.0 = 0x4000
``coef_index``     out    3     clk       coefficient number, 0 to 5
``coef_write``     out    1     clk       ``coef_data`` and ``coef_index`` are valid
``coef_commit``    out    1     clk       apply the six coefficients written
``pkt_in_data``    in     32    fab_clk   command word
``pkt_in_last``    in     1     fab_clk   last word of a command packet
``pkt_in_valid``   in     1     fab_clk   a word is offered
``pkt_in_ready``   out    1     fab_clk   the word is taken in this cycle
``pkt_out_data``   out    32    fab_clk   response word
``pkt_out_last``   out    1     fab_clk   last word of a response packet
``pkt_out_valid``  out    1     fab_clk   a word is offered
``pkt_out_ready``  in     1     fab_clk   the word is taken in this cycle
``scan_en``        in     1               scan shift enable
``scan_mode``      in     1               test mode, bypasses reset synchronizers
``scan_in``        in     8               scan chain inputs
``scan_out``       out    8               scan chain outputs
=================  =====  ====  ========  ==========================================

A word moves on a packet port in a ``fab_clk`` cycle in which valid and ready
are both high. The fabric may change or withdraw a ``pkt_in`` word before it is
taken. The block holds a word offered on ``pkt_out``, with its
``pkt_out_last``, until it is taken. ``coef_data`` and ``coef_index`` are 0
when ``coef_write`` is low.

Coefficient port
----------------

A commit sequence is six cycles with ``coef_write`` high and ``coef_index`` 0
to 5 in order, followed directly by one cycle with ``coef_commit`` high and
``coef_write`` low. The actuator applies the six words in the ``coef_commit``
cycle. Sequences never overlap, and ``coef_commit`` is never high without the
six writes before it. A sequence is sent after each core reset (the identity
set), after each update that passes every check, and after each accepted load.

Packet protocol
---------------

Each command is one packet of 32-bit words on ``pkt_in``, ended by the word
marked ``pkt_in_last``. Each accepted packet gets exactly one response packet on
``pkt_out``, in the order of the commands, ended by the word marked
``pkt_out_last``.

Header word of a command:

======  ========  =================================================
bits    field     meaning
======  ========  =================================================
31:28   opcode    see the table below
27:24   --        0
23:16   tag       any value, returned in the response
15:8    --        0
7:0     address   register address, for the register commands
======  ========  =================================================

Bits 27:24 and 15:8, and the address of a command that has none, are ignored.

======  =============  ======  ===================================================
opcode  command        words   action
======  =============  ======  ===================================================
0x1     ``TRIGGER``    1       start an update
0x2     ``ABORT``      1       end the running update with ``ABORTED``
0x3     ``WRITE_REG``  2       header, then the data word
0x4     ``READ_REG``   1       read one register
0x5     ``READ_COEF``  1       read the committed set
0x6     ``LOAD_COEF``  7       header, then ``w0`` to ``w5``; commit them
======  =============  ======  ===================================================

Header word of a response: bits 31:28 echo the opcode, bits 27:24 give the
result, bits 23:16 echo the tag, and bits 15:0 are 0.

======  ===============  ==================================================
result  name             meaning
======  ===============  ==================================================
0       ``ACCEPTED``     the command was carried out or started
1       ``REFUSED``      an update or a commit sequence is running
2       ``BAD_PACKET``   wrong length, unknown opcode or address, or a write
                         to a read-only register; nothing was done
3       ``CUT``          the response was cut by a core reset (see Resets)
======  ===============  ==================================================

Responses:

* ``TRIGGER``, ``ABORT``, ``WRITE_REG``, ``LOAD_COEF``: the header alone.
* ``READ_REG``: the header, then the register value.
* ``READ_COEF``: the header, then ``w0`` to ``w5``.
* A refused or bad packet: the header alone.

A packet whose length is not the command's is answered ``BAD_PACKET`` after its
last word and is not carried out.

Registers
---------

Configuration registers are cleared to their reset values by ``rst_n`` only.
Unused bits read 0 and are ignored on write. ``LAG``, ``GAIN_I`` and ``GAIN_Q``
are signed and read sign-extended to 32 bits. The other registers are
unsigned.

The reset value of ``CORRELATION_FLOOR`` (0.875) rejects an alignment on a
sidelobe of a periodic composite, which gives 0.54 to 0.61 in the model's
five-carrier case, while a correct alignment gives 0.989 or more.

=======  ======================  =====  ==========  ===========================================
address  name                    bits   reset       meaning
=======  ======================  =====  ==========  ===========================================
0x01     ``WINDOW``              4:0    16          lag window ``W``, 1 to 16
0x02     ``DAMPING``             15:0   0x0100      damping ``f``, 16 fractional bits
0x03     ``STEP_SHIFT``          3:0    1           step size ``2**-s``
0x04     ``COMPOSITE_FLOOR``     31:0   0x00010000  floor of ``Sxx``
0x05     ``FEEDBACK_FLOOR``      31:0   0x00010000  floor of ``Syy``
0x06     ``CORRELATION_FLOOR``   16:0   0x0E000     floor of the normalized
                                                    correlation, 16 fractional
                                                    bits
0x10     ``STATUS``              8:0    below       fields below; a write clears bits 6
                                                    and 8
0x11     ``UPDATES``             15:0   0           committed updates, wraps
0x12     ``REFUSED``             7:0    0           refused triggers and loads,
                                                    stops at 255
0x13     ``LAG``                 10:0   0           estimate ``lag32`` of the last update
                                                    that passed the refine
0x14     ``GAIN_I``              23:0   0           committed ``g``, real part
0x15     ``GAIN_Q``              23:0   0           committed ``g``, imaginary part
=======  ======================  =====  ==========  ===========================================

``STATUS``:

=====  ================  ===================================================
bits   field             meaning
=====  ================  ===================================================
3:0    ``error``         code of the last update that ended (0 after reset)
4      ``busy``          an update or a commit sequence is running
5      ``gain_valid``    an update has been committed since the core reset
6      ``saturated``     an update committed since the last clear had a
                         saturated coefficient (release 1.1 on; reads 0 in
                         release 1.0)
8      ``core_reset``    set by every core reset, cleared by any write to STATUS
=====  ================  ===================================================

A ``WRITE_REG`` to 0x10 clears ``saturated`` and ``core_reset`` and changes
nothing else. A write
to 0x11 to 0x15, or to an address not in the table, is ``BAD_PACKET``, and so
is a read from an address not in the table.

Requests that meet
------------------

The engine is busy from an accepted trigger or load, and from the end of a core
reset, to the ``coef_commit`` of its sequence, or to the end of a failed or
aborted update. ``busy`` reads 1 up to the ``coef_commit`` cycle C and 0 from
C + 1, so a ``TRIGGER`` or ``LOAD_COEF`` decoded in C + 1 is accepted. Every
other field that the end of an update sets is updated at the same edge as
``busy``. A ``READ_REG`` decoded in the first cycle in which ``busy`` reads 0
returns the ended update's code in ``error``, and ``UPDATES`` counts its
commit.

* ``TRIGGER`` while busy: ``REFUSED``, and ``REFUSED`` counts it. The running
  update goes on.
* ``LOAD_COEF`` while busy: ``REFUSED`` and counted, and the set is dropped.
  A load at idle sends its set in a commit sequence. Its first ``coef_write``
  comes 8 cycles after its decode. It changes ``w`` and not ``g``.
* ``ABORT`` is always ``ACCEPTED``. An ``ABORT`` decoded two or more cycles
  before the first ``coef_write`` of the update's commit sequence ends the
  update with ``ABORTED``, and ``busy`` reads 0 from the second cycle after its
  decode. ``g`` and ``w`` stay as they were. Decoded later, it has no effect.
  The sequence completes and the update ends with ``OK``. At idle, or during a
  load's sequence, it has no effect.
* ``WRITE_REG`` of a configuration register during an update is carried out at
  once, and the running update keeps the values it latched at its trigger.
* A command is decoded in the cycle after its last word leaves the bridge, and
  ``busy`` is sampled in that cycle.
* ``READ_COEF`` copies all six committed coefficients into a readback buffer in
  the cycle in which the command unit decodes the request, and sends the
  response from that buffer. If that cycle is a ``coef_commit`` cycle, the copy
  is the set from before the commit. A response therefore never mixes two sets.
* ``READ_REG`` of ``GAIN_I`` or ``GAIN_Q`` returns the committed gain.

Saturation flag
---------------

A component of the next set is saturated when its exact value lies outside
-32768 to 32767 and is clipped, either at the step, ``n[i] = sat(w[i] +
delta[i], 16)`` for every ``i``, ``n[0]`` included, or at the rescale,
``w'k = sat(rnd(n[k] inv, 14), 16)``. A value that lands exactly on a limit is
not saturated.

* ``saturated`` is set at the end of the ``coef_commit`` cycle of an update in
  which at least one component was saturated, so a read decoded in the next
  cycle returns 1. It stays set until it is cleared.
* Every core reset and every ``WRITE_REG`` to ``STATUS`` clears it, whatever the
  data word.
* The commit of a load, the commit of the identity set after a core reset, and
  an update that ends with an error code (which commits nothing) leave it as it
  is.

Where a ``WRITE_REG`` to ``STATUS`` meets the commit that sets the flag, the
outcome depends on the core cycle in which the command unit decodes the write,
counted from the ``coef_commit`` cycle C:

=================  ==============================================
write decoded in   ``saturated`` afterwards
=================  ==============================================
C - 1              1 (cleared, then set by the commit)
C                  1 (the commit wins over the write)
C + 1              0 (set by the commit, then cleared)
=================  ==============================================

A ``READ_REG`` of ``STATUS`` copies the register in its decode cycle, like
``READ_COEF``. Decoded in cycle C it returns the value from before the commit,
and decoded in C + 1 or later it returns 1.

Resets
------

Each reset is asserted asynchronously and released on its own clock through a
reset synchronizer. Both resets must be held low for at least 16 ``fab_clk``
periods (320 ns) with both clocks running, and they may overlap in any way.
This covers the handshake below, three cycles of each clock to assert and three
to release on the far side of the bridge, and the longest pipeline of the core,
which is cleared by its own reset at once. ``fab_clk`` may stop while no packet
or response is in flight and both resets are high.

``rst_n`` alone:

* The fabric side learns of the reset through a two-flop synchronizer and then
  lowers ``pkt_in_ready``. Words can still be taken at the first three
  ``fab_clk`` edges after ``rst_n`` falls, or four where the synchronizer's
  first stage resolves late, and at none after. Only then is the core logic
  behind the bridge put in reset, so no word is taken while that logic is in
  reset. Words taken before ``pkt_in_ready`` fell, and not yet executed, are
  lost with the core reset, and no response is sent for them.
* The fabric side keeps a flag that says whether the last word it took ended a
  packet. If a packet was cut, the words of that packet that arrive after the
  reset are dropped up to and including its last word. A packet that starts
  after the reset is carried out normally, even in the first cycle in which
  ``pkt_in_ready`` is high again.
* A response word that is being offered on ``pkt_out`` stays offered until it
  is taken. If the response packet was not complete, the fabric side then sends
  one word marked last with result ``CUT`` and opcode 0xF (the word
  0xF3000000, tag 0), and nothing else of that response. Responses queued
  behind the offered word are lost with the core reset, complete ones
  included.
* ``pkt_in_ready`` rises within 8 ``fab_clk`` cycles of the rising edge of
  ``rst_n``.
* The core keeps running for at most 4 ``fab_clk`` cycles and then 4 ``clk``
  cycles after ``rst_n`` falls, until the handshake has put it in reset. A
  load taken just before can therefore start a commit sequence that the reset
  then cuts, and the identity sequence after the reset is the one that counts.
* Two ``rst_n`` pulses separated by a high time that the fabric side misses
  still give exactly one core reset each. The core may then run for up to 6
  ``fab_clk`` cycles into the second pulse before it is reset again.
* All configuration and status registers, ``w`` and ``g`` return to their reset
  values, ``core_reset`` is set, and the identity set is committed on the
  coefficient port.

``fab_rst_n`` alone:

* The fabric half of the bridge is reset at once, so ``pkt_in_ready`` and
  ``pkt_out_valid`` are low. The core side learns of it through a two-flop
  synchronizer and clears its halves of both FIFOs on its own clock edge. The
  FIFO pointers cross through four stages, two more than the clear, so the core
  never reads a stale word.
* The command unit drops every word that it has not decoded, a packet that it
  had partly received among them, and any response that it had not finished
  sending. A command already decoded is carried out. An update, the coefficient port, the configuration and the
  committed state are not affected.
* After the reset the fabric side starts at a packet boundary.
  ``pkt_in_ready`` rises within 8 ``fab_clk`` cycles of the end of the reset.

Both resets together: both halves are reset, and the block starts as after
power-up.
