.. ---------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of Campobasso-PCC
.. ---------------------------------------------------------------------------

=========================================
Campobasso-PCC interface specification
=========================================

1 Overview
==========

Campobasso-PCC takes the composite receive signal, the modem's own transmit
reference and the far-carrier decoder's soft symbols as 24-bit valid/ready
streams, and returns the cancelled samples on a fourth stream. The core runs
on ``clk`` (80 MHz). Configuration and status are reached through an 8-bit
daisy-chained register ring on ``ring_clk`` (25 MHz, asynchronous to
``clk``). This document states what is seen at the ports and registers, in
enough detail to verify the block from it.

2 Ports
=======

The ports are listed below by edge. All outputs are driven directly by
flip-flops, except ``scan_out`` in the RTL, where it is tied low until scan
insertion.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - port
     - dir
     - bits
     - edge
     - function
   * - ``comp_data``
     - in
     - 24
     - south
     - composite sample, I in 23:12, Q in 11:0
   * - ``comp_valid``, ``comp_ready``
     - in, out
     - 1, 1
     - south
     - composite handshake
   * - ``ref_data``
     - in
     - 24
     - south
     - transmit reference sample, same format
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - south
     - reference handshake
   * - ``soft_data``
     - in
     - 24
     - south
     - soft symbol (section 3.3)
   * - ``soft_valid``, ``soft_ready``
     - in, out
     - 1, 1
     - south
     - soft-symbol handshake
   * - ``canc_data``
     - out
     - 24
     - south
     - cancelled sample, same format as ``comp_data``
   * - ``canc_valid``, ``canc_ready``
     - out, in
     - 1, 1
     - south
     - cancelled-sample handshake
   * - ``ring_in``, ``ring_in_sof``
     - in
     - 8, 1
     - west
     - register ring input and its start-of-frame marker
   * - ``ring_out``, ``ring_out_sof``
     - out
     - 8, 1
     - west
     - register ring output
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - west
     - ring clock and active-low ring reset
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - core clock and active-low core reset
   * - ``frm_p1_start``
     - out
     - 1
     - east
     - one-cycle pulse when a first-pass forward sweep starts
   * - ``frm_p2_start``
     - out
     - 1
     - east
     - one-cycle pulse when a second-pass forward sweep starts
   * - ``frm_pass``
     - out
     - 1
     - east
     - pass of the sample on ``canc_data`` (0 first, 1 second)
   * - ``frm_last``
     - out
     - 1
     - east
     - high with sample 511 of a cancelled burst
   * - ``frm_tag``
     - out
     - 2
     - east
     - block tag (block number modulo 4) of the sample on ``canc_data``
   * - ``sts_late``
     - out
     - 1
     - east
     - one-cycle pulse when a soft-symbol wait ends with symbols missing
   * - ``sts_drop``
     - out
     - 1
     - east
     - one-cycle pulse when a soft-symbol block is discarded
   * - ``sts_stall``
     - out
     - 1
     - east
     - high while the input streams are held because every frame bank is held
   * - ``sts_active``
     - out
     - 1
     - east
     - high while the core is out of reset and ``CTRL.RUN`` is set
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - east
     - scan shift enable and scan mode (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - east
     - scan chains 0 to 7

``frm_pass``, ``frm_last`` and ``frm_tag`` are meaningful only while
``canc_valid`` is high.

3 Streams
=========

3.1 Handshake
-------------

Every stream uses the valid/ready handshake. A transfer takes place on a
rising edge of ``clk`` at which both valid and ready are high. A source that
raises valid holds it and its data unchanged until the transfer. No ready is
asserted while the logic behind it is in reset.

3.2 Composite and reference
---------------------------

Samples are complex, with I in bits 23:12 and Q in bits 11:0, both two's
complement. Composite sample n and reference sample n of a block belong
together, and the two streams are accepted only in pairs. When both
``comp_valid`` and ``ref_valid`` have been seen high at a rising edge, and the
frame-bank word for the pair is free, ``comp_ready`` and ``ref_ready`` are
raised together for exactly one cycle, and the pair is transferred at the end
of that cycle. Both readies are then low for at least one cycle. A reset can
therefore never leave one stream a sample ahead of the other.

The peak acceptance rate is one pair every 2 cycles. At the nominal rate of
10 Msps (one pair every 8 cycles) every pair is accepted in the cycle after its
valids rise, from the first sample after reset onward, as long as the
cancelled-sample stream and the decoder keep to sections 3.4 and 3.3.
Sustained throughput is 4096 cycles per block, 8 cycles per composite sample.

Samples are counted into blocks of 512 from the first pair after the core
reset ends. Block k is written into frame bank k mod 3.

3.3 Soft symbols
----------------

The decoder returns 256 soft symbols for each block, after that block's
first-pass output has started. A soft symbol has the following fields.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 23:16
     - I
     - expected in-phase value, two's complement
   * - 15:8
     - Q
     - expected quadrature value, two's complement
   * - 7
     - first
     - set on the first symbol of a block
   * - 6:0
     - reliability
     - unsigned reliability; on the first symbol, bits 1:0 carry the block tag

The first symbol of a block lies within the block's leading half-span and
carries no observation weight, so its reliability field is free to carry the
block tag that ``frm_tag`` gave with the block's first-pass output.

The rules for accepting soft symbols are these.

#. After the core reset, symbols are discarded until one with the first flag.
   Those discards do not pulse ``sts_drop``.
#. A flagged symbol opens block j's soft block only if its tag equals
   j mod 4 for a block j whose first-pass output has started (its first
   sample transferred at an earlier ``clk`` edge than the flag) and whose
   second pass has not started. Otherwise that symbol and those following it,
   up to the next flagged symbol, are discarded, and ``sts_drop`` pulses once,
   raised by the edge after the one that transfers the refused flag.
#. Symbols of an open block are stored in order. Symbols after the 256th are
   discarded, and so are symbols transferred after the block's soft-symbol
   wait has ended (section 4). Where the wait ends with symbols missing, these
   are the symbols transferred at the edge that raises ``sts_late``, at either
   of the two edges before it, or later.
#. A flagged symbol for another block closes the open block. Symbols that
   were not received are missing. A flagged symbol for the open block
   restarts it from symbol 0 until its second pass has started. After that
   it is refused (rule 2) and closes the block.
#. ``soft_ready`` is high whenever the core is out of reset and
   ``CTRL.RUN`` is set. Discarded symbols are accepted and dropped.

Symbols that have not been received when the wait ends are missing. They are
regenerated as zero and carry zero reliability. A wait that ends with any
symbol missing pulses ``sts_late`` and counts in ``LATE_COUNT``. Where the
wait ends at the start of the second pass, the pulse comes with
``frm_p2_start``; where it ends during the pass, within 3 cycles after its
ending event.

The decoder's budget is half a block period, 2048 cycles, counted from the
transfer of the last sample of the block's first-pass burst to the transfer of
the block's last soft symbol. A decoder within it never holds the second pass,
at the nominal rate or at peak input. The second pass can start before the
last symbols arrive, because its forward sweep reads symbol j about 8(j-5)
cycles after the pass starts (section 4). A later decoder holds the second
pass at the first symbol that it lacks, and because the forward engine has no
idle cycle that delay is not recovered. The wait ends at the latest by the
rules of section 4.

3.4 Cancelled samples
---------------------

The cancelled samples leave in bursts of 512, one burst per pass, in the
order P1(0), P1(1), P2(0), P1(2), P2(1), and so on, where P1(k) and P2(k) are
the first and second pass of block k. The second pass of block k follows the
first pass of block k+1, so the last block's second-pass burst appears once
the next block has been received. Within a burst the subtractor reads one
sample every 2 cycles at most. Samples that it has buffered during a stall
of ``canc_ready`` (at most 11, counting the output register) may leave on
consecutive cycles once ``canc_ready`` returns. The demodulator must accept that rate while it
needs 10 Msps, since each pass's output has to fit in half a block period
beside that pass's backward sweep. A slower acceptance delays the schedule,
and once every frame bank is held, the input streams are held too
(``sts_stall``). No sample is lost or repeated for any pattern of
``canc_ready``.

4 Schedule
==========

The forward engine runs passes back to back in the order of section 3.4, at
one sample every 4 cycles (2048 cycles a pass). A first pass trails the frame
writer of its block, and a second pass trails the soft-symbol writer of its
block while the block's soft-symbol wait goes on.

The second pass of block k starts once the forward engine is free, the last
sample of P1(k) has been transferred at the ``canc_*`` port, and symbols 0 to
5 of block k have been received or the wait has ended. (A subtraction that
has finished is not enough: while ``canc_ready`` stalls, P1(k)'s last samples
are still buffered, and P2(k) must not overtake them.) While the wait goes
on, the pass reads sample n only once symbol n/2+5 (rounded down) has been
received. Where its start or a sample waits in this way, the pass is held
for a symbol. The wait ends at the first of the following events.

#. All 256 symbols of block k have been received.
#. The deadline plus ``SOFT_MARGIN`` cycles has passed. The deadline is 2048
   cycles after the last first-pass sample of block k was transferred, and
   the margin is the ``SOFT_MARGIN`` in force when that sample is transferred.
#. The pass is held for a symbol while the frame writer, as registered one
   cycle earlier, is at or beyond ``WAIT_LIMIT`` samples into the block it is
   writing. A writer that has finished a block is at sample 0 of the next
   block, whether it waits for a frame bank or for input. In the cycle after
   the writer has moved from sample 511 to sample 0, it still counts as at
   sample 511.
#. A flagged symbol has closed block k's reception (section 3.3, rule 4).

No event ends the wait before the forward engine is free for the second pass
and the last sample of P1(k) has been transferred.

The third condition bounds the time lost to a late or silent decoder. A
decoder within its budget never holds the pass, so the condition never ends
its wait, even at peak input where the writer is far into the next block.
With ``WAIT_LIMIT`` at most 117, a decoder that never answers costs no
throughput at the nominal rate, whatever ``SOFT_MARGIN`` is: every pair is
accepted in the cycle after its valids rise. From 118 on, the lag that each
wait leaves holds pairs, by up to 1,098 cycles at 255 (bench run
``wait_limit``, 21 blocks at the nominal rate with ``SOFT_MARGIN`` 65535).

The second pass starts within 8 cycles of the time that its start conditions
hold. Once the wait has ended, the pass runs at one sample every 4 cycles.

After the forward sweep, the backward smoothing sweep (1024 cycles) and the
subtraction (1024 cycles at full output rate) of the pass follow. The
latencies are given in the specification (plan, section 5).

5 Register ring
===============

5.1 Frames
----------

The ring carries bytes on ``ring_in`` and ``ring_out`` at one byte per
``ring_clk`` cycle. A frame is 4 bytes, with ``ring_in_sof`` high on the
first. Every byte leaves on ``ring_out`` one ``ring_clk`` cycle after it
arrives, with ``ring_out_sof`` delayed alike, except that bytes 2 and 3 of a
frame addressed to this node are replaced. The frame format is as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - byte
     - on ``ring_in``
     - on ``ring_out`` of the addressed node
   * - 0
     - ``{op[1:0], node[5:0]}``
     - unchanged
   * - 1
     - register address
     - unchanged
   * - 2
     - write data, else don't care
     - read data for a fetch, else unchanged
   * - 3
     - don't care
     - status ``{ack, busy, core_reset, rd_valid, 0000}``

The node address is ``0x2A``. The operations are these.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - op
     - name
     - action
   * - 00
     - status
     - only the status byte is filled in
   * - 01
     - write
     - writes byte 2 to the register at byte 1
   * - 10
     - read
     - starts a read of the register at byte 1; clears ``rd_valid``
   * - 11
     - fetch
     - returns the last completed read in byte 2 with ``rd_valid`` set, and
       clears ``rd_valid``

A write or read is taken (``ack`` = 1) when no earlier access is in flight and
the core is out of reset. Otherwise it is dropped, with ``busy`` = 1 or
``core_reset`` = 1. ``ack`` is 0 in the status of a status or fetch frame, and
``rd_valid`` is 1 only in a fetch that returns data. ``busy`` and
``core_reset`` are sampled when byte 1 passes. A taken access stays in flight
for at least 3 and at most 8 ``ring_clk`` cycles, counted from the edge that
takes its byte 2. A fetch always puts the node's read register in byte 2;
``rd_valid`` = 1 says that it holds a read completed since the last fetch and
since the last core reset, and a fetch before the read has completed returns
``rd_valid`` = 0 with the register's older content. A dropped read leaves
``rd_valid`` and the read register as they were. A frame cut short by a new
``ring_in_sof`` before its byte 2 is dropped. One cut after its byte 2 is
carried out without its status byte.

5.2 Requests that meet
----------------------

The outcomes where two requests can meet on one register or resource are
given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a ring write while a previous access is in flight
     - dropped, status ``busy``; the register is unchanged
   * - a ring access while the core is in reset
     - dropped, status ``core_reset``; nothing changes in the core
   * - a write to a shadow register against a commit that is being applied
     - a write completed before the first-pass start that applies the commit
       is included; a later write waits for the next commit
   * - a COMMIT write at the same cycle as a first-pass start
     - the commit is applied at the following first-pass start
   * - a status event in the same cycle as a clearing write
     - the event wins: the sticky bit stays set
   * - a frame-bank writer against a reader on one word
     - the writer waits until every pending reader of the old block has read
       the word (section 4)
   * - a forward state write against the subtractor of two passes earlier on
       one state word
     - the forward engine waits until the subtractor has read the word

6 Registers
===========

Registers are 8 bits wide. Parameters wider than one byte are written to
shadow registers, low byte first or in any order, and applied together by a
COMMIT write at the start of the next first-pass forward sweep. Reads of a
shadow register return the shadow value. Bits above a field's width are
ignored on writes and read as zero. COMMIT reads as zero. Addresses not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0xC5
     - block identifier
   * - 0x01
     - CTRL
     - RW
     - 0x01
     - bit 0 RUN, bit 1 FREEZE (no tap refinement, latched at each
       second-pass start). RUN = 0 holds ``comp_ready``, ``ref_ready`` and
       ``soft_ready`` low, without ``sts_stall``; passes that need no new
       input still run, and block numbering goes on.
   * - 0x02
     - STATUS
     - RO
     - 0x00
     - bit 0 LATE, bit 1 DROP, bit 2 STALL (sticky); bit 3 COMMIT_PENDING,
       bit 4 RUNNING (live, equal to ``sts_active``)
   * - 0x03
     - COMMIT
     - WO
     - --
     - bit 7 = 0: commit the shadows at the next first-pass start;
       bit 7 = 1: clear the sticky STATUS bits
   * - 0x04, 0x05
     - KF_Q
     - shadow
     - 2
     - Kalman process noise per symbol (low, high byte)
   * - 0x06, 0x07
     - KF_R1
     - shadow
     - 40000
     - first-pass observation noise
   * - 0x08, 0x09
     - KF_R2
     - shadow
     - 1000
     - second-pass observation noise at full reliability
   * - 0x0A, 0x0B
     - PD_GAIN
     - shadow
     - 33000
     - phase-detector gain
   * - 0x0C
     - KF_FSHIFT
     - shadow
     - 9
     - bits 3:0, frequency gain shift
   * - 0x0D
     - MU_ECHO
     - shadow
     - 18
     - bits 4:0, echo tap step shift
   * - 0x0E
     - MU_FAR
     - shadow
     - 20
     - bits 4:0, far tap step shift
   * - 0x0F
     - FAR_FSHIFT
     - shadow
     - 12
     - bits 4:0, far frequency step shift
   * - 0x10, 0x11
     - SOFT_MARGIN
     - shadow
     - 64
     - cycles after the soft-symbol deadline
   * - 0x12
     - WAIT_LIMIT
     - shadow
     - 32
     - samples into the block being written beyond which a second pass held
       for a soft symbol ends its wait
   * - 0x13
     - LATE_COUNT
     - RO
     - 0
     - soft-symbol waits ended with missing symbols (saturating)
   * - 0x14
     - DROP_COUNT
     - RO
     - 0
     - soft-symbol blocks discarded (saturating)
   * - 0x15
     - BLOCK_COUNT
     - RO
     - 0
     - second-pass bursts whose sample 511 has been transferred, modulo 256
   * - 0x16, 0x17
     - FREQ
     - RO
     - 0
     - differential frequency estimate of the last second pass (low, high);
       it changes once per second pass, within 64 cycles after that pass's
       last state word, so a read during the pass's output burst is
       consistent

7 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Each is also synchronized into the other
domain, where it clears that domain's end of the register handshake. The
outcome of a reset of one domain alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - cleared
     - kept
   * - ``rst_n`` alone
     - the datapath, schedule, frame, state and soft bank bookkeeping,
       configuration and status registers (to their reset values), the core
       end of the handshake, and the ring end of it (in-flight request
       dropped, ``rd_valid`` cleared)
     - the ring node's byte pipeline, which keeps forwarding frames; accesses
       return ``core_reset`` while the reset lasts
   * - ``ring_rst_n`` alone
     - the ring node (``ring_out`` and ``ring_out_sof`` low), the ring end of
       the handshake, and the core end of it (an access in flight is lost
       whole: a write is either done or not done, never in part)
     - every configuration and status register and the datapath, which
       keeps running

Each reset must be held low for at least 4 ``ring_clk`` cycles (160 ns, 13
``clk`` cycles). That covers the two synchronizer stages of the other domain
with one cycle to spare, so that both ends of every handshake are cleared
before either is released. The first transfer is accepted in the cycle after
``comp_ready`` (or ``soft_ready``) first rises. The ring node leaves reset
through its two-stage synchronizer. ``ring_out`` and ``ring_out_sof`` stay low,
and arriving bytes are lost, until the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises; from that edge on, bytes are passed on and decoded, so
the first frame's byte 0 may arrive on that edge or later.

Either clock may stop, or start late, while the other runs, with or without a
reset held. The domain without its clock keeps its state and resumes with it.

8 Port budgets
==============

The budgets below are in functional mode, counted from the mean arrival of
the port's clock at its registers, with a ``sky130_fd_sc_hd__buf_2`` driver
and a 20 fF load on every port. Each ready has its own stream's budget.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``comp_*``
     - ``clk``
     - 4.4
     - 4.4
   * - ``ref_*``
     - ``clk``
     - 6.2
     - 6.2
   * - ``soft_*``
     - ``clk``
     - 5.6
     - 5.6
   * - ``canc_*``
     - ``clk``
     - 5.0
     - 5.0
   * - ``frm_*``, ``sts_*``
     - ``clk``
     - --
     - 6.25
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 20.0
     - 20.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 25.0 (shift)
     - 25.0 (shift)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 25.0 (shift)
     - 25.0 (shift)

In scan shift both clocks run at 50 ns, ``scan_en`` and ``scan_mode`` are 1,
and both resets are held high. Chains 0 to 6 hold the ``clk`` domain and chain
7 the ``ring_clk`` domain.
