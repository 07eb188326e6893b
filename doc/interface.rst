..
   ==========================================================================
   interface.rst : ports, registers, protocols and resets of dill_det
   ==========================================================================

###################
dill_det interface
###################

1. Overview
===========

``dill_det`` takes complex samples from the front end on ``sample_clk``,
detects 2,048-bit codewords of the rate-1/2 telemetry code, and exchanges
soft decisions with the LDPC decoder on ``clk``. Every data port is
registered inside the block. The sections below give what is seen at the
ports, fully enough to verify the block from them alone.

2. Ports
========

All ports are listed in the table below. Widths are in bits. Directions are
seen from ``dill_det``.

.. table:: Port list

   ===================  =====  =====  ===========  ==========================================
   Port                 Dir    Width  Clock        Function
   ===================  =====  =====  ===========  ==========================================
   ``clk``              in     1      \-           core clock, 115 MHz
   ``rst_n``            in     1      async        core reset, active low
   ``sample_clk``       in     1      \-           sample clock, 80 MHz, asynchronous to clk
   ``sample_rst_n``     in     1      async        sample-domain reset, active low
   ``scan_en``          in     1      \-           scan shift enable
   ``test_mode``        in     1      \-           test mode, bypasses each reset's own-domain synchronizer
   ``scan_in``          in     9      \-           scan chain inputs
   ``scan_out``         out    9      \-           scan chain outputs
   ``sample_valid``     in     1      sample_clk   a sample or control word is present
   ``sample_ctrl``      in     1      sample_clk   the word is a control word
   ``sample_i``         in     10     sample_clk   in-phase sample, two's complement
   ``sample_q``         in     10     sample_clk   quadrature sample, two's complement
   ``ext_valid``        out    1      clk          extrinsic beat present
   ``ext_ready``        in     1      clk          decoder accepts the beat
   ``ext_llr``          out    48     clk          eight 6-bit extrinsic LLRs
   ``ext_last``         out    1      clk          last beat of a stream (beat 255)
   ``ext_tag``          out    1      clk          in-flight slot of the codeword
   ``ext_final``        out    1      clk          stream of the codeword's final pass
   ``apr_valid``        in     1      clk          a-priori beat present
   ``apr_ready``        out    1      clk          detector accepts the beat
   ``apr_llr``          in     48     clk          eight 6-bit a-priori LLRs
   ``apr_last``         in     1      clk          last beat of a stream
   ``apr_tag``          in     1      clk          in-flight slot the beat belongs to
   ``status_pass``      out    1      clk          a detector pass is running
   ``status_drop``      out    1      clk          sticky: a codeword was dropped
   ``status_cfg_err``   out    1      clk          sticky: a control word was rejected
   ``status_tag_err``   out    1      clk          sticky: an a-priori beat was discarded
   ``status_overflow``  out    1      clk          sticky: the sample FIFO overflowed
   ===================  =====  =====  ===========  ==========================================

LLR ``j`` of a beat (``j`` = 0 to 7) occupies bits ``6j+5`` to ``6j`` of
``ext_llr`` or ``apr_llr``. An LLR is a 6-bit two's complement number from
-32 to 31, positive when the coded bit is more likely 1.

Every output is driven by a register. Every input is captured by a register
before any logic, except ``ext_ready``, which gates the output register
update, and the clocks, resets and test inputs.

3. Sample input
===============

3.1 Words
---------

A word is taken on each rising edge of ``sample_clk`` at which
``sample_valid`` is high. There is no ready signal: the front end never
waits. A word with ``sample_ctrl`` low is a data sample. A word with
``sample_ctrl`` high is a control word, whose 20-bit payload is
``{sample_i, sample_q}`` (payload bit 19 is ``sample_i[9]``).

Words pass through an 8-entry FIFO into the core clock domain, where they
are read at up to one word per ``clk`` cycle. The core side reads
continuously, so the FIFO fills only when the core clock is stopped or
slower than specified. A stop of the core clock is counted by the words
that arrive in it: the rising edges of ``sample_clk`` between the last
rising edge of ``clk`` before the stop and the first one after it. At the
full input rate, a stop of at most four words never overflows the FIFO at
115 MHz and one of six or more always does; at 130 MHz (the speed grade)
the figures are three and six. A stop of five words at 115 MHz, or of four
or five at 130 MHz, overflows it or not depending on the phases of the stop
and the restart. A
word that finds the FIFO full is lost. The next word that is stored carries a lost mark, and on reading
it the core sets ``status_overflow`` and drops the codeword being received,
if any. The marked word itself is then handled as usual, so a marked
frame-start word starts a new codeword.

3.2 Control words
-----------------

Payload bits 19 to 16 hold the opcode and bits 15 to 0 the value. The
table below lists the opcodes. A word whose value is outside the stated
range, or whose reserved bits are not zero, is rejected: the setting keeps
its previous value and ``status_cfg_err`` is set.

.. table:: Control-word opcodes

   ======  ================  ============================================  ===============
   Opcode  Name              Value                                         Reset value
   ======  ================  ============================================  ===============
   0       frame start       ignored                                       \-
   1       pass count        P, 1 to 15 (bits 15 to 4 zero)                8
   2       window length     W, 16 to 96 (bits 15 to 7 zero)               64
   3       coefficient       bits 10 to 8 index k, bits 7 to 0 c(k),       all 0
                             bits 15 to 11 zero
   4       interleaver seed  bits 12 to 0 seed, bits 15 to 13 zero         0
   5       clear status      ignored; clears the four sticky flags         \-
   6-15    reserved          always rejected                               \-
   ======  ================  ============================================  ===============

Settings take effect for the next frame start. Each codeword keeps the
settings that were current when its frame-start word was read, so a change
never affects a codeword that is being received or is in flight. Control
words may arrive at any time, also inside a codeword, where they do not
count as samples.

3.3 Codewords
-------------

A codeword is the 4,096 data samples that follow a frame-start word, two
samples for each of its 2,048 coded bits (samples ``2k`` and ``2k+1`` carry
bit ``k``). Data samples outside a codeword are discarded.

On a frame-start word the detector takes a free channel-metric slot (three
exist). If none is free, the codeword is dropped: ``status_drop`` is set and
its samples are discarded. A frame-start word inside a codeword abandons
that codeword, sets ``status_drop``, and starts a new one. A codeword is
also dropped, without ``status_drop``, by a sample reset while it is being
received (section 6), and by a lost mark, which sets ``status_overflow``
but not ``status_drop``.

4. Decoder exchange
===================

4.1 Streams
-----------

Each pass of the detector over codeword X ends in an extrinsic stream of
256 beats for X on ``ext_*``. The decoder answers with an a-priori stream
of 256 beats for X on ``apr_*``, except after the final pass. Both streams
carry X's 2,048 LLRs in interleaved order (section 4.4). A beat is
transferred on a rising edge of ``clk`` at which both valid and ready are
high.

``ext_tag`` and ``apr_tag`` name the in-flight slot (0 or 1) that holds X.
A codeword keeps its slot from its first pass until its final stream has
left. A codeword takes slot 0 if it is free, otherwise slot 1. ``ext_final`` is high on every beat of the stream of the final pass.
``ext_last`` is high on beat 255 only.

4.2 Extrinsic handshake
-----------------------

Once ``ext_valid`` is high it stays high, with the beat unchanged, until
the beat is transferred. Beats of one stream follow in order, and the
streams of two codewords never interleave. ``ext_ready`` may change in any
cycle. Streams leave in the order in which their passes ended.

4.3 A-priori handshake
----------------------

``apr_ready`` is driven from registered state only. It is high only while
some slot awaits a-priori beats and the a-priori block buffer has room, and
it does not depend on ``apr_tag`` or ``apr_valid`` in the same cycle.
While an open stream holds 255 beats, ``apr_ready`` is low in the cycle
after each cycle in which it was high, unless the other slot also awaits
beats. A slot
awaits beats from the end of its extrinsic stream (other than the final
one) until its 256th a-priori beat.

The first beat whose tag names an awaiting slot opens a stream for that
slot. The stream then takes the next 255 beats of that tag. Each
transferred beat whose tag names no awaiting slot, or names the other slot
while a stream is open, is discarded and sets ``status_tag_err``; it is
still transferred, so the exchange never hangs on a stale beat. A beat of
an open stream whose ``apr_last`` disagrees with its position (high before
beat 255, or low on it) also sets ``status_tag_err``, and is still taken by
its position. The decoder must not interleave the a-priori streams of two
slots.

4.4 Interleaved order
---------------------

Bits are numbered ``p`` = 0 to 2047 in natural order. Engine ``e`` (0 to
3) holds ``p`` = 512e to 512e+511, as natural word ``n`` (0 to 127) of four
bits, ``p = 512e + 4n + j``. The interleaver seed ``s`` gives an odd
multiplier ``a = 2*s[12:7] + 1`` and an offset ``b = s[6:0]``, and natural
word ``n`` is stored at word address ``m(n) = (a*n + b) mod 128`` of its
engine's bank.

Beat ``t`` (0 to 255) of a stream belongs to block ``B = t div 4`` and
carries lane ``k = t mod 4``. Its LLR ``j`` comes from bank ``e = j div 2``,
word address ``2B + (j mod 2)``, lane ``k``. Hence LLR ``j`` of beat ``t``
is natural bit

``p = 512*(j div 2) + 4*minv(2*(t div 4) + (j mod 2)) + (t mod 4)``

where ``minv`` is the inverse of ``m``. With seed 0 the map is the
identity.

4.5 Decoder obligations
-----------------------

The decoder must:

- present the first beat of the a-priori stream for X at most 300 ``clk``
  cycles after the last beat of X's extrinsic stream was transferred;
- accept the extrinsic stream of the other codeword while it returns X's
  a-priori stream, so it holds two codewords at a time;
- keep ``ext_ready`` high except for short pauses, since the detector's
  throughput budget assumes one beat per cycle in each direction;
- share ``rst_n`` with the detector (see the integration notes).

With these, at P = 8 and W = 96 each codeword's loop from one pass start
to its next takes at most 1,472 cycles, except the loop into which the
next codeword's first pass enters, which can be up to one pass longer.
That happens once for each codeword, and at 40 Mb/s the passes still start
every 736 cycles on average, so the detector sustains the front end's
40 Mb/s. The two intervals of a loop need not be equal. These obligations
set the throughput only. The detector has no time-out, so a later a-priori
stream or an ``ext_ready`` pause of any length is handled as usual and
only lowers the throughput. A decoder that holds only
one codeword is busy for 256 + 300 + 256 = 812 cycles a pass and limits the
rate to 2,048 x 115 MHz / (8 x 812) = 36.3 Mb/s.

5. Status
=========

``status_pass`` is high for exactly ``512 + W + 16`` cycles of each pass,
where W is the window length of the pass's codeword. It is low between
passes.

The four sticky flags are set as stated in sections 3 and 4 and cleared by
a core reset or by the clear-status control word. A flag set by an event in
the same cycle as a clear stays set.

6. Resets
=========

6.1 Behaviour
-------------

Both resets are asserted asynchronously at the pins. ``rst_n`` clears the
core domain at once and is released through a two-stage synchronizer.
``sample_rst_n`` clears the sample domain's input registers through a
two-stage synchronizer in that domain, as a synchronous clear on its
assertion and its release, since those registers make the write enable and
the words of the FIFO, whose pointers and entries it must not disturb. Each
reset also acts in the other domain, through a synchronizer, as a
synchronous clear. In ``test_mode`` each reset's synchronizer in its own
domain is bypassed, so the port clears that domain directly (the sample
domain at the next ``sample_clk`` edge). The clears that a reset sends into
the other domain still pass through their synchronizers, so the first two
``sample_clk`` cycles after ``rst_n`` are not taken in ``test_mode``
either.

.. table:: Reset behaviour

   ================  =====================================================================
   Reset             Effect
   ================  =====================================================================
   ``rst_n``         Clears the core domain: every codeword received or in flight is
                     dropped, the settings return to their reset values, the sticky
                     flags clear, ``ext_valid`` and ``apr_ready`` go low at once and stay
                     low while the reset lasts. In the sample domain it acts, through a
                     synchronizer, as a clear of the FIFO's write side.
   ``sample_rst_n``  Clears the sample domain's input registers and any pending lost
                     mark. Words presented at the first two rising edges of
                     ``sample_clk`` after it falls may still be stored, and the core
                     domain's clear discards them; from the third edge on no word is
                     taken while it lasts. In the core domain it acts, through a synchronizer,
                     as a synchronous clear of the receive path: the FIFO is drained and
                     its words discarded, and the codeword being received is dropped
                     without ``status_drop``. Codewords in flight, the settings, the
                     flags and the decoder exchange are not affected.
   ================  =====================================================================

The FIFO pointers are never cleared by a sample reset, so the two sides
never see pointers from different epochs. ``rst_n`` clears the read side
at once and the write side within three ``sample_clk`` cycles, and the
minimum length below keeps the read side in reset until the write side
has been cleared.

6.2 Minimum length
------------------

Each reset must be held low for at least 16 ``sample_clk`` cycles (200 ns)
with both clocks running. This covers the synchronizer into the other
domain (three cycles of the slower clock), the drain of eight FIFO entries
and the receive pipeline, with more than a factor of two to spare. Both
resets may be asserted and released in any order and at any time relative
to each other and to a transfer.

A port accepts no transfer while the logic behind it is in reset. After
``rst_n`` is released, ``apr_ready`` stays low until a slot awaits a-priori
beats, and ``ext_valid`` stays low until a pass has ended. Sample words
presented at the first two rising edges of ``sample_clk`` after
``sample_rst_n`` is released may be ignored. Every word from the third edge
on is taken. In the same way, sample words presented in the first two
``sample_clk`` cycles after ``rst_n`` is released are not taken.

7. Pin placement
================

Every data port is on the north edge, in the order of the table below from
west to east. The front-end group lies west of the centre and the decoder
groups east of it. Bus bits run from bit 0 in the west.

.. table:: North-edge pin order

   =====  ===================================================================
   Group  Pins, west to east
   =====  ===================================================================
   1      ``sample_valid``, ``sample_ctrl``, ``sample_i[0:9]``, ``sample_q[0:9]``
   2      ``status_overflow``, ``status_cfg_err``, ``status_drop``,
          ``status_tag_err``, ``status_pass``
   3      ``ext_valid``, ``ext_ready``, ``ext_tag``, ``ext_final``, ``ext_last``,
          ``ext_llr[0:47]``
   4      ``apr_valid``, ``apr_ready``, ``apr_tag``, ``apr_last``, ``apr_llr[0:47]``
   =====  ===================================================================

The west edge holds, from north to south at the corridor between the two
west macro groups: ``clk``, ``rst_n``, ``sample_clk``, ``sample_rst_n``,
``test_mode``, ``scan_en``, ``scan_in[0:8]``, ``scan_out[0:8]``.

8. Shared resources
===================

Where two requests can meet on one resource, the outcome is as below.

.. table:: Requests that meet on one resource

   =======================================  ==============================================
   Resource and requests                    Outcome
   =======================================  ==============================================
   a ``cm_ram`` macro: a recursion read     The read wins. A write waits in the engine's
   and a metric write                       write register until a cycle in which no read
                                            needs that macro. Reads never wait for writes.
   a ``cm_ram`` macro: reads of two         The recursion whose stream buffer holds fewer
   recursions                               words wins; ties go forward, then training,
                                            then backward.
   both ports of an ``llr_ram`` bank        Port A (engine) and port B (exchange) never
                                            address the same word in one cycle: the engine
                                            works on the running pass's slot, and the
                                            exchange on the other slot or on a slot whose
                                            pass has ended.
   ``llr_ram`` port A: a-priori reads and   Forward reads, then training reads, then
   extrinsic writes of one engine           extrinsic writes, from buffers sized so that no
                                            recursion waits.
   ``llr_ram`` port B: extrinsic reads and  Extrinsic reads first. Each uses two cycles per
   a-priori writes                          block of four beats.
   ``alpha_ram``                            One write (forward) and one read (backward)
                                            each cycle, on different halves.
   the sample FIFO                          Writes and reads of one entry are ordered by
                                            the Gray pointers; a full FIFO loses the word.
   a reset against a handshake              The reset wins: the transfer in that cycle is
                                            not taken, and a stream cut by ``rst_n`` is
                                            abandoned at both ends.
   a control word against a codeword in     The codeword keeps its snapshot; the new value
   flight                                   applies from the next frame start.
   a clear-status word and a flag event     The flag stays set.
   in one cycle
   =======================================  ==============================================
