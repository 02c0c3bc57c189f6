.. ---------------------------------------------------------------------------
.. plan.rst : specification of Campobasso-PCC
.. ---------------------------------------------------------------------------

================================
Campobasso-PCC specification
================================

1 Design
========

Campobasso-PCC is a paired-carrier echo canceller with phase-noise smoothing
for a satellite ground-terminal modem. The composite receive signal holds the
terminal's own transmit echo and the far carrier in one transponder band. The
canceller removes the echo and passes the far carrier to the demodulator.

Each 512-sample block (10 Msps complex, 2 samples per symbol) is processed
twice. The first pass treats the far carrier as noise. Its output goes to the
demodulator and the far-carrier decoder, which returns the block's soft
symbols within half a block period. The second pass regenerates the far
carrier from those symbols, subtracts it from the observation, weights each
observation by the symbol's reliability, refines the echo and far-carrier
taps, and gives the final cancelled samples.

The block is built in sky130hd at 80 MHz as one flat level with ten SRAM
macros. It is implemented in two outlines (``pcc`` and ``pcc_narrow``) from
one frozen scan-inserted netlist. Ports, protocols and registers are
specified in the interface specification. This document gives the
processing, schedule, clocking, floorplan and budgets.

2 Processing
============

2.1 Units
---------

Each pass runs through the units below. The forward engine processes one
sample every 4 cycles, and the back engine's subtraction one every 2 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``pcc_echo_fir``
     - echo replica, ``ECHO_TAPS`` complex taps on the transmit reference
   * - ``pcc_far_regen``
     - root-raised-cosine shaping of the soft symbols, far-carrier rotation
       and three complex far taps (second pass only)
   * - ``pcc_kalman_fwd``
     - forward Kalman filter of the differential phase and frequency
   * - ``pcc_tap_update``
     - correlation of the de-rotated error with the reference, tap refinement
       once per block (second pass only)
   * - ``pcc_forward``
     - the forward engine: the four units above and their tap sets
   * - ``pcc_smoother``
     - backward smoothing sweep over the state bank
   * - ``pcc_subtractor``
     - echo replica (second instance), rotation by the smoothed phase,
       subtraction
   * - ``pcc_sequencer``
     - schedule, bank ownership, stream handshakes, strobes and status
   * - ``pcc_frame_banks``
     - three composite and three reference banks
   * - ``pcc_ring_node``, ``pcc_regs``
     - register ring node and configuration registers
   * - ``pcc_booth_mult``, ``pcc_sincos``
     - radix-4 Booth multiplier with carry-save reduction, quarter-wave sine
       and cosine table

2.2 Number formats
------------------

The reference model, model/pcc_model.py, is the bit-exact definition of every
value below. In this section, ``>>`` is an arithmetic shift right (rounding
toward minus infinity), sat16 clamps to 16-bit two's complement, and angles
are fractions of a full turn.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - quantity
     - format
     - scale
   * - sample parts (I, Q)
     - signed 12
     - one LSB of the converter
   * - echo taps ``h``
     - signed 16
     - value / 2^13
   * - replica ``r``, observation ``z``, far carrier ``f``
     - signed 16
     - quarter LSB of a sample
   * - soft symbol parts
     - signed 8
     - as delivered by the decoder
   * - far taps ``g``
     - signed 16
     - value / 2^14
   * - sine, cosine
     - signed 16
     - value / 32767
   * - forward phase
     - unsigned 24
     - turn / 2^24 (stored as the upper 16 bits)
   * - forward frequency
     - signed 16
     - turn / 2^24 per symbol
   * - far-carrier phase, frequency
     - unsigned 24, signed 16
     - turn / 2^24, turn / 2^24 per sample
   * - variance, gains
     - unsigned 16
     - gain value / 2^16

2.3 Sine and cosine
-------------------

The phase's upper 10 bits address a 256-entry quarter-wave table,
S[a] = round(32767 sin(2 pi (a + 0.5) / 1024)), rounded half away from zero.
Bits 9:8 of the index select the quadrant, which mirrors the table address
(255 - a) and sets the signs. The unit has a latency of 2 cycles.

2.4 Echo replica
----------------

The replica of sample n is the sum over i of h[i] x[n-i], computed in full
precision and scaled by ``>> 11`` with saturation to 16 bits. The first
``ECHO_TAPS``-1 samples of a block take their history from the previous
block's reference, which is zero before the first block after reset. The
forward instance uses one multiplier per tap, time-shared over the four real
products at one sample every 4 cycles. The subtraction instance uses two per
tap at one sample every 2 cycles.

2.5 Far-carrier regenerator
---------------------------

The soft symbols of the block are shaped by a root-raised-cosine filter with
roll-off 0.25 and a span of 8 symbols, 17 taps at 2 samples per symbol,
normalised to 511 at the centre:
10, -9, -18, 31, 25, -81, -31, 297, 511, 297, -31, -81, 25, 31, -18, -9, 10.
Symbols outside the block, and missing symbols, are zero. The shaped sum is
scaled by ``>> 4``. The result is rotated by the far-carrier phase, which
starts each second pass where the previous one ended and advances by the
far-carrier frequency every sample. Three complex far taps, applied to the
rotated samples n+1, n and n-1, give the far-carrier estimate ``f`` (scaled
``>> 14``). The rotated samples before the first and after the last sample of
the block are zero.

2.6 Forward Kalman filter
-------------------------

The filter tracks the differential phase and frequency between the echo and
the reference, one update per symbol. Its observation is the product of the
observation ``z`` = 4y - f (f = 0 in the first pass) with the conjugate
replica, summed over the symbol's two samples (W). The phase detector is the
imaginary part of W rotated back by the predicted phase.

The variance recursion and the phase update run per symbol as follows.

#. Predicted variance Pp = min(P + Q, 65535).
#. Observation noise R: ``KF_R1`` in the first pass. In the second pass
   ``KF_R2`` (1 + (127 - reliability) / 16), from the symbol's reliability;
   symbols 0 to 3 and 252 to 255 of the block, missing symbols and symbols of
   reliability 0 carry no observation, and their gain is zero.
#. Gain K = Pp / (Pp + R), through a reciprocal table of 256 entries
   addressed by the 8 bits below the leading one.
#. Updated variance P = Pp - K Pp.
#. Smoothing gain G = P / (P + Q) and effective gain Keff = K ``PD_GAIN``.
#. Predicted phase = phase + frequency; the detector d is computed at that
   phase; the correction is Keff d ``>> 6``.
#. Phase = predicted phase + correction; frequency = frequency +
   (correction ``>> KF_FSHIFT``).

The frequency gain is the phase gain scaled by 2^-``KF_FSHIFT``, which makes
the filter a steady-state two-state Kalman filter whose frequency gain keeps a
fixed ratio to the phase gain. Each pass type keeps its own phase, frequency
and variance from block to block. For every symbol the filter writes two
words into the state bank: the filtered phase and frequency, and the variance
and smoothing gain.

2.7 Backward smoother
---------------------

The smoother runs from symbol 255 down to 0. The smoothed phase of symbol k
is its filtered phase plus G times the difference between the smoothed phase
of symbol k+1 and the prediction made from symbol k. The smoothed phase is
written back in place of the filtered phase.

2.8 Subtraction
---------------

Even samples take the smoothed phase of their symbol, and odd samples the
mid-point between it and the next symbol's (the last sample of the block takes
its own symbol's). The replica is rotated by that phase and subtracted from
4y. The difference is rounded to a sample LSB and saturated to 12 bits.

2.9 Tap refinement
------------------

During the second pass's forward sweep the error of each sample is formed as
``et`` = z minus the replica rotated by the filtered phase, and ``e`` = ``et``
rotated back. The correlations of ``e`` with the conjugate reference at each
tap delay, and of ``et`` with the conjugate rotated shaped symbols at each far
tap, are accumulated over the block. At the end of the pass each echo tap
moves by its correlation ``>> MU_ECHO``, each far tap by its correlation
``>> MU_FAR``, and the far-carrier frequency by the imaginary part of the
centre far tap's step times its conjugate, ``>> FAR_FSHIFT``. ``CTRL.FREEZE``
stops the refinement.

A second pass uses the latest refined echo taps. A first pass uses the taps
that the preceding second pass used. The taps refined at the end of a pass
therefore take effect one pass later, and the engine never waits for a
refinement. The subtraction of a pass uses that pass's own taps.

2.10 Performance of the model
-----------------------------

The model figures below were computed by ``python3 model/gen_cases.py`` on
the scenarios that the bench also runs. Residual echo is the power of the
output minus the far carrier and noise, over the echo power, for the last
eight blocks of each scenario. Far-carrier residual is the power of the far
carrier minus its regenerated estimate, over the far-carrier power, in the
second pass.

.. include:: model_figures.inc

3 Schedule
==========

3.1 Passes
----------

A slot is 2048 cycles, half a block period. The forward engine runs one pass
per slot with no idle cycle, in the order P1(0), P1(1), P2(0), P1(2), P2(1),
and so on. The backward sweep and the subtraction of a pass share the
following slot. The table follows block k at its nominal times.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - slot
     - work on block k
     - bank use
   * - 2k, 2k+1
     - samples arrive at 10 Msps
     - frame bank k mod 3 written
   * - 2k+1
     - first-pass forward sweep, trailing the writer
     - state bank written
   * - 2k+2
     - backward sweep, then first-pass output
     - state bank read and written back
   * - 2k+2, 2k+3
     - decoder returns soft symbols
     - soft bank k mod 2 written
   * - 2k+4
     - second-pass forward sweep with regeneration, refinement at its end
     - state bank written
   * - 2k+5
     - backward sweep, then second-pass output
     - frame bank k mod 3 freed at the end

Three frame banks, two state banks and two soft banks are exactly enough, so
banks are handed over by address. Every reader of a bank runs ahead of the
next writer in the same address order, and a writer is held off every word
that a pending pass still reads, including the previous block's last
``ECHO_TAPS``-1 reference samples that the next block's passes read as
history.

3.2 Start conditions
--------------------

The start conditions of each engine are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - engine
     - starts when
   * - forward, P1(k)
     - the engine is free; each sample is read only after the frame writer
       has written it
   * - forward, P2(k)
     - the engine is free, the P1(k) output has ended, and symbols 0 to 5
       have been received or the soft-symbol wait has ended; while the wait
       goes on, sample n waits for symbol n/2+5 (interface specification,
       section 4)
   * - smoother of pass m
     - the forward sweep of pass m has written its last state, and the
       subtraction of pass m-2 (same state bank) has finished
   * - subtraction of pass m
     - the smoother of pass m has finished, and the subtraction of pass m-1
       has finished

The forward engine issues sample n of pass m only after the subtraction of
pass m-2 has read the state words that sample n's symbol will overwrite.

4 Clocks, resets and modes
==========================

The design has two clock domains and two modes, listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - clock
     - port
     - functional
     - scan shift
     - logic
   * - ``clk``
     - ``clk``
     - 12.5 ns
     - 50 ns
     - datapath, banks, sequencer, registers
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - 50 ns
     - ring node

In ``shift`` both clocks run at 50 ns, ``scan_en`` and ``scan_mode`` are 1,
every clock gate is open and the reset synchronizers are bypassed. Every
flip-flop is a scan flip-flop. The clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind the wrapper ``pcc_clock_gate``, with
the test enable on ``scan_en``. The forward engine, the far-carrier
regenerator with the tap refinement, the smoother and the subtractor each run
on a gated clock.

The only transfers between the domains are the register handshake and the
resets. The request and acknowledge are levels through two-stage
synchronizers (``pcc_sync``), and the address, data and direction are held
stable while the level that qualifies them is high. Each reset is synchronized
into both domains (``pcc_reset_sync``). The outcome of each reset alone and the
minimum reset length (4 ``ring_clk`` cycles) are given in the interface
specification, section 7.

5 Latency
=========

5.1 Loops
---------

The three recursions close within the cycles below. Everything outside them
is pipelined freely.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - loop
     - path
     - cycles
   * - forward phase update
     - phase register, sine and cosine, rotation of the correlation, phase
       detector, gain, phase register
     - 8
   * - variance recursion
     - predicted variance, reciprocal of the innovation variance, gain,
       updated variance
     - 8
   * - backward smoothing
     - smoothed phase, difference to prediction, gain, smoothed phase
     - 4

Both samples of a symbol are fetched and their correlation with the replica
formed ahead of the loop, so the rotation starts as soon as the predicted
phase is known. Each multiplier in a loop takes two cycles. At the slow corner
a full adder takes about 1.2 ns, so a 12.5 ns cycle less 0.4 ns of
uncertainty, 5% derate and the scan flip-flop's cost leaves about 8 adder
levels.

6 Memories
==========

The ten macros are kit SRAMs behind the wrappers ``pcc_sram_512x32`` and
``pcc_sram_256x32``.

.. list-table::
   :header-rows: 1
   :widths: 22 32 8 19 19

   * - role
     - macro
     - count
     - port 0 (1RW)
     - port 1 (R)
   * - composite blocks
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 3
     - stream write
     - forward and subtraction reads
   * - reference blocks
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 3
     - stream write
     - forward and subtraction reads
   * - soft symbols
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - stream write
     - regenerator read
   * - forward states and smoothing gains
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - forward write, smoother write-back
     - smoother and subtractor reads

The macros have typical Liberty views only, so timing through them is an
estimate, taken with a 10% derate at every corner. They give read data after
the falling edge, so every read is registered next to its macro and read data
is used two cycles after the request.

7 Timing constraints
====================

7.1 Modes
---------

The block is timed in two modes, each with its own SDC file. The
implementation flow reads a third file, which is the functional one with the
test inputs freed, so that the scan-enable tree, the clock gates' test pins
and the reset bypass are timed and buffered. The table below gives the clocks
of each file and the inputs that case analysis holds.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - mode
     - file
     - ``clk``
     - ``ring_clk``
     - held inputs
   * - ``func``
     - constraints/pcc_func.sdc
     - 12.5 ns
     - 40 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - constraints/pcc_shift.sdc
     - 50 ns
     - 50 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1, ``rst_n`` = 1, ``ring_rst_n`` = 1
   * - flow
     - constraints/pcc_flow.sdc
     - 12.5 ns
     - 40 ns
     - none

Every clock has a setup uncertainty of 0.4 ns and a hold uncertainty of
0.05 ns. Cells and nets are derated by 5% early and late, and the SRAM macros
by 10% because their only timing view is typical. Every input is driven by
``sky130_fd_sc_hd__buf_2`` and every output is loaded with 20 fF. The design's
maximum transition is 0.5 ns, the limit that the SRAM views set on most of
their pins. It replaces their 0.04 ns limit on the address and mask pins,
which no cell meets. No separate limit is set on clock paths.

7.2 Port budgets
----------------

Port budgets are input and output delays counted from the mean clock arrival
at the registers. Every minimum delay is 0.0 ns. The maximum delays are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 34

   * - ports
     - clock
     - ``func``
     - ``shift``
     - reason
   * - ``comp_data``, ``comp_valid``, ``comp_ready``
     - ``clk``
     - 4.4 ns
     - 4.4 ns
     - requirement
   * - ``ref_data``, ``ref_valid``, ``ref_ready``
     - ``clk``
     - 6.2 ns
     - 6.2 ns
     - requirement
   * - ``soft_data``, ``soft_valid``, ``soft_ready``
     - ``clk``
     - 5.6 ns
     - 5.6 ns
     - requirement
   * - ``canc_data``, ``canc_valid``, ``canc_ready``
     - ``clk``
     - 5.0 ns
     - 5.0 ns
     - requirement
   * - ``ring_in``, ``ring_in_sof``, ``ring_out``, ``ring_out_sof``
     - ``ring_clk``
     - 20 ns
     - 20 ns
     - requirement
   * - ``frm_*``, ``sts_*``
     - ``clk``
     - 6.25 ns
     - 6.25 ns
     - registered strobes, half a period left to the block to the east
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 6.25 ns
     - 25 ns
     - half the period of the chain's clock
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 20 ns
     - 25 ns
     - half the period of the chain's clock

In shift mode the functional ports keep their functional budgets, because the
data checks of the scan flip-flops do not depend on ``scan_en`` and those paths
stay in the timing graph. In functional mode each ``scan_out`` carries the
last register of its chain and is timed as a registered output.

7.3 Exceptions
--------------

Each exception is listed below with its reason and the check that covers it,
since the timer does not judge whether it is true. Crossings and asynchronous
inputs keep a bound of one ``clk`` period (12.5 ns, the shorter period) with
clock latency ignored, and their hold check is removed. The bound keeps each
synchronizer's latency within one edge of its nominal two, and held data
arrives at least one period before it is taken. No path is fully false and no
clock groups are declared. No multicycle path is used.

.. list-table::
   :header-rows: 1
   :widths: 28 12 32 28

   * - exception
     - modes
     - reason
     - covered by
   * - ``scan_en`` and ``scan_mode`` held at 0
     - ``func``
     - defines the functional mode
     - gate-level simulation with the same values
   * - ``scan_en``, ``scan_mode``, ``rst_n``, ``ring_rst_n`` held at 1
     - ``shift``
     - defines shift, in which the tester keeps both resets released
     - scan shift simulation through every chain
   * - ``rst_n``, ``ring_rst_n`` bounded
     - ``func``
     - asserted asynchronously and released through ``pcc_reset_sync``
     - sign-off crossings check (reset scheme); reset tests at minimum length
   * - ``bus_req`` to the first stage of ``u_req_sync``
     - ``func``, ``shift``
     - request level into a two-stage synchronizer
     - sign-off crossings check (synchroniser scheme)
   * - ``bus_addr``, ``bus_wdata``, ``bus_write`` to ``clk``
     - ``func``, ``shift``
     - held while ``bus_req`` is high, taken no earlier than the third ``clk``
       edge after the request reaches its synchronizer
     - sign-off crossings check (qualified scheme); bench ``resets`` and
       ``ring``
   * - ``bus_ack`` to the first stage of ``u_ack_sync``
     - ``func``, ``shift``
     - acknowledge level into a two-stage synchronizer
     - sign-off crossings check (synchroniser scheme)
   * - ``bus_rdata`` to the ring node's read register
     - ``func``, ``shift``
     - held while ``bus_ack`` is high, taken no earlier than the third
       ``ring_clk`` edge after the acknowledge reaches its synchronizer
     - sign-off crossings check (qualified scheme); bench ``ring``
   * - ``scan_en``, ``scan_mode`` bounded
     - flow only
     - static while the clocks run in either mode
     - test procedure, which changes them only with the clocks stopped

8 Floorplan
===========

8.1 Outlines
------------

The outline is sized from the scan-inserted netlist. Its standard cells
cover 648,481 um2 and the ten macros 2,657,733 um2, so the starting area is
3,306,214 um2. Starting utilization is this area over the core area, before
taps, clock tree and repair buffers are added.

Outline A takes 44% starting utilization at an aspect ratio near 1.6:1 with
the long side south. The core height is rounded to whole rows of 2.72 um and
the width to whole sites of 0.46 um. Outline B keeps the height and the west
edge and moves the east edge in to 48%. A margin of 11.04 um (x) and
10.88 um (y) lies between core and die on every side.

The two outlines are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - outline
     - die (um)
     - core (um)
     - core area (mm2)
     - starting utilization
   * - A (``pcc``)
     - 3488.18 x 2189.60
     - 3466.10 x 2167.84
     - 7.514
     - 44.00%
   * - B (``pcc_narrow``)
     - 3199.30 x 2189.60
     - 3177.22 x 2167.84
     - 6.888
     - 48.00%

No macro lies east of outline B's core edge (x = 3188.26 um), so both
outlines share one macro placement.

8.2 Macros
----------

The frame banks form two rows of three along the north edge, from the west
edge. The composite banks form the upper row, mirrored about x, and the
reference banks the lower row, unmirrored. Both rows thus face their read
ports into one shared channel of 100 um, from which the forward engine and
the subtractor pull their 24-bit buses. The columns are 60 um apart, and the
upper row leaves a 60 um strip to the north edge for the clock and reset
pins and the tree's trunk.

The two soft-symbol banks sit side by side above the south edge, over the
soft-symbol pins, with their write ports facing those pins and their read
ports facing the forward engine. The two state banks form a column near the
east end of outline B's core, facing their read ports into a 100 um channel.
They sit above the cancelled-sample pins, since the smoother and the
subtractor read them. A south corridor of 240 um is kept free of macros for
the stream logic and the pin buses.

Each bank has pins on three edges for each port: port 0 (read and write, the
Kalman filter's writes) on the lower and left edges, port 1 (the smoother's
reads) on the upper and right edges. Whatever the orientation, the side pins
of one port face away from the logic west of the column, so the column
leaves room on its east side too. The read port's side pins (five ``addr1``
bits and ``csb1``) face east, since the write port's side group is larger
(seven ``addr0`` bits, ``csb0``, ``web0`` and ``clk0``). With the column 60 um
from outline B's edge, placement repair strung about 50 buffers on each
read-address bit across the upper bank (setup -2.883 ns, run 7). The column
now stands 160 um from that edge: a 20 um halo, then 140 um of rows for
the address drivers and the wires that come round the banks from the
south corridor and from the north. (An earlier text of this plan gave
these rows a partial density of 50%; the flow never set one, since a
partial blockage is a hard one to detailed placement.) In outline B these
rows carry soft blockages but for a band of 40 um centred on each side
pin of the read ports (``addr1[2]`` to ``addr1[6]`` and ``csb1`` of each
bank): left open, they drew 46 of the smoother's gain-multiplier
registers while the other 33 lay west of the column, and the
multiplier's nets then crossed the column's read channel or went round
the banks (run 14). Outline A, with 449 um east of the column, keeps its
rows open.

The corridor under the soft banks carries soft blockages, except a band of
60 um under each bank's write-data pins for the soft-symbol writer: left
open, it drew logic whose registers stand on the far side of the banks.

Every read register stands beside its ``dout1`` pin, just past the halo.
The macros give read data after the falling edge, so the path from the pin
to the register has half a period, and a register placed near its consumers
instead left up to 14 buffers on a ``dout1`` net.

Every macro is placed at R0 or MX, never turned by a quarter, with a 20 um
keep-out on each side. A macro's lower edge is put on the row whose top edge
lies near 0.8 um above a multiple of 6.9 um, which lets global routing
reach the macro pins. The channels between macro columns, the frame banks'
read channel mouth, the gaps between soft and state banks and the state
banks' channel carry soft placement blockages, so that logic is not packed
where the pin buses must pass.

The macros' positions in outline A are given in the table below; outline B
uses the same positions.

.. list-table::
   :header-rows: 1
   :widths: 36 12 17 17

   * - instance
     - orientation
     - x (um)
     - y (um)
   * - ``u_frame_banks.u_comp0`` to ``u_comp2``
     - MX
     - 11.04, 754.40, 1497.76
     - 1689.12
   * - ``u_frame_banks.u_ref0`` to ``u_ref2``
     - R0
     - 11.04, 754.40, 1497.76
     - 1164.16
   * - ``u_soft0``, ``u_soft1``
     - R0
     - 1265.00, 1805.04
     - 258.40
   * - ``u_state0``
     - R0
     - 2345.08
     - 274.72
   * - ``u_state1``
     - MX
     - 2345.08
     - 791.52

8.3 Pins
--------

Pins lie on routing tracks at positions that do not depend on the east edge.
South and north pins are on met2 and west and east pins on met3, as given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - pins, in order
     - position
   * - south
     - ``comp_``, ``ref_``, ``soft_``, ``canc_`` (data 0 to 23, valid,
       ready each), west to east
     - 8 um pitch; composite from 300 um, reference 100 um after it, soft
       symbols under the soft banks, cancelled samples under the state banks
   * - west
     - ``ring_in``, ``ring_in_sof``, ``ring_out``, ``ring_out_sof``,
       ``ring_clk``, ``ring_rst_n``, south to north
     - 6 um pitch from 300 um
   * - north
     - ``clk``, ``rst_n``
     - over the channel between the first two frame columns
   * - east
     - ``frm_``, ``sts_``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``, south to north
     - 6 um pitch from 40 um, below the state banks

9 Power grid
============

The block has one supply pair, ``vccd1`` and ``vssd1``, which also supplies
the macros. Cell rows carry met1 rails. Straps of 1.6 um on met4 run
north-south at a pitch of 55.2 um, and straps of 1.6 um on met5 run
east-west at a pitch of 54.4 um. That pitch puts at least two straps of each
net over the lowest macro (397.5 um). The macros' own met4 supply stripes are
reached by via4 from the met5 straps above them.

The met5 straps are the block's supply pins. The chip's grid on met5 joins
them along their whole length, which is the supply feed assumed for the
static IR-drop analysis. The drop limit is 3% of 1.80 V (54 mV) on each rail,
at the workload's power with 4 mW for each macro.

10 Budgets
==========

The budgets that verification and sign-off use are given in the table below.
Port budgets are those of section 7.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - budget
     - checked by
   * - forward phase loop
     - 8 cycles
     - RTL structure, slow-corner timing
   * - variance recursion
     - 8 cycles
     - RTL structure, slow-corner timing
   * - backward smoothing step
     - 4 cycles
     - RTL structure, slow-corner timing
   * - core cycles per accepted composite sample
     - 8.0 at most
     - workload run of the testbench
   * - setup slack, ss_100C_1v60, 5% derate, 0.4 ns uncertainty
     - 0 ns
     - sign-off timing
   * - placed WNS in outline A, before the clock tree
     - -0.63 ns (5% of the period)
     - placement reports
   * - hold slack, ff_n40C_1v95, 0.05 ns uncertainty
     - 0 ns
     - sign-off timing
   * - static IR drop per rail
     - 3% (54 mV)
     - sign-off IR analysis
   * - starting utilization
     - 44% (A), 48% (B)
     - floorplan check
   * - cells after synthesis
     - 83,000 planned: the first estimate of about 40,000, corrected by the
       synthesis at four echo taps (82,644 to 83,138 cells in runs 2 to 6);
       sign-off reads this planned size, with its ceiling at 1.5 times
     - synthesis report, sign-off design check
   * - die area, outline A
     - 7,560,000 to 7,715,000 um2: the die that 44% starting utilization
       gives at RTL freeze, held within 1%
     - sign-off design check
   * - die area, outline B
     - 6,935,000 to 7,075,000 um2: the die that 48% starting utilization
       gives at RTL freeze, held within 1%
     - sign-off design check
