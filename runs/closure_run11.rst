.. ---------------------------------------------------------------------------
.. closure_run11.rst : release run of run 10, post-route repair on run 10
.. ---------------------------------------------------------------------------

============================================================================
Run 11: release run of run 10, and the post-route repair stage on its routes
============================================================================

1 What was run
==============

- ``signoff run signoff/NAME.toml --release -j 7`` on both levels, side by
  side, on run 10's build folder (the final databases, GDS and netlists of
  the clean-checkout ``make signoff`` of commit ``7f33caa``), from commit
  ``71d6130``. Between ``7f33caa`` and ``71d6130`` the sign-off
  configurations, constraints, RTL, bench and limits are unchanged; only
  signoff/pending was rewritten (to run 10's misses). Section 2.
- The causes of two of run 10's misses were read on its final database of
  outline A: the antenna net and the clock-slew pins (section 3).
- The post-route repair stage (flow/eco.tcl) on run 10's routed databases of
  both outlines, 6 threads each, in a build folder of its own, with three
  changes found on the way (section 4), then fill, GDS and a whole
  ``signoff run`` of each result (section 5).

2 Release run of run 10
=======================

Both levels ran with ``--release`` (started 20:45, outline B ended after
49 min, outline A after 53 min). With the release bars an open item fails
as well, so each verdict is SIGNOFF FAIL:

.. code-block:: text

    SIGNOFF FAIL pcc (not signed off): 26 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL pcc_narrow (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: rebuilt, levels, faults

The failing items of the two release runs, in sign-off's words (the
``shift`` items repeat the ``func`` ones; pending reasons and report
paths taken out, lines cut at 150 characters):

.. code-block:: text

    pcc
      nets: 1 nets break an antenna rule: _002799_ on met1 at u_sequencer.soft_wr_addr[1]_reg/D (ratio 580.76, at most 400.00)
      slew/func/ss_100C_1v60: 1689 pins over; worst ANTENNA_797/DIODE 4.481 ns (at most 0.5), ANTENNA_796/DIODE 4.48 ns (at most 0.5)
      slew/func/tt_025C_1v80: 116 pins over; worst ANTENNA_797/DIODE 3.158 ns (at most 0.5), ANTENNA_796/DIODE 3.158 ns (at most 0.5)
      slew/func/ff_n40C_1v95: 26 pins over; worst ANTENNA_797/DIODE 2.215 ns (at most 0.5), ANTENNA_796/DIODE 2.215 ns (at most 0.5)
      setup/func/ss_100C_1v60: -0.87532 ns (at least 0), u_subtractor.fb_rd_hist_reg/Q to u_frame_banks.u_ref0.read1_pending_reg/D; 6 of 21479 endpoin
      hold/func/ss_100C_1v60: -0.015296 ns (at least 0), u_sequencer.smp_ref[16]_reg/Q to u_forward.history_type[0].data[16]_reg/D; 1 of 21475 endpoin
      hold/func/tt_025C_1v80: -0.022645 ns (at least 0), u_sequencer.smp_ref[4]_reg/Q to u_forward.history_type[1].data[4]_reg/D; 6 of 21475 endpoints
      hold/func/ff_n40C_1v95: -0.007136 ns (at least 0), u_sequencer.smp_ref[18]_reg/Q to u_forward.history_type[1].data[18]_reg/D; 3 of 21475 endpoin
      port_skew/func/ss_100C_1v60/clk: 0.92978 ns (at most 0.5), u_sequencer.soft_take_reg/CLK at 6.986, mean 7.916; 99 of 179 port registers over
      slew/func/tt_025C_1v80: 316.32 ps (at most 150), u_forward.u_tap_update.far[0].u_mult.row_carry_q[20]_reg/CLK; 9 of 10485 pins over
    pcc_narrow
      slew/func/ss_100C_1v60: 1921 pins over; worst gain2427/A 3.744 ns (at most 0.5), gain2428/A 3.743 ns (at most 0.5)
      capacitance/func/ss_100C_1v60: 2 pins over; worst _117885_/Y 338.6 fF (at most 209.7), u_forward.u_kalman.noise_factor[0]_reg/Q 404.7 fF (at mos
      slew/func/tt_025C_1v80: 133 pins over; worst gain2427/A 2.657 ns (at most 0.5), gain2428/A 2.656 ns (at most 0.5)
      slew/func/ff_n40C_1v95: 38 pins over; worst gain2427/A 1.895 ns (at most 0.5), gain2428/A 1.894 ns (at most 0.5)
      setup/func/ss_100C_1v60: -0.60321 ns (at least 0), u_forward.u_kalman.u_m1.p[24]_reg/Q to u_forward.u_kalman.st_wdata[1]_reg/D; 23 of 21484 endp
      hold/func/ss_100C_1v60: -0.045858 ns (at least 0), u_regs.cfg_mu_echo[4]_reg/Q to u_forward.u_tap_update.mu_echo[4]_reg/D; 4 of 21475 endpoints 
      hold/func/tt_025C_1v80: -0.070821 ns (at least 0), u_forward.u_tap_update.derotation[4]_reg/Q to u_forward.u_tap_update.derotation[5]_reg/SCD; 1
      hold/func/ff_n40C_1v95: -0.066871 ns (at least 0), u_forward.u_tap_update.derotation[4]_reg/Q to u_forward.u_tap_update.derotation[5]_reg/SCD; 2
      port_skew/func/ss_100C_1v60/clk: 0.571 ns (at most 0.5), u_sequencer.sts_drop_reg/CLK at 7.057, mean 7.628; 60 of 179 port registers over
      slew/func/tt_025C_1v80: 248.06 ps (at most 150), u_forward.u_tap_update.far[1].u_mult.row_carry_q[20]_reg/CLK; 10 of 10485 pins over


Every figure in the two reports equals run 10's but the RTL simulation's
run time, and ``record`` passes its 17 items on both levels against
runs/signoff.csv. Release 1.0 is therefore commit ``7f33caa`` (tag
``v1.0``) with run 10's figures, and it is not signed off.

3 Causes read on run 10's outline A
===================================

3.1 Antenna net
---------------

The record of run 10 said that the router's last antenna check had found
no violation. That was wrong. flow/drt.tcl checks, adds diodes and routes
again at most three times, and its fourth check (drt_antennas_3.rpt) still
named the net that sign-off fails, ``_002799_``; the loop then ended
without a word. The router's log shows the same net in every round::

    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO GRT-0012] Found 1 antenna violations.

The net runs from ``_095696_`` (nand2_1, x 1649.6 um) to
``u_sequencer.soft_wr_addr[1]_reg/D`` (x 1529.5 um). Its wire, read from
the final database: a 118.7 um run on met1 at y 188.19 um, joined by met2
at each end (1.4 um at the register, 2.7 um at the driver), and 4.6 um of
met1 at the register, where the three diodes of the three rounds
(``ANTENNA_2186``, ``ANTENNA_2363``, ``ANTENNA_2370``) stand. The check
counts the long met1 run at the register's gate (side-area ratio 580.76
against 400) and no diode area with it, so each round's diode left the
ratio as it was. A diode beside the gate cannot fix this net; another route
can.

Change (flow/antenna.tcl, used by flow/drt.tcl and flow/eco.tcl): a net
still over its ratio after the three diode rounds is named in the log and
the stage's summary. The repair stage of section 4 also tried destroying
the net's wire and routing it once more from its guides: on outline A the
net came back the same (``antenna: 1 nets over their ratio after the nets
were routed again: _002799_``), so that step was taken out again. The net
needs a route whose long run does not sit on met1 below the gate's other
connections, which neither the diode repair nor the router gives unasked,
or a larger gate.

The antenna ratio is the metal's area over the gate's. The register's D
has 0.144 um2 of gate and buf_8's input 0.7425 um2, so the same wire on a
buf_8 reads about 113 against 400. flow/antenna.tcl now puts a buf_8 in
front of each gate pin that is still over its ratio after the diode
rounds, beside that pin's cell, legalizes it with every other cell locked,
routes the two nets again by an incremental global route and a detailed
route, and checks again. The step was tried alone on run 10's routed
outline A (``5_2_route.odb``, 4 threads, 20 min):

- the buffer went in front of ``u_sequencer.soft_wr_addr[1]_reg/D`` and
  moved 2.7 um in legalization;
- the first two tries stopped with DRT-1231 on
  ``u_regs.bus_rdata[3]_reg/RESET_B``, 500 um from the buffer, a pin the
  change did not touch; destroying the wires of the cells within 10 um of
  the buffer did not help. The step now copies the router's messages to a
  file, destroys the wire of the net that DRT-1231 names (here the reset
  net ``u_regs.ring_reset_n``) and routes again, five times at most; the
  third try got past it;
- ``check_antennas`` then found no net over its ratio, and the detailed
  route ended with one short on met1 between ``net6744`` and ``net9194``
  at (1787.0, 237.8) um, which the rerouted reset net's neighbourhood
  holds.

So the buffer mends the antenna net; this first route of it kept one
short. The detailed-route and repair stages run the step whenever nets are
left after the diode rounds. It then ran inside the repair stage's third
start on outline A with a clean route (section 4.7), and has not yet run in
a whole flow to GDS.

3.2 Clock slew
--------------

The nine register clock pins over 150 ps at tt (sign-off leaves the
macros' clock pins out) hang directly on upper levels of the tree or on
repair buffers of the trunk. The worst,
``u_forward.u_tap_update.far[0].u_mult.row_carry_q[20]_reg`` (316 ps), is
on ``clknet_4_1__leaf_u_forward.u_tap_update.clk``, a clkbuf_16 net with 23
loads spread over 330 um in x, 153 um from its driver; the same net feeds
the leaf buffer of ``far[1]``. The final database holds 160 clock nets that
drive registers and buffers together; the trunk's repair buffers (``net98xx``)
reach up to 946 um.

The flow times the slow and fast corners only. Over the 10,485 register
clock pins of run 10, the slow corner's clock slew was 1.54 times the
typical one's on both outlines (sign-off's timing tables of each corner),
so 150 ps at tt is about 0.23 ns at ss. The register clock pins over
0.20 ns at ss (53 on outline A, 81 on outline B) were all above 125 ps at
tt.

Change (flow/clock_slew.tcl, in the repair stage after the port-register
step): each register clock pin over 0.20 ns at the slow corner on the
extracted wires gets a clkbuf_4 beside it, shared by up to eight such
registers of one net within 40 um.

4 Post-route repair stage on run 10's routes
=============================================

flow/eco.tcl reads the routed database with the SPEF files of
flow/extract.tcl (the kit's OpenRCX rules, maximum for the slow corner and
minimum for the fast one), removes the buffer runs of failing setup paths
and buffers their nets again, corrects the port registers' clock arrival
(flow/eco_clock.tcl), repairs slew, capacitance, setup and hold, legalizes
only the new and changed cells, and routes the nets whose pins or wires
changed. Both outlines were taken from run 10's ``5_2_route.odb`` (6
threads each, build folder of its own).

4.1 A clock tree taken for a buffer run
---------------------------------------

The first start on outline B removed 284 buffers in 54 runs and made 13 nets
again, among them ``forward_clk``, ``subtractor_clk``, ``smoother_clk``
and a branch delay net: slow-corner hold went from -0.046 to -2.407 ns and
clock pins saw up to 1.38 ns of slew. It was stopped at the clock-slew
step. With propagated clocks a path's pin list also holds the launch
clock's tree, and read from the endpoint back the walk in
flow/common.tcl (``failing_buffer_runs``) ran on past the startpoint into
the tree. The walk now orders the pins from the startpoint whichever way
they come, takes only the pins after it, and never takes a buffer that
drives a clock net. The placement stage, where clocks are ideal, is not
affected by the change.

4.2 Repair on the extracted wires
---------------------------------

The stage's own timing of the routed, extracted database equals sign-off's
slow-corner figures of run 10 to the picosecond (eco_summary.rpt):

.. list-table:: Repair stage on run 10's routes (slow corner unless named)
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - outline A
     - outline B
   * - routed, extracted: setup / hold WNS (ns)
     - -0.875 / -0.015
     - -0.603 / -0.046
   * - fast hold WNS (ns)
     - -0.007
     - -0.067
   * - pins over the slew limit / capacitance limit
     - 1,689 / 0
     - 1,921 / 2
   * - buffer runs removed (failing endpoints)
     - 29 runs, 186 buffers (25)
     - 9 runs, 213 buffers (23)
   * - setup WNS after the runs were buffered again (ns)
     - -0.103
     - -0.592
   * - port registers moved (early groups / late)
     - 23 / 0
     - 15 / 0
   * - clock-slew buffers (flow/clock_slew.tcl)
     - 22
     - 27
   * - electrical repair: slew / capacitance misses found, buffers, resized
     - 1,216 / 1, 203 buffers, 885 resized
     - 1,347 / 2, 200 buffers, 996 resized
   * - setup repair: WNS after (ns), worst endpoint
     - -0.006, u_state0.u_macro/din0[12]
     - -0.092, u_forward.u_kalman.st_wdata[1]_reg/D
   * - hold repair: endpoints, buffers, WNS after (ns)
     - 167, 189, +0.050
     - 238, 241, +0.050
   * - cells added, resized or moved / nets routed again
     - 1,485 / 5,891
     - 1,585 / 6,061
   * - detailed route: violations after the main route (64 iterations)
     - 13 (48 min)
     - 10 (1 h 6 min)
   * - antenna rounds: nets found, diodes
     - 60, 6, 1, 1 nets; 197, 12, 1, 1 diodes; ``_002799_`` left
     - 62, 2, 0 nets; 142, 2 diodes
   * - detailed-route violations at the end
     - 33, all shorts with ``u_ref2``'s obstruction
     - 10, all shorts with ``u_state1``'s obstruction
   * - total wire length (run 10 / after)
     - 4.499 / 4.747 m
     - 4.504 / 4.764 m
   * - after repair, extracted: setup / hold WNS (ns)
     - -3.565 / -0.024
     - -8.696 / +0.073
   * - fast hold WNS (ns)
     - +0.010
     - +0.032
   * - pins over the slew / capacitance limit
     - 2,393 / 18
     - 2,457 / 28
   * - register clock pins over 0.20 ns, slow corner (run 10 / after)
     - 44 / 15 (worst 0.492 / 0.279 ns)
     - 72 / 5 (worst 0.385 / 0.391 ns)
   * - stage time
     - 2 h 7 min
     - 1 h 23 min

4.3 First detailed route of the repair (outline B)
--------------------------------------------------

The detailed route of outline B's 6,061 nets converged from 25,462
violations in the first iteration to 10 after 64 (1 h 6 min), all shorts
on met1 between ``u_state1``'s obstruction and two nets, ``net9578`` and
``_016352_``. Two antenna rounds (144 diodes) ended with none left. The
extracted result was far worse than its input:

.. code-block:: text

    after repair, extracted
      slow   setup WNS   -8.696 ns  TNS   -804.970 ns  hold WNS    0.073 ns  TNS      0.000 ns
      fast   setup WNS    4.206 ns  TNS      0.000 ns  hold WNS    0.032 ns  TNS      0.000 ns
      after repair, extracted: 2457 pins over their slew limit, 28 over their capacitance limit

The worst path passes ``_073765_`` (nor2_4), which drives 1.018 pF with a
9.3 ns slew. Between run 10's extraction and this one, 50 nets grew above
0.3 pF, from 0.03 to 0.08 pF before. Their wires, read from both
databases:

.. list-table:: Nets routed again on outline B
   :header-rows: 1

   * - net
     - pins
     - pins' box (um)
     - wire before (um)
     - wire after (um)
   * - ``_009883_``
     - 6
     - 65 x 30
     - 114
     - 6,303
   * - ``net8627``
     - 6
     - 305 x 14
     - 327
     - 5,723
   * - ``_022255_``
     - 10
     - 124 x 52
     - 285
     - 4,790
   * - ``net220``
     - 11
     - 119 x 44
     - 241
     - 4,666
   * - ``_009570_``
     - 7
     - 99 x 11
     - 117
     - 4,993

The incremental global route ended with congestion (GRT-0115) and, allowed
to, sent these nets round the crowded gcells for millimetres; the detailed
router followed the guides. The stage set the global-route stage's
capacity reductions (0.45, 0.35, 0.10 and 0.10 on met1 to met4) for a route
among nets that are already routed. The stage's own report at the end
stopped on a line of the script that had been edited while the stage ran
(the edit was taken back before outline A's stage reached that point);
the database and both SPEF files had been written before.

4.4 Outline A
-------------

Outline A's stage ran to its end (2 h 7 min). The main route left 13
shorts, each antenna round's route added some, and 33 shorts remained, all
between ``u_frame_banks.u_ref2``'s obstruction and two nets (``net7381``,
``_019506_``) whose pins lie 24 to 76 um below the macro's lower edge.
Setup at the slow corner ended at -3.565 ns. As on outline B, 44 nets grew
above 0.3 pF (``net1347`` from 0.035 to 1.034 pF), and the incremental
global route had ended with congestion. The grown nets lie in two places:
the channel below the frame banks' lower row (``net8547``, pins at y 1120 to
1142 um, the macro's edge at 1164 um), and a cluster of the Kalman filter's
sine and cosine logic at x 2195 to 2310 um, y 730 to 800 um. On outline B
the grown nets lie in the same logic cone (``_0875xx`` to ``_0882xx``), at
x 1870 to 2020 um, y 685 to 740 um, above ``u_soft1``: the column of run
10's outline-B overflow (runs/closure_run10.rst, section 3.4).

4.5 Clock-slew buffers
----------------------

The clock-slew step (flow/clock_slew.tcl) put 22 buffers on outline A and 27
on outline B. Measured on each stage's own extraction at the slow corner
(a session of its own that reads the database and the SPEF):

.. list-table:: Register clock pins over 0.20 ns at the slow corner
   :header-rows: 1

   * - outline
     - run 10 routes
     - after the repair stage
   * - A
     - 44, worst 0.492 ns (``far[0].u_mult.row_carry_q[20]_reg``)
     - 15, worst 0.279 ns (``u_tap_update.word[58]_reg``)
   * - B
     - 72, worst 0.385 ns (``far[1].u_mult.row_carry_q[20]_reg``)
     - 5, worst 0.391 ns (``u_smoother.freq[15]_reg``)

The step removes most of the misses. The registers left over were not
traced; the step reads the slews before the data repair and the new routes.

The clock step's late-register buffers and the clock-slew buffers were then
built by one procedure (``eco_clock_buffer`` in flow/eco_clock.tcl). The
repair stage's script up to the clock-slew step, run again on run 10's
outline B with that change (4 threads), wrote a summary identical to the
first start's from the buffer runs to the last clock-slew buffer.

4.6 Second start on outline B: full capacity for the incremental route
-----------------------------------------------------------------------

Outline B was taken through the stage again from run 10's routes with two
changes: the incremental global route on the full capacity of each layer
(no reductions), and, after the detailed route, every net that the router
left with violations taken off and put back between the start and the end
of a further incremental global route and routed again (two rounds at
most); the stage also reports each rerouted net whose wire is over four
times its pins' half perimeter and 200 um longer. The repair up to the
route was the same (1,585 cells, 6,061 nets).

The incremental global route again ended with congestion (GRT-0115). The
detailed route ended with no violation and no antenna net (1 h 5 min for
the whole stage), so the new round had nothing to do. But 177 rerouted nets
came back over four times their half perimeter, the longest 3.4 to 4.2 mm
for pins within 60 to 190 um (``_022578_`` 4,202 um of wire for 59.8 um),
and the result was worse still:

.. code-block:: text

    after repair, extracted
      slow   setup WNS  -13.063 ns  TNS   -459.432 ns  hold WNS    0.089 ns  TNS      0.000 ns
      fast   setup WNS    3.437 ns  TNS      0.000 ns  hold WNS    0.034 ns  TNS      0.000 ns
      after repair, extracted: 2487 pins over their slew limit, 36 over their capacitance limit

The guides of the same five nets of section 4.3 were 1.7 to 5.1 mm long
(route.guide of both starts; 8.6 to 7.1 mm in the first), so the capacity
reductions were not the cause of the detours. They come from the crowded
logic clusters of section 4.4, where the incremental route has no room
among the routed nets' guides. Full capacity is kept, since it removed the
shorts with the macros.

The stage stays out of ``make signoff``. The next change is to keep the
routed nets' wires out of the incremental route's way where a net's pins
did not move: route a changed net inside a guide made from its old guide
or its pins' box, rather than asking the global router for a new path
through a full cluster.

4.7 Third start: the global-route stage's guides given back
------------------------------------------------------------

The detailed router had routed every net inside the guides of the
global-route stage before the repair. The stage now keeps each rerouted
net's old guides, and after the incremental route gives them back to a net
whose new guides span over twice the old ones plus 100 um, where the old
guides still cover every pin of the net. Both outlines were started again
from run 10's routes with that change (outline B 8 threads, outline A 6):

.. list-table:: Repair stage with the old guides given back
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - B, second start
     - B, third start
     - A, third start
   * - nets given their old guides back / left (a pin outside them)
     - --
     - 81 / 168
     - 86 / 154
   * - detailed route: violations at the end of the main route
     - 0
     - 0 (9 iterations)
     - 0
   * - antenna nets left
     - 0
     - 0
     - 0: ``_002799_`` left by three diode rounds, mended by the buf_8 step
   * - rerouted nets over four times their half perimeter
     - 177
     - 132
     - 103
   * - after repair, extracted: setup WNS / TNS (ns)
     - -13.063 / -459.4
     - -9.172 / -273.1
     - -4.869 / -63.6
   * - hold WNS, slow / fast (ns)
     - +0.089 / +0.034
     - +0.112 / +0.043
     - +0.010 / +0.003
   * - pins over the slew / capacitance limit
     - 2,487 / 36
     - 1,939 / 20
     - 1,927 / 13
   * - stage time
     - 1 h 5 min
     - 1 h 11 min
     - 1 h 27 min

Giving the guides back shortens many of the detoured nets and the routes
stay clean, but the worst ones are among the nets whose pins moved or were
added by the repair (new buffers, cells moved in legalization), which the
old guides do not cover: ``_022578_`` still has 4,162 um of wire for a
half perimeter of 60 um. On outline A, hold is met at both corners on the
stage's own extraction and the route and antenna check end clean, but setup
(-4.869 ns) is worse than after the first start (-3.565 ns), which had the
capacity reductions and no guides given back; the two starts' detoured
nets were not compared net by net.

Inside this start the antenna step of section 3.1 ran for the first time
in a stage: after three diode rounds ``_002799_`` was still over its
ratio, the buf_8 went in front of ``u_sequencer.soft_wr_addr[1]_reg/D``,
the detailed route ended with no violation (no DRT-1231 this time) and the
check found no net over its ratio. The next change is to give such a net its old
guides joined to each new pin by a box on the pin layers, rather than a
new path from the global router.

5 Attempts on each failing check
================================

Each check that run 10 failed, with the attempts made on it so far, their
records and their effect.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - attempt (record)
     - effect
   * - slack, setup
     - 1. State banks turned to the Kalman filter, soft-bank corridor and
       frame-bank channel sized from track counts (runs/floorplan_run9.rst,
       sections 2 to 4)
     - outline B -2.883 ns (run 7) to -0.603 ns (run 10)
   * -
     - 2. No repair buffers below drive 4 (runs/closure_run10.rst, 4.1)
     - rejected: placed WNS -11.1 ns, 159 buffer runs
   * -
     - 3. Clock branches balanced again on routed wires
       (runs/closure_run10.rst, 4.2 and 4.3)
     - outline A first route -1.572 to -1.307 ns; no better after antenna
       repair
   * -
     - 4. Post-route repair with buffer runs removed (section 4)
     - on estimates A -0.006 ns, B -0.092 ns; routed A -3.565 ns, B -8.696
       and -13.063 ns (detours)
   * - slack, hold
     - 1. Port registers moved after the tree, hold margin at the tree
       (runs/signoff_a.rst, section 4)
     - outline B +0.149 ns (ss) after the tree
   * -
     - 2. Branches balanced again on routed wires (runs/closure_run10.rst,
       4.2)
     - outline A first route -0.466 to +0.046 ns
   * -
     - 3. Hold repair on extracted wires (section 4.2)
     - +0.050 ns on estimates; routed A -0.024 (ss) and +0.010 ns (ff), B
       +0.073 / +0.032 and +0.089 / +0.034 ns
   * - electrical
     - 1. Global-route repair with 20% slew and capacitance margins
       (runs/signoff_a.rst, section 4)
     - outline B slew misses at ss 4,358 (run 7) to 1,921 (run 10), with
       the floorplan of run 9 as well
   * -
     - 2. No repair buffers below drive 4 (runs/closure_run10.rst, 4.1)
     - rejected, as above
   * -
     - 3. Repair on extracted wires (section 4.2)
     - 1,216 (A) and 1,347 (B) misses mended on estimates; routed 2,393
       and 2,457 (detours)
   * - clocks
     - 1. Port-register step after the tree, delay cells of at most three
       loads (runs/signoff_a.rst, sections 3 and 4)
     - port skew A 1.093 ns (run 8) to 0.930 ns, B 1.076 (run 7) to 0.571
       ns (run 10)
   * -
     - 2. Port registers again on routed wires at global route
       (runs/closure_run10.rst, 4.2)
     - B: 7 early groups, 24 late registers moved; not yet to sign-off
   * -
     - 3. Port registers on extracted wires and clock-slew buffers
       (sections 4.2 and 4.5)
     - clock pins over 0.20 ns at ss: A 44 to 15, B 72 to 5; routed
       results rejected for their detours
   * - antenna (outline A)
     - 1. Three diode rounds (flow/drt.tcl, run 10)
     - ``_002799_`` left at 580.76, three diodes added
   * -
     - 2. Wire destroyed and routed again from its guides (section 3.1)
     - same wire, same ratio
   * -
     - 3. buf_8 in front of the gate (sections 3.1 and 4.7)
     - alone on run 10's routes: passes, one short left; inside the repair
       stage's third start on outline A: passes, route clean

6 What was not run
==================

- No ``make signoff`` ran after run 10: the flow changes of run 11
  (antenna rounds with the buffer step in flow/drt.tcl, the repair stage's
  changes) have not run in a whole flow to GDS, and the repair stage's
  results were not filled, streamed or signed off.
- No ``signoff run`` was made on the repair stage's results: the stage's
  own extraction read the same slow-corner slack as sign-off on run 10's
  routes to the picosecond (section 4.2), and its routed results were
  already worse than run 10's on every timing and slew figure.
- The register clock pins that the clock-slew step left over 0.20 ns
  (15 on A, 5 on B) were not traced.
- The short left by the antenna buffer's route was not traced further
  than its nets.
