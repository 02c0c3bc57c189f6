============================================================================
Run 16: second pass trailing the soft symbols, new RTL freeze
============================================================================

Run 16 lays out a new RTL freeze. The RTL changed in two places, both
against the interface specification, and the sequencer's wait-limit
compare was registered (section 1). It carries one flow change over run 15
(section 2), and more were made while it ran (sections 3.2, 3.4 and
3.6). The run is ``make -j2 THREADS=7 signoff`` at ``nice 5`` from a clean
clone on an empty build folder; section 3 lists its starts and the stages
that it reached, sections 3.5 and 3.7 its sign-offs.

1 RTL changes
=============

1.1 Second pass and the decoder's budget
----------------------------------------

Cause. The first pass's backward sweep (1024 cycles) and subtraction (1024
cycles) share the slot before the decoder's, with no room for their
pipeline latency: the last first-pass sample of block k leaves about 2122
cycles after the end of its forward sweep, and P2(k) is due 4096 cycles
after that end, since the forward engine has no idle cycle. A second pass
that waited for all 256 symbols therefore left a decoder about 1974
cycles, not the half block period (2048 cycles) of the requirements. A
decoder that used its budget delayed every later pass for good, until
``WAIT_LIMIT`` ended the waits with the last symbols missing and
``sts_late`` on every block. At peak input the writer is far into the next
block when the wait begins, so the limit ended every wait at once.

Change (``rtl/pcc_sequencer.sv``, ``rtl/pcc_far_regen.sv``). P2(k) starts
once the engine is free, the last P1(k) sample has left and symbols 0 to 5
have been received, or the wait has ended. While the wait goes on, the
forward sweep issues sample n only once symbol n/2+5 (the one that the
regenerator fetches for it) has been counted, and the regenerator reads
the live count, frozen when the wait ends. ``WAIT_LIMIT`` ends a wait only
where it holds the pass for a symbol. A wait that ends with symbols missing
pulses ``sts_late``. Since the sweep reads symbol j about 8(j-5) cycles
after its start, a decoder whose last symbol comes up to 2048 cycles after
the last first-pass sample never holds it.

1.2 rd_valid after a core reset
-------------------------------

Cause. In ``rtl/pcc_ring_node.sv`` the read register's ``read_valid`` was
cleared only by the ring reset, a fetch or a taken read. The core reset,
synchronized into ``ring_clk`` (``core_ready``), never reached it, so a read
completed before ``rst_n`` fell was still fetched with ``rd_valid`` = 1
after the reset. Change: ``read_valid`` is held clear while ``core_ready``
is low.

1.3 Wait-limit compare
----------------------

The new start condition put the writer's 9-bit compare against
``WAIT_LIMIT`` on the second-pass launch and the soft-count paths, where
run 15's outline B already missed setup by 0.413 ns
(``u_sequencer.write_index[7]_reg`` to ``soft_count[5]_reg``). The compare
is now registered (commit ``d443fe2``); the condition acts one cycle later.
At the clock tree stage of run 16's outline A the launch slack of
``write_index[7]_reg`` is 4.92 ns.

2 Port-register delay cells against the launched paths' slack
=============================================================

In run 15's outline B the repair stage's port-register step hung
``write_index[7]_reg`` on a 0.57 ns delay cell, which delayed every path
that the register launches. The step (``flow/eco_clock.tcl``, commit
``c9ae933``) now reads the worst setup slack of the paths that a group's
registers launch (``slack_max`` of their outputs). Where it is less than the
cell's delay plus 0.1 ns, it takes the smallest cell that brings the
registers within 0.45 ns of the mean arrival, and none where they are
within it already. At run 16's clock tree stage (outline A) no early group
was near its launch slack, so the step placed the same 4 cells as before.

3 Starts and stages
===================

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - time (2026-12-28)
     - commit
     - start
   * - 00:19
     - ``8e3916a``
     - clean clone, empty build folder
   * - 00:23
     - ``d443fe2``
     - wait-limit compare registered (section 1.3); synthesis again
   * - 00:41
     - ``c9ae933``
     - port-register step of section 2; clock tree stage again, earlier
       stages kept by their content stamps
   * - 03:13
     - ``52aa405``
     - bench and documents pulled into the clone while detailed routing
       ran; no stage reads them
   * - 04:20
     - --
     - outline B's detailed route stopped by hand at its 46th iteration
       (section 3.1); the make waits for outline A's repair route
   * - 04:52
     - ``bf804fc``
     - outline B's detailed route started by hand, 30 iterations; both
       routes were lost with their session before they ended
   * - 05:22
     - ``bf804fc``
     - ``make -j2 THREADS=7 signoff`` again: drt stamp refreshed, outline
       A's products from ``5_2_route.odb`` to ``5_3_eco_grt.odb`` touched
       (section 3.1); outline A's repair route and outline B's detailed
       route from their saved inputs
   * - 07:20
     - --
     - outline A's repair route stopped by hand: 84 shorts with two SRAMs
       (section 3.2)
   * - 07:21
     - ``9e81675``
     - repair-stage guides kept off the macros (section 3.2); stamps
       refreshed, outline A's ``5_2_route.odb`` and its extraction touched,
       ``make THREADS=7 gds-a`` beside the first make, which waits for
       outline B's detailed route; a watcher starts ``make THREADS=7
       gds-b`` when that make ends
   * - 08:39
     - ``9e81675``
     - outline B's detailed route ended; its ``5_2_route.odb`` touched
       after the refreshed drt stamp, ``make THREADS=7 gds-b``: extraction
       and repair stage, then the repair route stopped at once with
       DRT-0218 (section 3.2)
   * - 09:02
     - ``28b1257``
     - ancestors' guides that leave a pin unjoined are not used (section
       3.2); stamps refreshed, outline B's ``5_2_route.odb`` and its
       extraction touched, ``make THREADS=7 gds-b`` again
   * - 15:40
     - ``28b1257``
     - both repair routes had been lost with their session in their antenna
       rounds; each resumed by hand with the make's command, outline A from
       the database saved after its spot round (``ECO_DRT_RESUME=spot``),
       outline B from its saved detailed route (``ECO_DRT_RESUME=1``);
       they ended with status 0 at 15:55 and 16:17
   * - 16:18
     - ``28b1257``
     - stamps refreshed (contents unchanged) and the products up to
       ``5_3_eco.odb`` touched in their order; ``make THREADS=7 gds-a``
       and ``gds-b``, each to be followed by ``signoff run --record -j 7``
   * - 16:20
     - --
     - outline B's hold stage stopped on its placement check (section
       3.4); outline A's hold stage was lost with its session in its last
       extraction
   * - 17:56
     - ``28b1257``, hold stage of ``62989d6``
     - tie cells without their padding placed again (section 3.4);
       ``make THREADS=7 gds-a`` and ``gds-b``: hold stage, fill, GDS; the
       sign-off of ``pcc`` started at 18:01, of ``pcc_narrow`` at 18:09
   * - 19:48
     - ``b3fd2af``
     - detour stage after the hold stage (section 3.6); ``make THREADS=7
       gds-a`` and ``gds-b``: both detour stages stopped at once
   * - 19:56
     - ``3dbcdce``
     - the same; both stopped again
   * - 20:11
     - ``8cb07f3``
     - outline A's detour stage routed four nets again and was stopped by
       hand at 20:36; outline B's took none, and its sign-off (from 20:16)
       was stopped with it
   * - 20:37
     - ``8943072``
     - two nets at most: outline A's detour stage, fill and GDS, sign-off
       from 20:59; outline B's stage took none, fill and GDS as before,
       sign-off from 20:42

Global route (``grt_summary.rpt``, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - A, run 15
     - A, run 16
     - B, run 15
     - B, run 16
   * - setup WNS, global route before repair (ns)
     - -1.278
     - -1.458
     - -1.345
     - -1.155
   * - setup WNS after repair (ns)
     - -0.561
     - -1.855
     - -2.969
     - -0.482
   * - setup WNS / TNS after antenna repair (ns)
     - -1.989 / -15.880
     - -2.247 / -25.728
     - -0.640 / -6.414
     - -7.846 / -28.570
   * - hold WNS after antenna repair, slow / fast (ns)
     - -0.435 / -0.503
     - +0.198 / -0.023
     - +0.057 / -0.008
     - -0.043 / -0.097
   * - overflow after repair (tracks)
     - 0
     - 0
     - 0
     - 2

Outline B's worst path after the antenna repair runs from
``u_smoother.st_we_reg`` to ``u_state1`` ``din0[6]`` through 24 wire
repeaters (``wire5030`` to ``wire5053``) of the electrical repair; the
antenna repair's new route of one of their nets gives ``wire5047`` 0.62
pF to drive (7.95 ns). The repair stage after detailed routing works on
such nets; whether it mends this one is read there.

3.1 Detailed route
------------------

Outline A's main route ended clean at iteration 16 and its one antenna
round at iteration 13 (``5_2_route.odb`` at 03:17). Its repair stage
(``flow/eco.tcl``) started from the extracted routes at setup -2.588 ns,
2,531 slew and 13 capacitance pins over at ss, removed 117 runs of
buffers (setup -2.435 ns, TNS -2.667 ns), placed 19 port-register delay
groups and 20 clock-slew buffers, and left 122 slew and 5 capacitance pins
over before its route; 6,770 nets were to be routed again. Its repair
route (``flow/eco_drt.tcl``) started at 03:40.

Outline B's main route came to 18 violations at iteration 21 and to 16
(13 met1 shorts, 2 met1 spacing, 1 met2 short) at iteration 39, and held them up to
iteration 46, where it was stopped; each stubborn-tiles iteration took
about 30 minutes, so the 64 iterations of ``flow/drt.tcl`` would have kept
it near five hours. The routes of that stage now stop after 30 iterations
(commit ``993d127``), and its violation rounds and the repair stage's spot
rounds treat what is left. Outline A's routes ended below 30 iterations,
so its ``5_2_route.odb`` is what the new script makes. At 04:52 the clone
was brought to ``bf804fc`` (the make had stopped starting recipes after
outline B's failure and waited for outline A's repair route) and outline
B's detailed route was started by hand with the make's own command, on 30
iterations, its log in ``logs/drt_b.log`` (the stopped route's log is kept
as ``logs/drt_b_iter64_stopped.log``). When the make is started again, the
drt stamp is refreshed first (``make build/pcc/stamps/drt.sha``), and
the products from ``5_2_route.odb`` on that were made since are touched
after it, in the order of the make's rules: outline A's, and outline B's
route if its hand run ended with status 0 (``drt_b.rc`` beside the clone).

3.2 Repair route of outline A: guides across the SRAMs
-----------------------------------------------------

Outline A's repair route (``flow/eco_drt.tcl``, 6,770 nets) went from
27,205 violations at its first iteration to 84 at its 40th (1 h 40 min).
All 84 were shorts on met1 (58) and met2 (26) with two macros,
``u_state1`` (69) and ``u_frame_banks.u_ref2`` (15), on six nets:

- ``net12485``, ``net12488``, ``net12490``, ``net12604`` and ``net12625``,
  each between two wire repeaters of the repair stage's long-net repair,
  one south of ``u_state1`` (three nets, y 764 to 767 um) or west of it
  (two, x 2317 um) and one north of it (y 1229 to 1232 um); none had an
  ancestor net, and each was given the rectangle
  round its pins' gcells on met1 to met3, straight across the macro;
- ``u_frame_banks.sb_zero_stage2``, from its register south of ``u_ref2``
  to a new ``clkbuf_16`` north of it, whose stub to the nearest ancestor
  guide crossed the macro on met1 and met2.

The macros block met1 to met4 and signals stay off met5, so no route
exists inside such guides. The first spot round found no cell under the
markers to move (they lie over the macros) and routed again with the same
shorts; the stage was stopped there. Since commit ``9e81675`` a changed net
whose stub or pins' rectangle would reach over a macro (the macro's box
less two gcells on each side) keeps the incremental global route's guides,
which go round it (``flow/eco_guides.tcl``). The drt stage reads the same
file but calls none of the changed procedures, so outline A's
``5_2_route.odb`` and its extraction were touched after the stamp rather
than made again. The stopped stage's log and marker report are kept as
``logs/eco_drt_a_stopped_macro_shorts.log`` and
``a/eco_violations_run16_stopped.rpt``.

Outline B's main detailed route ended its 30 iterations with 18
violations (17 on met1, one on met2), all within 13 x 32 um at x 2305 to
2318 um, y 802 to 834 um, at the west edge of ``u_state1``, among nets of
its write data (``u_state1.wdata0[12]``, ``[16]``) and their neighbours.
Its antenna rounds mended 62 nets and then 2 (no net over its ratio
after them), and each of their routes ran all 30 iterations; the stage
wrote ``5_2_route.odb`` at 08:39 with 52 violations in the router's report.
The repair stage's route treats what is left as spots.

Outline B's repair stage then ran with the guides of ``9e81675`` (27 nets
kept the incremental route's guides where a stub or rectangle would reach
over a macro), and its repair route stopped at once: DRT-0218, guide not
connected to design, for ``u_state1.wdata0[25]``. The ancestors' guides
that the stage gave that net (from its driver ``_079999_`` west of
``u_state1`` to a new repeater ``wire12869`` and a diode) left the
driver's gcells three gcells away from the rest. Since commit ``28b1257``
the stage checks, before it replaces a net's guides, that each pin's box,
widened by one gcell, meets a guide and that these guides are one
connected set (touching on one layer, overlapping on adjacent layers);
where not, the net keeps the incremental route's guides. Run on the saved
``5_3_eco_grt.odb`` of both outlines (every changed net's guides as
written), the check flags that one net of outline B's 6,403 and none of
outline A's 6,770. A first form of it, which required each pin's centre
inside a guide, flagged 1,273 of outline A's nets, which its router had
taken without a message, so the router's reach of one gcell round a pin
was given to it. Since it flags nothing on outline A, outline A's repair
stage would write the same database, and its products were kept.

At 10:50, the last reading of this session: outline A's repair route
(with ``9e81675``'s guides) went from 27,006 violations to 1 at its 40th
iteration; the spot round moved the three cells under the marker
(``_074198_``, ``_074199_``, ``_084753_``) and routed 47 nets again, and
the router's checker did not find the marker again in the written
database; the antenna round (one net) was routing. Outline B's repair
route (``28b1257``) went from 22,561 violations to 0 at its 16th iteration,
and its first antenna round's route to 0.

3.3 Read-data loads of u_state0
-------------------------------

Run 15's sign-off found ``u_state0`` ``dout1`` pins over their 27.56 fF
limit. On run 16's outline A, from ``5_2_route_slow.spef`` (the main
detailed route, extracted at the slow corner), five nets driven by an SRAM
pin exceed it, all of ``u_state0``: ``dout1[25]`` 99.6 fF, ``[24]`` 86.6,
``[28]`` 56.0, ``[5]`` 52.9 and ``[0]`` 33.3; ``dout1[27]``, beside them,
carries 9.0 fF. The loads sit in the row about 21 um above the macro's top
edge, where these pins are (met4). The global route (``5_1_grt.odb``)
sends ``dout1[25]`` from its pin at x 2799 um east on met3 along the gcell
row at the macro's top edge to x 3043 um, past the macro's corner, and
back west to its load at x 2850 um; ``dout1[27]`` drops straight down on
met4 and met3. The gcells along the pin edge have no room for the others.
Nothing was changed for this in run 16.

3.4 Repair route end and hold stage
-----------------------------------

Outline A's resumed repair route (from the spot round's database) found
the one marker of its 40th iteration no longer in the written database,
and its antenna rounds came to no net over its ratio. Outline B's (from
its saved detailed route) ended its antenna rounds with no violation. The
stage's summaries (``eco_drt_summary.rpt``), on wires extracted after it:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - outline
     - setup WNS, ss
     - setup TNS, ss
     - hold, ss / tt / ff
     - slew pins
     - capacitance pins
     - nets over 4x their half perimeter
   * - A
     - -0.977 ns
     - -2.484 ns
     - +0.151 / +0.050 / +0.028 ns
     - 981
     - 6
     - 31 (worst ``net5079``, 3,964.9 um for 116.1 um)
   * - B
     - -0.421 ns
     - -2.372 ns
     - +0.200 / +0.094 / +0.047 ns
     - 833
     - 2
     - 37 (worst ``net8790``, 3,542.9 um for 776.5 um)

Outline B's hold stage stopped at its placement check (DPL-0033, padding
check failed on ``_140927_``): the repair route's antenna round had put
the diode ``ANTENNA_2176`` against the tie cell ``_140927_`` (conb_1),
whose one site of padding each side every placing stage keeps; the repair
route does not set that padding. Since ``62989d6`` the hold stage finds
each tie cell whose padded box reaches another cell and legalizes it with
its delay cells, and routes its nets again. On outline B it moved
``_140927_`` and routed ``_068661_`` again with no violation; outline A has
no such cell. Neither outline had a hold miss, so no delay cell was added,
and the figures after the stage are those above. The repair route itself
still places diodes without the tie cells' padding.

3.5 Sign-off of the hold-stage layouts
--------------------------------------

``signoff run signoff/pcc.toml --record -j 7`` and ``signoff run
signoff/pcc_narrow.toml --record -j 7`` in the clone, on the layouts of
section 3.4 (``SIGNOFF FAIL pcc``: 25 passed, failed: clocks, open: slack,
electrical; ``SIGNOFF OPEN pcc_narrow``: 27 passed, open: slack,
electrical). The clone has no specification lock beside it, so the lock
check had nothing to compare there (N/A); ``signoff lock`` in the project
passes. The excerpts in runs/excerpts_run16.rst and the figures in
runs/signoff.csv are those of the later sign-off (section 3.7).

Outline A's clocks check failed only on its pending row for port skew:
nothing failed under it. ``clk``'s port registers now lie within 0.278 ns
of the mean arrival at ss (0.679 ns in run 15), since the repair stage's
port-register step counts the scan chains' end registers. The pending rows
were then keyed one per failing item (25 rows) and that row removed;
``signoff run SIGNOFF_TOML --only slack,electrical,clocks -j 3`` with
its own output folder on the same layouts gives, on both levels, OPEN for
slack (41 of 42 items) and electrical (7 of 19 items, each failing item
under its row) and PASS for clocks (16 of 16).

``make THREADS=4 own-checks`` and ``make THREADS=4 views check-views`` in
the clone on the same layouts: own checks 0 failed (scan shift of 8 of 8
chains on both final netlists, 4 x 1491 + 3 x 1492 + 55 registers; no
control output unknown in or after reset; 154 pins in each outline, 104
south, 20 west, 2 north and 28 east; floorplan checks passed), and the
view check passed on both outlines.

Failing items and their causes, as read from the command's reports:

- ``pcc`` setup at ss in func, -0.977 ns on 9 endpoints (2.489 ns in
  all). The worst path, ``u_forward.u_kalman.frame[12]_reg`` to
  ``u_m2.row_sum_q[27]_reg``, ends through ``wire5079``, whose net the
  repair route laid with 3,965 um of wire for a half perimeter of 116 um:
  1.68 ns of wire delay, and a 3.18 ns slew at the D pin that raises the
  register's setup time to 1.56 ns. The next four that the report lists
  (-0.372 to -0.298 ns) run from ``u_frame_banks.sb_zero_stage2_reg``
  into ``u_subtractor.slots[N].word[19]_reg``; the first of them is
  launched through the ``clk_regs`` branch 1.18 ns after the
  subtractor's gated capture clock, with 9.7 ns from the register's output through 8 load-slew buffers, 23
  wire buffers and 5 logic cells.
- ``pcc_narrow`` setup at ss in func, -0.429 ns on 12 endpoints (2.429 ns
  in all). The worst, ``ref_valid`` to ``u_sequencer.write_tag[1]_reg``
  (and ``write_tag[0]``, ``write_blocks[0]``, ``write_bank[0]``): 6.2 ns
  of input budget, then 4.8 ns through an input buffer, a hold buffer,
  three wire buffers and 9 cells of the sequencer's write logic, captured
  0.87 ns before the mean clock arrival that the budget is set against.
  The second, ``u_sequencer.sm_bank_reg`` to
  ``u_smoother.prediction[14]_reg`` (-0.362 ns), has 10.2 ns from the
  register's output through 7 repeaters and 22 logic cells.
- slew, every corner and both modes. ``scripts/slew_nets.tcl`` on the
  final databases and the func reports at ss (diodes left out):

  .. list-table::
     :header-rows: 1
     :widths: 20 16 16 16 16 16

     * - outline
       - cell pins listed
       - under 0.6 ns
       - 0.6 to 1.0 ns
       - over 1.0 ns
       - on nets over 4x their half perimeter
     * - A
       - 965 on 352 nets
       - 628
       - 288
       - 49
       - 73 on 11 nets
     * - B
       - 857 on 355 nets
       - 676
       - 161
       - 20
       - 51 on 23 nets

  By their net's wire, outline A's pins lie 374 on nets under 300 um, 259
  on nets of 300 to 1,000 um and 332 on nets over 1,000 um; outline B's
  458, 203 and 196. The 15 nets with most pins over on each outline drive
  8 to 25 of them, with their worst pin under 0.93 ns except ``net2175``
  on outline A (25 pins, up to 1.90 ns), which is one of the detours; clock
  net ``clknet_4_7_0_u_forward.u_tap_update.clk``
  has 22 pins at up to 0.506 ns. The sign-off counts 981 and 833 pins;
  this count of the report's lines, diodes left out, is 965 and 857.
- capacitance, every corner and both modes: ``u_state0`` ``dout1`` pins
  on both outlines (section 3.3; up to 99.23 fF on outline A at ss) and,
  on outline A at ss, ``u_m2.row_carry_q[32]_reg/Q`` with 497.9 fF
  against 341.5 fF on a net that the repair route laid with 2,696 um of
  wire for 190 um.

3.6 Detours routed again
------------------------

Both the incremental global route's guides and the ancestors' guides of
``net5079`` span about 1,060 by 980 um round the Kalman filter's
multiplier (``eco_route.guide``), so the repair route follows them.
``flow/eco_detour.tcl``, written for this, takes the hold stage's
database, destroys the wires of detoured signal nets (over four times
their half perimeter of wire and over the half perimeter plus 200 um),
gives each guides round its pins' gcells widened by one gcell (met1 to
met4), unless they would reach over a macro or leave a pin unjoined, and
routes again.

First, by hand on copies of both hold-stage databases at 4 threads, every
detoured net (outline A: 27 nets routed again, 4 kept; outline B: 34 and
6). The detailed router's violations per iteration:

.. code-block:: text

   A: 1725 1370 1125 1122 1105 1105 1086 1085 1082
   B:  744  202  185  173  168  161  153  153  153

Neither was converging, and both were stopped at their ninth iteration,
before the router wrote its report, so where the violations lay was not
read. The slew table of section 3.5 also shows that the detours carry few
of the pins over their limit (73 of 965 on outline A): the larger share
lies on other nets, short and long.

Then, by hand on a copy of outline A's database at 4 threads, the two
nets of outline A's sign-off misses (``DETOUR_NETS``): ``net5079`` on the
worst setup path and ``u_m2.row_carry_q[32]``, whose driver was over its
capacitance limit. Violations 64, 35, 32, 32 and 0 at the fifth
iteration; the slow corner's setup slack went from -0.977 to -0.371 ns,
TNS from -2.484 to -1.502 ns.

The stage was then put into the make after the hold stage
(``b3fd2af``), taking the detoured nets that carry a miss: the data nets
of each path that misses setup at the slow corner, and each net whose
driver is over its capacitance limit. Its first two starts stopped at once
on faults of that selection, mended in ``3dbcdce`` (a path pin's
database net not found) and ``8cb07f3`` (a port pin gives no net). Run
alone on outline A's database, the selection then showed a third: the
path's pins come from the endpoint back to the clock source, so the
launch clock's nets had been taken for data and ``net5079`` missed, also
mended in ``8cb07f3``. At ``8cb07f3`` it took four nets
on outline A (``net5079``, ``u_m2.row_carry_q[32]``, ``net588``,
``net5850``), and the router went 165, 114, 120, 120, 119, 119, 119, 119;
it was stopped at the eighth iteration. Since ``8943072`` it takes at most
the two longest detours (wire less four times the half perimeter) among
them. Outline B has no detoured net that carries a miss, so the stage
leaves it as it is.

At ``8943072`` (``make THREADS=7 gds-a``), outline A's stage routed
``net5079`` and ``u_m2.row_carry_q[32]`` again, leaving ``net588`` and
``net5850``; violations 64, 35, 32, 32, 0, no antenna net, and on wires
extracted after it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - outline A
     - setup WNS, ss
     - setup TNS, ss
     - slew pins
     - capacitance pins
   * - after the hold stage
     - -0.977 ns
     - -2.484 ns
     - 981
     - 6
   * - after the detour stage
     - -0.371 ns
     - -1.502 ns
     - 971
     - 5

Hold is unchanged (+0.152, +0.050, +0.028 ns at ss, tt and ff).

3.7 Sign-off after the detour stage
-----------------------------------

``signoff run signoff/pcc_narrow.toml --record -j 7`` from 20:42 and
``signoff run signoff/pcc.toml --record -j 7`` from 20:59 in the clone at
``8943072``, each after ``make THREADS=7 gds-X``, with the pending rows of
``057d054``, which key the same items as the rows now:

- ``pcc``: SIGNOFF OPEN, 26 passed; open: slack, electrical (not
  applicable: lock, as in section 3.5, frozen, rebuilt, levels, faults,
  record). Setup at ss in func -0.371 ns on 8 endpoints (1.507 ns in all),
  the four worst from ``u_frame_banks.sb_zero_stage2_reg`` into
  ``u_subtractor.slots[N].word[19]_reg``, the first launched 1.18 ns after
  its capture clock, with 9.7 ns from the register's output through 8
  load-slew buffers, 23 wire buffers and 5 logic cells; hold +0.152,
  +0.050 and +0.028 ns at ss, tt and ff; slew 971 pins over at ss, 164 at
  tt, 47 at ff, the worst ``u_m2.p[10]_reg/D`` (2.277 ns at ss) on
  ``net5884``, a detour (2,944 um of wire for 213 um) that carries no
  other miss; capacitance 5 pins over at every corner, all read-data pins
  of ``u_state0`` (section 3.3), worst ``dout1[25]`` 99.23 fF at ss. Port
  skew 0.278 ns, clock slew 125 ps, IR 0.068%, power 163.25 mW, no DRC
  marker.
- ``pcc_narrow``: the detour stage took no net, and the layout is that of
  section 3.5 (the picture written by the fill stage is byte for byte the
  same); SIGNOFF OPEN, 27 passed, with the same figures as there.

``scripts/slew_nets.tcl`` on outline A after the detour stage: 960 cell
pins over at ss in the func report on 349 nets, 627 under 0.6 ns, 289 at
0.6 to 1.0 ns and 44 over 1.0 ns; 69 on 9 detoured nets; by their net's
wire 374 on nets under 300 um, 259 on nets of 300 to 1,000 um and 327 on
nets over 1,000 um.

``make THREADS=2 own-checks`` and ``make THREADS=2 views check-views`` in
the clone on these layouts: own checks 0 failed (the same chains, pins and
floorplan results as in section 3.5) and the view check passed on both
outlines.

4 Bench
=======

The bench (``tb/pcc_tb.sv``) was brought to the new rules and given tests
of both faults, folded into existing runs, since the sign-off takes twelve
runs at most:

- the start and wait of every second pass are checked against a model of
  the sweeps built from the observed pair and symbol times (engine free,
  P1 output ended, symbols 0 to 5, the four ending events, holds for a
  symbol), the start within 8 cycles; unheld second-pass sweeps must take
  exactly 2048 cycles (24 timed in each stream run); ``sts_late`` is
  matched to the end of its wait: with ``frm_p2_start`` where the wait
  ends at the start, 2 cycles (plus or minus 1) after its end otherwise
- ``phase_noise``: 13 blocks at the nominal rate, each block's 256 symbols
  back to back with the last transferred 2040 cycles after the last
  first-pass sample; no ``sts_late``, ``LATE_COUNT`` 0, every pair
  accepted in the cycle after its valids rise, outputs against the model
- ``backpressure``, second epoch after a core reset: 8 blocks at peak
  input, ``canc_ready`` high, the last symbol 1989 cycles after the last
  first-pass sample; no ``sts_late``, 8.000 cycles per sample between the
  P1(3) and P1(7) starts
- ``short``: block 4 answered 3,000 cycles late, so P2(4) is held at its
  start until symbol 5; a second epoch holds P2(2) at sample 500 for
  symbol 255 until ``WAIT_LIMIT`` 255 ends the wait
- ``ring``: a read of ID taken and not fetched, ``rst_n`` low for 4
  ``ring_clk`` cycles 8 to 16 cycles later, a fetch 12 cycles after the
  release must return ``rd_valid`` = 0, and a fetch during the reset status
  0x20; the ring monitor fails any fetch with ``rd_valid`` when no read was
  taken since the last fetch or core reset

On the previous RTL (``b143c5f``) with this bench:

.. code-block:: text

   [phase_noise] sts_late for P2(6) with every last symbol 2040 cycles after the last P1 sample
   [phase_noise] P2(6) sample 265: canc_data 106f00, expected 107f03
   [backpressure] sts_late for P2(2) with every last symbol 1989 cycles after the last P1 sample
   [backpressure] P2(2) sample 384: canc_data f7f1ec, expected f801e7
   [ring] fetch after a core reset 12 ring_clk cycles after a read: status: got 10, expected 00
   [ring] fetch during a core reset: status: got 30, expected 20

``short`` fails there as well (P2(4) outputs); the other eight runs pass.
On the current RTL all twelve pass (simulation seconds: workload 3.06,
freq_1k 3.01, far_offset 3.63, backpressure 2.17, stall 1.07, silent 2.34,
short 1.48, soft_reset 0.96, wrong_tag 0.66, resets 0.80, ring 1.01,
phase_noise 1.57).

Measured in ``workload`` (blocks 2 to 24, every block alike): the last
first-pass sample of block k leaves 2123 cycles after the end of the P1(k)
forward sweep (its start plus 2048), and ``frm_p2_start`` of P2(k) comes
1973 cycles after it.

``WAIT_LIMIT`` against a decoder that never answers, at the nominal rate
with ``SOFT_MARGIN`` 65535, 21 blocks (a hand run of the bench,
``+test=wait_limit +wait_limit=N``, which design.json does not list):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``WAIT_LIMIT``
     - pairs held
     - longest hold (cycles)
     - ``sts_stall`` cycles
   * - 100 to 117
     - 0
     - 0
     - 0
   * - 118
     - 18
     - 2
     - 36
   * - 255
     - 19
     - 1,098
     - 20,837

P2(0) is held at its start until the writer reaches the limit (934 cycles
at 117), and with no idle cycle every later pass keeps that lag.

The function checks on the current RTL, ``signoff run signoff/pcc.toml
--only lock,design,bench,mutants,coverage -j 3`` at ``531b810``: lock,
design, bench (16 of 16 items, 293 s), coverage (3 of 3, 324 s) and
mutants (2 of 2, 788 s) pass. The four survivors are those of the
previous freeze (5, 12, 93, and 107, which was 108 before the draw's
numbering moved with the RTL change); runs/mutants.rst gives their proofs
and the runs of them on this RTL.

5 Continuous integration
========================

``bash .ci/run`` on a clean clone of ``52aa405``, empty HOME, 4 threads,
beside run 16's detailed routing: 4 passed, 0 failed (sign-off function
checks 295 s, flow to global placement of outline A 397 s, early sign-off
96 s and 56 s).

On ``f77304a``, beside outline A's repair route, the same: 4 passed, 0
failed (function checks 308 s, flow to global placement 550 s, early
sign-off 138 s and 67 s).

On ``9854510`` (run 16's sign-off records), beside a repair trial of
outline A: 4 passed, 0 failed (function checks 247 s, flow to global
placement 334 s, early sign-off 94 s and 35 s).

On ``759eeae`` (the sign-off after the detour stage): 4 passed, 0 failed
(function checks 263 s, flow to global placement 384 s, early sign-off
105 s and 41 s).
