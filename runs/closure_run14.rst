.. ---------------------------------------------------------------------------
.. closure_run14.rst : the Kalman filter's frequency step a cycle earlier
.. ---------------------------------------------------------------------------

============================================================================
Run 14: the Kalman filter's frequency step a cycle earlier (new RTL freeze)
============================================================================

1 Cause
=======

After run 12's repair stage the worst setup path of both outlines was the
Kalman filter's frequency update into its state write data
(runs/closure_run12.rst, sections 7 and 9; sign-off timing reports,
``func`` mode, ss_100C_1v60):

- outline B (third start): ``u_forward.u_kalman.u_m1.p[22]_reg`` to
  ``st_wdata[1]_reg``, -0.645 ns, 19 endpoints, all ``st_wdata`` bits of
  the frequency word;
- outline A (fourth start): ``u_forward.u_kalman.late_fshift[0]_reg`` to
  ``st_wdata[1]_reg``, -0.446 ns, with ``st_wdata[5]`` and ``[6]`` at
  -0.304 and -0.174 ns.

The path is logic, not wire. On outline B it leaves the multiplier's
product register at 8.95 ns and reaches ``st_wdata[1]_reg/D`` at 20.47 ns,
through 30 cells: the arithmetic shift of the 27-bit correction by
``late_fshift`` and the saturation of the step to 16 bits (to the select
``_086688_``, fanout 9, at 12.95 ns: 4.0 ns), then the 17-bit addition to
the stored frequency, its clamp and the word select of ``st_wdata``
(7.5 ns). Three repeaters on the way add 1.1 ns. No placement takes 0.645
ns out of that, and the repair stage had already sized the cells.

The product register ``m1_product`` is loaded from the multiplier's
carry-propagate sum at the end of step 11 (the multiplication is issued in
step 10, its two rows are registered at the end of step 10), and the
frequency is written at the end of step 12. The phase loop closes from
step 12 to step 5 of the next symbol in 8 cycles, so the write cannot move
later; the sum is, however, known in step 11, where the multiplier's last
stage is a 34-bit addition from registers.

2 Change
========

- ``pcc_booth_mult`` gives its carry-propagate sum as a second output,
  ``p_early`` (the value that ``p`` takes at the next edge); ``p`` is
  unchanged. Only the Kalman filter's ``u_m1`` connects it.
- ``pcc_kalman_fwd`` shifts and saturates the frequency step from
  ``m1_early`` in step 11 into a 16-bit register, ``delta``; step 12 adds
  it to the stored frequency and clamps. ``late_fshift`` is loaded at the
  end of step 8 and holds through step 16, so step 11 reads the value that
  step 12 read before. The phase update (``phase_predicted`` plus the
  correction) is unchanged.
- ``delta`` is loaded on every clock, as ``st_wdata`` is: only its value
  at the end of step 11 is used (by the frequency registers and
  ``fr_status``, both loaded in step 12 alone, and by ``st_wdata`` in the
  cycle that ``st_we`` follows). ``st_wdata`` therefore takes other
  values than before in cycles without a write strobe, and equal values
  in every written cycle.

No formal comparison of the old and new filter was run: the outputs
differ in cycles without a strobe, so a proof needs the symbol schedule as
an assumption, and none was written. The bench compares the block's
outputs with the reference model on every vector (section 3).

3 Function
==========

``signoff run signoff/pcc.toml --only lock,design,bench,mutants,coverage``
on the change (4 min 33 s beside run 13): design 14 of 14, bench 16 of 16
(every vector against the reference model, frequency-offset vectors
included), coverage 3 of 3, mutants 2 of 2 with the same four survivors as
before (5, 12, 93, 108; runs/mutants.rst). ``lock`` was not applicable in
that checkout.

4 Netlist and outlines
======================

``make synth scan`` on the change:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - freeze ``ad6711a`` (runs 9 to 13)
     - this freeze
   * - cells after synthesis
     - 83,063
     - 82,816
   * - standard-cell area after scan (um2)
     - 648,150.38
     - 647,679.93
   * - outline A die (um)
     - 3487.72 x 2189.60 (7,636,712 um2)
     - 3487.26 x 2189.60 (7,635,704 um2)
   * - outline B die (um)
     - 3199.30 x 2189.60 (7,005,187 um2)
     - 3198.84 x 2189.60 (7,004,180 um2)

The floorplan derives each outline from the netlist's area at 44% and 48%
starting utilization, so both dies are 0.46 um narrower; the macros move
west by the same 0.46 um where they are placed from the east edge (soft
and state banks). Scan chains: 7 chains of 1,492 or 1,493 registers on
``clk`` and 55 on ``ring_clk``.

5 Flow through global route
===========================

Both outlines were run through global route from the new netlist
(``make grt-a grt-b THREADS=7``, in a worktree of its own, beside run
13's repair stage). At a fixed thread count the stages repeat exactly, so
these are the figures that a clean ``make signoff`` at this commit gives
through global route. Stage summaries, global-route parasitics:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - A, run 13
     - A, run 14
     - B, run 13
     - B, run 14
   * - setup WNS at placement, second repair (ns)
     - -0.002
     - -0.007
     - +0.037
     - +0.013
   * - setup WNS, global route before repair (ns)
     - -1.275
     - -1.186
     - -2.202
     - -1.681
   * - setup WNS after repair (ns)
     - -0.413
     - -1.149
     - -2.670
     - -0.643
   * - setup WNS after antenna repair (ns)
     - -0.551
     - -1.251
     - -0.788
     - -2.276
   * - hold WNS after antenna repair, slow / fast (ns)
     - -0.292 / -0.129
     - -0.017 / -0.038
     - -0.002 / -0.064
     - +0.256 / +0.033
   * - overflow after repair (tracks)
     - 0
     - 0
     - 78
     - 5

No ``st_wdata`` path of the Kalman filter is among the worst five of
either outline. The worst paths now (``grt_timing.rpt``, after the
antenna repair):

- Outline A, -1.251 ns: ``u_sequencer.fw_pass_second_reg`` to
  ``u_forward.u_echo_fir.tap[24]_reg``, the pass select fanned out to the
  echo filter's tap registers through 20 buffers, ending in a
  ``nand2_1`` of 1.81 ns; then ``u_smoother.st_we_reg`` to ``u_state1``
  (-1.216 to -0.871 ns), the write strobe of the state banks, which was
  also among run 13's worst paths.
- Outline B, -2.276 ns: inside ``u_smoother.u_gain_mult``,
  ``row_carry_q[0]_reg`` to ``p[28]_reg``. Placement split that
  multiplier: part of its row registers and carry logic lie near x = 2,330
  um and part near x = 3,090 um, so the carry chain crosses 800 um twice
  through 13 and 5 repeaters; the antenna repair put a diode on the last
  net (``wire5714``, 1.15 ns). Then ``u_smoother.st_we_reg`` to
  ``u_state1`` (-0.834 ns) and ``u_sequencer.sb_state_bank_reg`` to
  ``u_subtractor.phase[14]_reg`` (-0.649 ns).

The placements (flow/place.tcl's pictures, scaled to 720 pixels with
ImageMagick) and outline B's overflow after the global route's repair
(scripts/congestion_map.py; 5 gcells, one track each; outline A has none):

.. image:: ../doc/images/run14_place_a.png
.. image:: ../doc/images/run14_place_b.png
.. image:: ../doc/images/run14_grt_b.png

On outline B the smoother's logic lies west, north and east of the state
bank column, and its gain multiplier straddles the column; that is where
the worst path above runs.

These are wire paths of the kind that run 12's repair stage closed on
run 10's routes (buffer runs taken out, repeaters sized on extracted
wires). They are judged again after the repair stage of the clean
``make signoff`` at this commit (section 6).

The test command (``bash .ci/run``) on a clean clone of commit
``7e231d7`` with an empty HOME and THREADS=4: 4 passed, 0 failed in 834 s
(function 270 s, flow to global placement 421 s, early sign-off 97 s and
46 s).

6 Clean-checkout ``make signoff`` at this freeze
================================================

Run 14 proper is ``make -j2 THREADS=7 signoff`` at ``nice 5`` from a clean
clone on an empty build folder: started at 15:51 at commit ``7e231d7``
and, still in synthesis, stopped and started again at 15:53 at
``f6e8d7a`` (the repair stage's routes bounded at 40 iterations, so that
the stage reads that script when it comes). Through global route it reads
the content of section 5's runs, so those figures are its own.

Synthesis to the clock tree took 14 minutes; global route ended at 16:46
(B) and 16:54 (A), each figure of section 5 repeated exactly. At 19:07
both detailed routes were in their diode rounds: the main route of
outline A had ended clean and its first diode round (134 diodes for 67
nets) too, and the second (3 diodes) was routing; outline B's main route
had ended clean and its first diode round (94 diodes for 66 nets) was at
50 violations. The repair stage, the sign-off of both levels and the own
checks had not started; the session's end stops the run, and the make
goes on from its content stamps in the same build folder.

7 Run 14 resumed: repair stage, outline A's stuck spots
=======================================================

The session that ran section 6 ended with both outlines in their diode
rounds, and the run died with it. At 19:43 the make was started again in
the same clone and build folder (``make -j2 THREADS=7 signoff``, commit
``d105174``, which adds only records and the repair route's bound of
``f91bc6c`` to ``f6e8d7a``). Outline A's detailed route had been written;
its content stamps matched and it went on with the extraction and the
repair stage. Outline B's detailed route had not been written and started
again from the global route.

- Outline B's detailed route ended clean after 28 iterations (21:22),
  its diode rounds at 22:16: 2 h 32 min, against about 2 h 20 min to the
  first diode round in section 6.
- Repair stage (flow/eco.tcl), from the extracted detailed route
  (``eco_summary.rpt``, slow corner unless named):

  .. list-table::
     :header-rows: 1
     :widths: 52 24 24

     * - figure
       - A
       - B
     * - setup WNS / TNS on the extracted route (ns)
       - -2.737 / -20.951
       - -2.959 / -23.018
     * - hold WNS at ss / tt / ff (ns)
       - -0.129 / -0.083 / -0.044
       - +0.193 / +0.097 / 0.000
     * - pins over the slew limit, over the capacitance limit
       - 2,189, 5
       - 2,335, 7
     * - buffer runs of 3 or more taken out (buffers)
       - 71 (690)
       - 110 (1,070)
     * - setup WNS after that, estimated wires (ns)
       - -0.222
       - -0.479
     * - slew pins after the long nets' repair, estimated
       - 158
       - 129
     * - cells added, resized or moved; nets to route again
       - 1,842; 6,531
       - 1,743; 6,224

  So the extracted detailed route of the new freeze misses by 2.7 to
  3.0 ns, about 1.5 ns more than global route's estimate (section 5), and
  most of it is the buffer runs that repair at global route strung on the
  wire paths; taking them out and repairing on extracted wires brings the
  estimate to -0.22 and -0.48 ns, the range of run 12.
- Repair route (flow/eco_drt.tcl), outline B: clean after 32 iterations
  (about 00:02), then the diode round (43 nets, 121 diodes).
- Repair route, outline A: its 40 iterations took 2 h 46 min (20:01 to
  22:47) and ended with 7 violations, all shorts (``eco_violations.rpt``),
  at two spots west of the state banks' channel mouth, x = 2,263 to
  2,277 um, y = 762 to 790 um. Each is between two pins of one small
  cell among abutting neighbours: ``_086488_`` (a21oi_1, nets
  ``_021407_`` and ``net6407`` on met1), ``_086128_`` (nor2_2,
  ``_021049_`` and ``net7608``), ``_086301_`` and its neighbour
  (``_021216_`` and ``u_state0.wdata0[10]`` on met2). The stage then
  routed those 7 nets again (``reroute_violation_nets``, from section 5
  of run 13): 40 more iterations, about 58 minutes, ended with the same 7
  shorts, and the second round started on the same nets. With two such
  rounds, a diode round and two more rounds to come, at about 1.5 minutes
  an iteration, the stage would have run for hours without a change, so
  outline A's repair route was stopped at 23:46. Outline B's went on to
  its end; the make then stopped on outline A's failed stage.

Cause and change. The router keeps each cell's pin-access pattern while
its neighbours stay where they are, so routing only the nets with a short
again meets the same pins in the same places. The repair route now treats
the spots instead of the nets (``clear_violation_spots`` in
flow/eco_drt.tcl, replacing the net rounds there): the cells under each
marker get a padding of two sites on each side and are legalized with
every other cell locked, so that they move to places with free
neighbours; the wires of their nets and of every net with a pin within
5 um of a marker are destroyed, and the incremental global and detailed
route run again. Up to two such rounds follow the main route and the
diode rounds.

Outline B's repair stage ended (about 00:55); the make then stopped with
outline A's failed stage (exit 2), so no fill, GDS or sign-off of run 14
exists yet. On outline B's repair route, extracted again
(``eco_drt_summary.rpt``, ``eco_timing.rpt``):

- setup -2.944 ns at ss (TNS -7.971 ns); every failing path ends in the
  smoother's gain multiplier ``u_smoother.u_gain_mult``: the worst,
  ``row_carry_q[0]_reg`` to ``p[28]_reg``, has 3.44 ns of slew at the
  capture pin, driven through ``net12597``, which the repair route laid
  with 3,610 um of wire for a half perimeter of 237 um (37 nets of the
  route are over four times their half perimeter); then
  ``u_sequencer.sm_bank_reg`` into the multiplier's row registers, -0.875
  to -0.693 ns. This is the multiplier that placement split across the
  state-bank column (section 5).
- hold -0.055 / -0.095 / -0.060 ns at ss / tt / ff, on
  ``u_subtractor.slots[5].word[21]_reg`` (the hold stage, flow/eco_hold.tcl,
  follows in the make and had not run).
- 1,029 pins over the slew limit at ss, 3 over a capacitance limit
  (``wire12597/X``, 0.56 pF against 0.50).

The spot treatment was tried on a copy of outline A's saved repair route
(``5_3_eco_drt.odb`` and its marker file, ``ECO_DRT_RESUME=1``, in a
worktree of its own at THREADS=7): the 7 cells under the markers moved by
up to 10 um (28.8 um in all), 143 nets were routed again, and the route
went from 1,611 violations at its first iteration to 12 at its 17th
(00:58, about 3 minutes an iteration) and 2 at its 29th (01:18); it had
not ended clean when the session ended, so the change is not yet shown
to clear the spots, and where the last 2 lie was not read (the marker
file is written at the route's end).

Next: start the make again in the same clone at the commit with the spot
treatment (the repair route of both outlines runs again, from the saved
global route of the repair stage); judge outline A's spots there. For
outline B, keep the gain multiplier on one side of the state-bank column
at placement, at its cause, and route the nets that the repair route
sends over four times their half perimeter again.

8 Run 14 resumed again: the spot treatment, outline B's detours
=================================================================

Start. At 01:40 (2026-12-27) the clone was brought to commit ``cd0e01f``
(``git pull --ff-only``; the spot treatment of section 7 is its only flow
change) and ``make -j2 THREADS=7 signoff`` started again in the same
build folder. The repair route's content stamp had changed, so the make
started that stage again on both outlines, from the repair stage's saved
global route (``5_3_eco_grt.odb``), which it kept.

Outline A's main route in that stage would have repeated the one saved at
22:47 the day before: same input database, same part of flow/eco_drt.tcl
before the save, 7 threads. So at 01:42 the make's outline-A stage was
stopped, and the stage was run by hand in the clone with
``ECO_DRT_RESUME=1`` (the stage's own restart from its saved main route,
which the make never sets) and otherwise the make's environment, writing
the same log and database names. The list of changed nets that the make's
stage had just written and the one saved with the main route are the same
file (``cmp``), and the resumed route's iterations repeat section 7's trial
exactly (1,611, 851, 737 ... violations). The make went on with outline
B's repair route and then stopped (exit 2, outline A's stage); outline B
was then taken to its GDS with ``make THREADS=7 gds-b``, and its sign-off
was run by hand with the make's command (below).

Outline B's repair route, in the make: clean after 28 iterations, then
one diode round (121 diodes, clean after 13 iterations); the spot
treatment had nothing to act on. Its database (``5_3_eco.odb``, written
at 03:52) is the same file as section 7's (``cmp``), so the count of 32
iterations given in section 7 was misread from that log; the route took
28 there as well.

Outline A's repair route, resumed: the first spot round ended its 40
iterations with 1 violation (2 from the 27th iteration to the 32nd, 1
from the 33rd); the second spot round moved the 2 cells under that marker
(``_086430_`` and ``wire6412``) and routed 47 nets again.

Cause of outline B's detours. The nets of section 7's outline-B repair
route that are over four times their half perimeter (32 nets over 150 um)
were read from its database (``5_3_eco.odb`` of that run, a probe script
outside the flow). The four longest, 3.3 to 3.6 mm for half perimeters
of 237 to 557 um (the stage's own detour list), each join a repair buffer in the state banks' read
channel (y = 691 to 792 um) to cells just west of the bank column
(x = 2,285 to 2,310 um); ``net12597`` runs from ``wire12597`` at
(2,440, 767) to ``u_smoother.u_gain_mult.p[28]_reg`` at (2,291, 854),
and its global-route guide goes north to y = 1,600 um, east to
x = 2,994 um and back. In run 14's outline B (placed and repaired
databases alike), 33 of the gain multiplier's 79 registers lie west of
the bank column and 46 in the 140 um strip east of it, and after the
repair stage the read channel between the banks holds 633 of the
repair's wire buffers and the smoother's clock tree
(186 logic cells besides), so the multiplier's own nets must cross the
column through that channel or go round the banks. On outline A, with
449 um east of the column, all 79 registers lie east of it (its nets were
not read).

Trial at placement and global route (outline B; worktree of ``cd0e01f``,
4 threads, not the make's 7, so the figures are near but not equal to
what the make would give): flow/floorplan.tcl puts soft blockages over
the strip east of the bank column in outline B, from the halo to the core
edge and from the lower bank's halo to the upper bank's, but for a band
of 40 um centred on each of the read port's side pins (``addr1[2]`` to
``addr1[6]`` and ``csb1`` of each bank), for their drivers. Outline A is
not changed. Against run 14's outline B (section 5):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (slow corner)
     - run 14, B
     - trial, B
   * - setup WNS after global placement (ns)
     - -10.984
     - -3.977
   * - setup WNS after placement (ns)
     - +0.013
     - +0.025
   * - gain-multiplier registers west / east of the column
     - 33 / 46
     - 79 / 0
   * - placement's route estimate: overflow (tracks in gcells)
     - 11 in 11
     - 23 in 21
   * - global route: setup WNS / TNS (ns)
     - -1.681 / -166.866
     - -1.226 / -114.925
   * - after the global route's repair: setup WNS (ns), overflow
     - -0.643, 5 tracks
     - -0.343, 0
   * - after the antenna repair: setup WNS / TNS (ns)
     - -2.276 / -18.357
     - -1.313 / -14.235
   * - hold WNS at ss after the antenna repair (ns)
     - +0.256
     - -0.352

The trial's worst path after the antenna repair is
``u_smoother.st_we_reg`` to ``u_state1``'s ``din0[0]`` through a run of 21
``clkbuf_1`` wire buffers (one leg 2.54 ns), a buffer run of the kind
that the repair stage takes out; its hold misses are on ``u_regs``
configuration registers into the Kalman filter's context entries, which
the repair stage's hold repair and the hold stage treat. The placement
picture (flow/place.tcl's, scaled to 720 pixels with ImageMagick) shows
the smoother west and north of the column; global route has no overflow,
so there is no congestion map to draw.

.. image:: ../doc/images/run14_trial_place_b.png

The change is in flow/floorplan.tcl from the commit that brought this
section on, for the next run; run 14's layouts, built with the flow of
``cd0e01f``, do not have it, and it has not been taken past global route.

Outline B after the repair route (``eco_drt_summary.rpt``, extracted,
slow corner unless named): setup -2.944 ns (TNS -7.971 ns), hold -0.055 /
-0.095 / -0.060 ns at ss / tt / ff, 1,029 slew pins and 3 capacitance
pins, the figures of section 7. The make then stopped on outline A's
stage (exit 2, 04:13), and ``make THREADS=7 gds-b`` took outline B on:
the hold stage (flow/eco_hold.tcl) put a delay cell at each of 4 hold
misses (three ``dlygate4sd1_1`` on ``u_subtractor.slots[5]`` registers,
one ``buf_1`` on ``frm_last_reg``), after which hold was +0.237 / +0.112 /
+0.044 ns and setup -2.944 ns (TNS -7.996 ns), 1,031 slew pins; fill and
GDS followed (04:17).

Sign-off of outline B. ``signoff run signoff/pcc_narrow.toml --record -j
7`` ran in the clone from 05:15 (the make's command for this level, by
hand so that it ran beside outline A's stage; ``build/pcc/signoff_pcc_narrow.log``).
An earlier run of the same level without ``--record`` (with an ``--out``
folder of its own, 04:18 to 05:34) gave the same figures and verdicts,
but for the record check, which failed there on the changed figures. The
recorded run ended at 06:14 (59 minutes; the kit's DRC deck ended last,
3,901 s after the start):
``SIGNOFF FAIL pcc_narrow (not signed off): 26 passed; failed: clocks;
open: slack, electrical; not applicable: lock, rebuilt, levels, faults,
record``. It wrote outline B's figures to runs/signoff.csv (copied from
the clone: setup -2.94425 ns, hold +0.043791 ns, 164.123 mW, 82,798
synthesized cells, 4.59885 m of wire). The lock check is not applicable
in the clone, which has no locked copy of the limits beside it;
``signoff lock`` passes in the working checkout.

The three failing checks:

- slack: setup -2.944 ns at ss, ``u_smoother.u_gain_mult.row_carry_q[0]_reg``
  to ``p[28]_reg``, 20 of 21,511 endpoints, 7.996 ns in all; every hold
  item passes (worst +0.044 ns).
- electrical: 1,031 pins over the slew limit at ss (worst
  ``u_smoother.u_gain_mult.p[28]_reg/D``, 3.444 ns), 106 at tt and 62 at
  ff (worst the diodes ``ANTENNA_1104`` and ``ANTENNA_1106`` on
  ``net13083``, 2.303 ns at tt); capacitance over on 3 pins at ss
  (``wire12597/X`` 564.4 fF against 495.3 fF, ``u_state0`` ``dout1[11]``
  44.91 fF against 27.56 fF), 2 at tt, 1 at ff.
- clocks: port skew 0.8752 ns at ss (``frm_last_reg/CLK`` at 8.37 ns
  against a mean of 7.495 ns; 2 of 179 port registers over 0.5 ns; the
  same register is 0.495 ns late at tt and 0.325 ns at ff, within the
  limit), and
  599.93 ps of clock slew at tt on 7 of 10,501 register clock pins (worst
  ``u_subtractor.slots[5].word[21]_reg/CLK``). Read from the final
  database: ``frm_last_reg`` is clocked through ``eco_clock_slew_0``, a
  clock-slew buffer that the repair stage put in front of it alone (3 um
  of wire), which adds its delay to a port register that the port-register
  step had placed in the window; the 7 ``slots[5]`` registers hang on
  ``eco_clock_slew_net_26``, another such buffer's net, which the repair
  route laid with 1,134 um of wire for registers within about 60 um of
  each other north of ``u_state1`` (x = 2,509 to 2,548 um, y = 1,254 to
  1,306 um), the area where ``_031150_``, ``net2324`` and the other
  detoured nets of the list above lie.

DRC with the kit's deck (3 of 3, density not checked), LVS (11 of 11,
SRAMs as the kit's black boxes), equivalence, structure, RTL comparison,
gate-level simulation (24 of 24), antenna, routing, grid, IR, power,
placement, macros, mutants, coverage and bench pass. Power 164.12 mW at
the workload's activity. The own checks on outline B's final netlist and
database, run by hand with the make's commands (``scripts/scan_shift.py``,
``scripts/xcheck.py``, ``make check-final-b``): scan shift passed (8 of 8
chains), X check passed (0 control outputs unknown), floorplan check
passed. The pin comparison needs both outlines and did not run; the
hand-off views were not written.

Outline A's repair route, resumed: the second spot round also ended its
40 iterations with 1 violation, a short on met1 between ``net6412`` and
the ``vccd1`` rail at x = 2,270.72 um, y = 747.76 to 748.24 um (the rail
between the rows at y = 745.28 and 748.00 um), beside the net's driver
``wire6412`` (``buf_4``) and one of its loads, ``_086228_/B`` (``nor2_1``)
in the row below; the marker sat at the same place before and after the
second round moved ``_086430_`` and ``wire6412``. The first diode round
(75 diodes, then a jumper and one diode more) ended after 38 iterations
with that 1 violation, the second (5 diodes) after 30 with the same 1,
and the antenna check then found no net over its ratio. The spot rounds
after the diode rounds started on the same marker (the same two cells
moved, 47 nets routed again) and were at their 27th iteration with 2
violations at 07:00, when the session had to end; the stage was stopped
there, and outline A has no database after its repair route.

A copy of the resumed stage that writes its database after the first
spot round (a probe outside the flow, from the same saved main route, 7
threads) was started at 06:05 to read the short's shapes; its route
iterations ran at about one core on average, and it had reached its
fifth iteration of 40 when the session had to end, so the shapes have
not been read.

Next: for outline A, a short that includes a supply rail is not cleared
by moving the cells under it two sites; save the route after each spot
round, read the short's shapes and treat it at its cause in the spot
treatment. For
outline B, run the new floorplan through detailed route and the repair
stage; the clock-slew buffers of the repair stage need the port-register
window to hold after them, and their nets the same detour check as the
data nets.
