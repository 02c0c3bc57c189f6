.. ---------------------------------------------------------------------------
.. integration.rst : integration datasheet of pcc_top, both outlines
.. ---------------------------------------------------------------------------

=====================================
Campobasso-PCC integration datasheet
=====================================

1 Block
=======

``pcc_top`` is the hardened Campobasso-PCC, a paired-carrier echo canceller
with phase-noise smoothing for a satellite ground-terminal modem. It takes the
composite receive signal, the transmit reference and the decoder's soft
symbols as 24-bit valid/ready streams and returns the cancelled samples on a
fourth stream. The core runs on ``clk`` at 80 MHz and the register ring on
``ring_clk`` at 25 MHz. The block is one flat level in sky130hd with ten SRAM
macros. Both outlines are built from one frozen scan-inserted netlist (83,063
cells after synthesis at the freeze of run 9) and are delivered under the one
cell name ``pcc_top``. Neither outline is signed off yet (section 9).

The outlines of the run-9 freeze are given below, from the floorplan reports
of that run (``make floorplan-a floorplan-b``). In both, the core lies at
(11.04, 10.88) um from the die's lower-left corner.

=======  ==============  =================  =================  ==========  ===========
outline  sign-off name   die (um)           core (um)          core (mm2)  utilization
=======  ==============  =================  =================  ==========  ===========
A        ``pcc``         3487.72 x 2189.60  3465.64 x 2167.84  7.513       44.00%
B        ``pcc_narrow``  3199.30 x 2189.60  3177.22 x 2167.84  6.888       48.00%
=======  ==============  =================  =================  ==========  ===========

Outline B keeps the height, the west edge and the macro placement of outline
A and moves the east edge in. It therefore leaves the far-carrier decoder a
strip of 3487.72 - 3199.30 = 288.42 um by 2189.60 um along the east side of
outline A's footprint.

In both outlines the south, west and north pins have equal positions and
layers, and the east pins follow the east edge in one south-to-north order
with the same names and layers. The hand-off views on disk come from the
routed databases of runs 7 and 8, whose outline A die is 3488.18 x 2189.60 um.
Pin positions are taken from those views until the run-9 views are written.

2 Pins
======

The block has 154 signal pins, 104 south, 20 west, 2 north and 28 east.
South and north pins are 0.28 x 2.00 um on met2, west and east pins
2.00 x 0.30 um on met3, each reaching in from the die edge. Positions are pin
centres from the die's lower-left corner. Pins sit on the routing track
nearest their nominal position, so neighbours lie 7.82 or 8.28 um apart on the
south edge (8.0 um nominal) and 5.44 or 6.12 um apart on the west and east
edges (6.0 um). Every output is driven directly by a flip-flop.

The south pins are listed below, west to east, with their centres at
y = 1.00 um. The soft-symbol and cancelled-sample pins are centred under
their banks, which moved west in run 9, and the run-9 floorplan databases
place these 52 pins 99.82 um further west than the views of runs 7 and 8.

======  ===================================================  ============  ==================  =======================
order   pins (data, valid, ready)                            direction     x, runs 7/8 (um)    x, run-9 floorplan (um)
======  ===================================================  ============  ==================  =======================
1-26    ``comp_data[0:23]``, ``comp_valid``, ``comp_ready``  in, in, out   311.19 to 510.83    unchanged
27-52   ``ref_data[0:23]``, ``ref_valid``, ``ref_ready``     in, in, out   618.93 to 819.03    unchanged
53-78   ``soft_data[0:23]``, ``soft_valid``, ``soft_ready``  in, in, out   1774.91 to 1974.55  1675.09 to 1874.73
79-104  ``canc_data[0:23]``, ``canc_valid``, ``canc_ready``  out, out, in  2686.63 to 2886.27  2586.81 to 2786.45
======  ===================================================  ============  ==================  =======================

The west pins are listed below, south to north, with their centres at
x = 1.00 um.

=====  =================  =========  ================
order  pins               direction  y (um)
=====  =================  =========  ================
1-8    ``ring_in[0:7]``   in         311.10 to 352.58
9      ``ring_in_sof``    in         358.70
10-17  ``ring_out[0:7]``  out        364.82 to 406.98
18     ``ring_out_sof``   out        413.10
19     ``ring_clk``       in         419.22
20     ``ring_rst_n``     in         424.66
=====  =================  =========  ================

The north pins are given below, west to east, with their centres at
y = 2188.60 um, over the channel between the first two frame-bank columns.

=====  =========  =========  ======
order  pin        direction  x (um)
=====  =========  =========  ======
1      ``clk``    in         724.27
2      ``rst_n``  in         734.39
=====  =========  =========  ======

The east pins are listed below, south to north. Their centres lie 1.00 um
inside the east edge, at x = 3198.30 um in outline B and 3487.18 um in
outline A of runs 7 and 8 (3486.72 um in the run-9 floorplan of outline A).
Their heights are the same in both outlines.

=====  ============================================  =========  ================
order  pins                                          direction  y (um)
=====  ============================================  =========  ================
1-6    ``frm_p1_start``, ``frm_p2_start``,           out        50.66 to 80.58
       ``frm_pass``, ``frm_last``, ``frm_tag[0:1]``
7-10   ``sts_late``, ``sts_drop``, ``sts_stall``,    out        86.70 to 105.06
       ``sts_active``
11-12  ``scan_en``, ``scan_mode``                    in         111.18 to 116.62
13-20  ``scan_in[0:7]``                              in         122.74 to 164.90
21-28  ``scan_out[0:7]``                             out        171.02 to 213.18
=====  ============================================  =========  ================

``make views`` writes the full table of all 154 pins as ``pcc_top_pins.txt``
and ``pcc_top_pins.csv`` (section 7). Those of runs 7 and 8 are in
build/views_dev/out, where ``make check-views`` found the outlines' pins to
agree as stated in section 1.

3 Supply
========

The block has one supply pair, ``vccd1`` and ``vssd1`` (1.80 V nominal),
which also supplies the macros. The supply pins are the met5 straps of the
block's own grid, given in the table below from the abstract of runs 7 and 8
(heights of the straps' lower edges).

===============  ================================================================================
item             value
===============  ================================================================================
straps           met5, east-west, 40 for each net
width, pitch     1.6 um, 54.4 um for each net, the two nets 27.2 um apart
extent           x = 11.04 um to the core's east edge (3476.68 um in A at run 9, 3188.26 um in B)
lowest, highest  ``vssd1`` at y = 23.68 um, ``vccd1`` at y = 2172.48 um
grid below       met4 straps of 1.6 um at 55.2 um (north-south), met1 rails
===============  ================================================================================

The chip's met5 grid must join every strap along its whole length, because
that is the supply feed that the static IR-drop analysis assumes
(specification, section 9). Signals use met1 to met4 only, which the
abstract obstructs over the whole block, and met5 holds only the power grid.

The static IR drop of run 10's sign-off of each outline is given below, at
the workload's power (162.3 mW for A, 162.4 mW for B) with each macro at
4 mW. The limit is 3% of 1.80 V (54 mV) on each rail, and the worst points
lie at the state banks.

=======  ===  =================  =================
outline  run  ``vccd1``          ``vssd1``
=======  ===  =================  =================
A        10   0.0677% (1.22 mV)  0.0677% (1.22 mV)
B        10   0.0677% (1.22 mV)  0.0677% (1.22 mV)
=======  ===  =================  =================

4 Clocks and resets
===================

4.1 Clocks
----------

The two asynchronous clocks are given in the table below. The constraints
use the default waveform (falling at half the period) and an uncertainty of
0.40 ns for setup and 0.05 ns for hold. The macros give read data after the
falling edge, so each read path has half a ``clk`` period, which a duty cycle
away from 50% shortens. The specification states no duty-cycle or jitter
tolerance.

============  =====  ==========  ==========  =====================================
clock         pin    functional  scan shift  logic
============  =====  ==========  ==========  =====================================
``clk``       north  12.5 ns     50 ns       datapath, banks, sequencer, registers
``ring_clk``  west   40 ns       50 ns       ring node
============  =====  ==========  ==========  =====================================

Insertion delay and skew of the final databases of run 10 are given below
in ``func`` mode, from scripts/clock_report.tcl with sign-off's parasitics
of each corner and one corner a session. Skew is the spread from the
earliest to the latest register.

=======  ============  ============  =========  ========  =========  ========  ===========
outline  clock         corner        registers  min (ns)  mean (ns)  max (ns)  spread (ns)
=======  ============  ============  =========  ========  =========  ========  ===========
A        ``clk``       ss_100C_1v60  10,430     6.941     7.916      8.965     2.024
A        ``clk``       tt_025C_1v80  10,430     3.886     4.387      4.981     1.095
A        ``clk``       ff_n40C_1v95  10,430     2.590     2.871      3.287     0.696
A        ``ring_clk``  ss_100C_1v60  55         2.005     2.008      2.010     0.005
A        ``ring_clk``  tt_025C_1v80  55         1.122     1.125      1.126     0.003
A        ``ring_clk``  ff_n40C_1v95  55         0.751     0.752      0.753     0.003
B        ``clk``       ss_100C_1v60  10,430     6.693     7.628      8.434     1.742
B        ``clk``       tt_025C_1v80  10,430     3.738     4.235      4.720     0.983
B        ``clk``       ff_n40C_1v95  10,430     2.471     2.779      3.118     0.646
B        ``ring_clk``  ss_100C_1v60  55         2.092     2.099      2.102     0.010
B        ``ring_clk``  tt_025C_1v80  55         1.171     1.176      1.178     0.007
B        ``ring_clk``  ff_n40C_1v95  55         0.777     0.781      0.783     0.006
=======  ============  ============  =========  ========  =========  ========  ===========

The ``clk`` spread of these databases is not signed off: sign-off's
port-register skew on run 10 is 0.930 ns (A) and 0.571 ns (B) at the slow
corner against the 0.5 ns limit. After the post-route repair stage (run 12)
the clock checks pass on both outlines (section 9).

4.2 Resets
----------

Both resets are active low and are given in the table below.

==============  =====  ============  =================================================
reset           pin    released in   minimum assertion
==============  =====  ============  =================================================
``rst_n``       north  ``clk``       4 ``ring_clk`` cycles (160 ns, 13 ``clk`` cycles)
``ring_rst_n``  west   ``ring_clk``  4 ``ring_clk`` cycles (160 ns, 13 ``clk`` cycles)
==============  =====  ============  =================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``pcc_reset_sync``) in its own domain. It is also synchronized
into the other domain, where it clears that domain's end of the register
handshake. Every control output is low in reset. After ``rst_n`` rises, the
first transfer is accepted in the cycle after ``comp_ready`` (or
``soft_ready``) first rises. After ``ring_rst_n`` rises, ``ring_out`` and
``ring_out_sof`` stay low and arriving bytes are lost until the third rising
edge of ``ring_clk``.

While ``rst_n`` alone is low the ring node keeps forwarding frames, and while
``ring_rst_n`` alone is low the datapath keeps running (interface
specification, section 7). Inside the block the path from each reset pin is
bounded to 12.5 ns with clock latency ignored, and removal at the pin is not
checked, because the synchronizers take the release. Either clock may stop
while the other runs (interface specification, section 7).

5 Port timing
=============

5.1 Budgets
-----------

The port budgets are given below (specification, section 7.2). A budget is
counted from the mean arrival of the port's clock at the block's registers.
An input budget is the latest arrival at the pin, and an output budget is the
time that the logic outside needs after the pin. Every minimum delay is
0.0 ns, each ready has its own stream's budget, and the strobes leave half a
period to the block to the east. Inputs are driven by
``sky130_fd_sc_hd__buf_2`` and outputs loaded with 20 fF.

===================================  ============  ==========  ===========  ==========
ports                                clock         input (ns)  output (ns)  shift (ns)
===================================  ============  ==========  ===========  ==========
``comp_*``                           ``clk``       4.4         4.4          4.4
``ref_*``                            ``clk``       6.2         6.2          6.2
``soft_*``                           ``clk``       5.6         5.6          5.6
``canc_*``                           ``clk``       5.0         5.0          5.0
``frm_*``, ``sts_*``                 ``clk``       --          6.25         6.25
``ring_in*``, ``ring_out*``          ``ring_clk``  20.0        20.0         20.0
``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``       6.25        6.25         25.0
``scan_in[7]``, ``scan_out[7]``      ``ring_clk``  20.0        20.0         25.0
===================================  ============  ==========  ===========  ==========

The hand-off constraints count the budgets from one register of each clock,
whose clock edge in outline A lies 13 ps before sign-off's reference at
ss_100C_1v60 and 6 and 12 ps after it at the other corners.

5.2 Liberty models
------------------

The models cover ``func`` mode only. ``pcc_top_ss_100C_1v60.lib``
(1.60 V, 100 C), ``pcc_top_tt_025C_1v80.lib`` (1.80 V, 25 C) and
``pcc_top_ff_n40C_1v95.lib`` (1.95 V, -40 C) were each written with one
corner loaded and the SPEF of the kit's max, nom or min rules, and carry
``vccd1`` and ``vssd1`` as primary power and ground at the corner's supply.
Every model has the 154 signal pins and 249 timing groups: setup and hold on
the 93 data inputs, setup only on ``rst_n`` and ``ring_rst_n``,
clock-to-output on the 55 outputs, and the clock tree paths of both clocks.
``scan_en`` and ``scan_mode`` have no arcs, since ``func`` mode holds them at
0. The setup arcs of the two resets were not compared with flat timing.

The models carry no derate and no clock uncertainty. Against flat timing of
the same databases (``make views-timing``, runs 7 and 8) they are optimistic
by about 5% of the block's clock latency on every setup and hold arc and by
about 5% of the path on every clock-to-output arc. At ss_100C_1v60 in
outline A the mean is 0.374 ns on setup, 0.368 ns on hold (uncertainty
removed) and 0.429 ns on clock-to-output. A cell-delay derate at the chip
level scales the clock-to-output tables but not the setup and hold values,
so the chip's constraints must cover the setup and hold part themselves
(Hand-off views of outlines A and B, section 8).

6 Scan
======

Every flip-flop is a scan flip-flop. The chains are given in the table below,
from the chain report of ``make scan`` at the run-9 freeze. The final
netlists of run 10 have the same lengths.

======  ============  ==========  ===================================
chain   clock         length      pins
======  ============  ==========  ===================================
0 to 6  ``clk``       1,490 each  ``scan_in[0:6]``, ``scan_out[0:6]``
7       ``ring_clk``  55          ``scan_in[7]``, ``scan_out[7]``
======  ============  ==========  ===================================

In shift ``scan_en`` and ``scan_mode`` are 1, both resets are held high and
both clocks run at 50 ns. Every clock gate is then open and the reset
synchronizers are bypassed. ``scan_en`` and ``scan_mode`` may change only
with the clocks stopped, and both are tied to 0 in functional operation. In
shift the scan pins have a budget of 25 ns (half the chain's clock period)
and the functional ports keep their functional budgets.

In ``func`` mode each ``scan_out`` carries the last register of its chain and
is timed as a registered output. Chains 0 to 6 end on datapath registers
without reset, so ``scan_out[6:1]`` stay unknown after reset in simulation.
Shift through all 8 chains passed in simulation on both final netlists of
run 10. In run 10's sign-off, shift mode gave the same setup and hold
figures as ``func`` mode on both outlines (section 9). The specification defines no capture-mode
constraints.

7 Views and make targets
========================

The 14 hand-off views of each outline are given in the table below.

===============================  ======================================================================
file                             content
===============================  ======================================================================
``pcc_top.gds``                  copy of ``final.gds``, the layout that sign-off reads
``pcc_top.lef``                  abstract: size, pins, obstructions on met1 to met4, met5 supply straps
``pcc_top_pins.txt``, ``.csv``   pin table, signal pins only
``pcc_top.v``, ``pcc_top_pg.v``  netlist without and with ``vccd1`` and ``vssd1``
``pcc_top_min/nom/max.spef``     parasitics with the kit's rules
``pcc_top_func/shift.sdc``       constraints of each mode, without the port budget procedures
``pcc_top_<corner>.lib``         timing models of section 5.2
===============================  ======================================================================

The make targets are given below. ``BUILD`` (default build/pcc) names the
folder that is written, and ``VIEW_SRC`` (default ``BUILD``) the folder whose
``a`` and ``b`` sub-folders hold the final databases.

================  ====================================================================
target            writes
================  ====================================================================
``views``         ``views-a`` and ``views-b``
``views-a``       the 14 views of outline A in ``BUILD``/a/handoff
``views-b``       the 14 views of outline B in ``BUILD``/b/handoff
``check-views``   no file, reads every view back against ``final.def`` and ``final.v``
                  and compares the pins of the two outlines (runs ``views`` first)
``views-timing``  ``BUILD``/views_timing.rpt, the models against flat timing at each
                  corner (runs ``views`` first)
================  ====================================================================

No view is committed, since the build folder lies outside the repository,
and the GDS, netlists and SPEF in particular stay there. The views of runs 7
and 8 must be written again from databases that pass sign-off. No chip-level
tool has read them yet, and the abstract carries no antenna figures.

8 Estimates
===========

The macros have typical Liberty views only, which the flow uses at every
corner with a 10% derate. These figures rest on them and are estimates:

- every setup and hold slack through a macro, at every corner, in the
  sign-off of runs 7 and 8;
- the three Liberty models of both outlines;
- the macro pin limits of the electrical checks (27.56 fF on ``dout`` and the
  0.5 ns transition, which the design limit copies);
- the clock latencies of section 4.1, whose trees load the macros' clock
  pins.

The power and IR-drop figures of section 3 take each macro at an assumed
4 mW rather than a figure from a model.

9 Sign-off status
=================

The design is not signed off. Run 10, the clean-checkout build of commit
``7f33caa`` (RTL freeze ``ad6711a``), failed the whole sign-off on both
outlines. DRC, LVS, gatesim, equivalence, IR drop and the other checks pass
on both; the checks that it failed are given below, one row each.

=======  ==========  ======  ==============================================================================
outline  check       run     what misses
=======  ==========  ======  ==============================================================================
B        slack       10      Setup -0.603 ns at ss_100C_1v60 on 23 endpoints, in the Kalman filter's state
                             write data. Hold -0.046 ns (ss), -0.071 ns (tt) and -0.067 ns (ff).
B        electrical  10      1,921 pins exceed the 0.5 ns slew limit at ss_100C_1v60 (worst 3.744 ns), 133
                             at tt and 38 at ff. Two pins exceed their capacitance limit (worst 338.6 fF
                             against 209.7 fF).
B        clocks      10      Port registers of ``clk`` lie up to 0.571 ns from the mean arrival at ss (60 of
                             179 over 0.5 ns). Clock slew reaches 248.1 ps at tt on 10 pins (limit 150 ps).
A        slack       10      Setup -0.875 ns at ss_100C_1v60 on 6 endpoints, on a 3 mm net to ``u_ref0``'s
                             read control. Hold -0.015 ns (ss), -0.023 ns (tt) and -0.007 ns (ff).
A        electrical  10      1,689 pins exceed the slew limit at ss_100C_1v60 (worst 4.481 ns), 116 at tt and
                             26 at ff.
A        clocks      10      Port registers of ``clk`` lie up to 0.930 ns from the mean arrival at ss (99 of
                             179 over 0.5 ns). Clock slew reaches 316.3 ps at tt on 9 pins.
A        antenna     10      One net on met1 at ``u_sequencer.soft_wr_addr[1]_reg/D`` has an antenna ratio
                             of 580.76 against 400.
=======  ==========  ======  ==============================================================================

Release 1.0 is commit ``7f33caa`` with run 10's views: ``signoff run
--release`` on run 10's build ended SIGNOFF FAIL on both levels (outline A
26 checks passed, outline B 28), with the checks above failing.

The post-route repair stage, which is to clear the slack, electrical and
clock misses, was run on run 10's routes of both outlines (runs 11 and
12). Its third start of run 12, filled, streamed and signed off, passes
the clock checks on both outlines, the antenna check on outline A, the
kit's DRC deck, LVS and every functional check, and gives setup -0.470 ns
(A; -0.446 ns in its fourth start) and -0.645 ns (B) with 825 and 847
slew misses at ss; with the hold
stage that follows it (flow/eco_hold.tcl), hold is met at every corner on
both outlines. ``make signoff`` now runs both stages; the views above are
still run 10's.

A new RTL freeze follows release 1.0 (runs/closure_run14.rst): the Kalman
filter shifts and saturates its frequency step a cycle earlier, which takes
4 ns of logic out of the worst path of both outlines above. Its netlist
has 82,816 cells after synthesis and 647,680 um2 of standard cells after
scan, so each outline, derived at 44% and 48% starting utilization, is
0.46 um narrower: 3487.26 x 2189.60 um (A) and 3198.84 x 2189.60 um (B).
The soft-symbol and state banks and the south pins centred on them
(``soft_*`` and ``canc_*``) move west with the east edge by the same
0.46 um; the decoder's strip stays 288.42 um wide. The views and figures
of this document stay those of the run-9 freeze until a layout of the new
freeze has been built and judged.
