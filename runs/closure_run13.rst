.. ---------------------------------------------------------------------------
.. closure_run13.rst : clean-checkout make signoff with the repair stage
.. ---------------------------------------------------------------------------

============================================================================
Run 13: clean-checkout ``make signoff`` with the repair stage
============================================================================

1 What was run
==============

Run 13 is ``make -j2 THREADS=7 signoff`` from a clean clone on an empty
build folder, the first whole ``make signoff`` with the post-route repair
stage in it (``ECO ?= 1``), side by side with the end of run 12's third
start (runs/closure_run12.rst, section 7) and at ``nice 5`` below it.

- First start: commit ``1d0bf84``, from 07:58. Synthesis to the clock
  tree took 13 minutes, global route 40 minutes on each outline; the
  detailed route of both outlines stopped at once (section 2).
- Second start: commit ``4eb0b05``, from 09:08, with the two changes of
  sections 2 and 3 (section 4).

2 First start: late buffers left driving nothing
================================================

Both outlines' detailed routes stopped as they read the guides:

.. code-block:: text

    [ERROR DRT-0222] Pin eco_port_late_0/X is not visited by any guide
    [ERROR DRT-0222] Pin eco_port_late_1/X is not visited by any guide
    [ERROR DRT-0222] Pin eco_port_late_2/X is not visited by any guide
    Error: drt.tcl, 25 DRT-0222

The clock-tree stage's port-register step (flow/eco_clock.tcl) had hung 48
late port registers of outline A behind three clkbuf_8 cells,
``eco_port_late_0`` to ``2``, on ``net9872``. The global-route stage ran
the step again on the routed clock wires, found the same registers still
0.37 ns late behind those buffers, and moved them up to ``net9872`` behind
three new buffers (``eco_port_late_3`` to ``5``, 16 registers each). The
old buffers' outputs kept no load (read from the global-route database:
``eco_port_late_clock_1`` has one pin and 41 guides), and the detailed
router stops on such a pin. Outline B had the same with its late buffers.

Fix (commit ``88e0ade``): at its end the step removes each of its delay or
late buffers whose output drives nothing, with its output net. On the
first start's outline-A global-route database this removed
``eco_port_late_0``, ``1`` and ``2``, and a second call removed nothing.
The repair stage runs the same step on the routed clock wires, where the
same can happen.

3 First start: global route against run 10
==========================================

The first start's global-route stage balanced the clock branches again
after its first route and ran the port-register step there (commit
``40e3483``; runs/closure_run10.rst, sections 4.2 and 4.3, where it ran
only through global route). On this clean run (stage summaries,
slow corner, global-route parasitics):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - A, run 10
     - A, run 13 first start
     - B, run 10
     - B, run 13 first start
   * - setup WNS after repair (ns)
     - -0.199
     - -0.678
     - -2.670
     - -1.630
   * - setup WNS after antenna repair (ns)
     - -0.373
     - -0.798
     - -0.788
     - -1.576
   * - hold WNS after antenna repair, slow / fast (ns)
     - +0.157 / +0.016
     - -0.044 / -0.066
     - -0.002 / -0.064
     - +0.155 / +0.003
   * - overflow after repair (tracks)
     - 0
     - 0
     - 78
     - 84

On this run the balance left hold no better than run 10's on outline A
and better on B, and cost 0.4 to 0.8 ns of setup after the antenna repair
on both. It was kept in run 10 for the hold and port-register misses; the
repair stage now closes those on the routed wires (run 12: the clocks
check passes on both outlines, hold on outline B at every corner). Commit ``4eb0b05`` takes it out of the global-route stage,
which is then run 10's again; the clock-tree stage keeps its own balance
(flow/branches.tcl) and port-register step.

4 Second start
==============

Started at 09:08 from a clean clone of commit ``4eb0b05`` on an empty
build folder (``make -j2 THREADS=7 signoff`` at ``nice 5``). While its
global route ran, the clone was moved forward to ``97fdc87`` and then
``7362e72``, which change only the antenna and violation rounds
(flow/antenna.tcl, read first by the detailed-route stage), the repair's
detailed-route stage and records; synthesis to global route read the same
content at all three commits. At 10:28 the make was stopped 33 minutes (B) and
24 minutes (A) into the detailed route and started again in the same clone and build
folder, so that the make that runs every later stage reads the Makefile of
``7362e72``; its content stamps matched every finished stage, and it went
on from the detailed route. Every stage from the detailed route on runs
the scripts of ``7362e72``: the repair stage without the buffer-run margin
(``7eb15ef``) and without the hold stage (``fa0fee2``), which came later
and are not in this run.

Synthesis, placement and the clock tree of both outlines took 13 minutes;
global route ended at 09:55 (outline B) and 10:04 (A). Figures so far
(stage summaries, slow corner unless named):

- Outline B reads as run 10's outline B at every step so far: after the
  global route's antenna repair setup -0.788 ns and 78 tracks of overflow,
  and on the extracted detailed route setup -0.603 ns (TNS -5.707 ns),
  hold -0.046 / -0.071 / -0.067 ns at ss / tt / ff and 1,921 pins over the
  slew limit, each equal to run 10's. Its clock-tree stage is unchanged
  since run 10 (runs/closure_run10.rst, section 4.3), and at a fixed
  thread count the stages repeat exactly, so its repair stage is expected
  to give the third start's result of run 12 (runs/closure_run12.rst,
  section 7.3). The detailed route took 1 h 33 min with its antenna
  rounds, to 12:01.
- Outline A, with the clock-tree stage's own branch balance (commit
  ``b984019``) and no balance at global route: after the global route's
  repair setup -0.413 ns and hold -0.313 ns (ss) and -0.122 ns (ff), no
  overflow; after its antenna repair setup -0.551 ns, hold -0.292 ns (ss).
  Run 10's outline A had -0.373 ns and +0.157 ns there. The detailed
  route ended clean after 38 iterations with its antenna rounds at 12:38:
  the diode rounds left ``_002799_`` again, and the buf_8 step, in this
  fresh session, gave 16,148 routed nets their guides back and left no
  net over its ratio (the fix of runs/closure_run12.rst, section 7.1).

The repair stage, fill, GDS, sign-off of both levels and the views follow;
none of them had ended when this section was written.

5 Second start: stopped in outline A's diode round
==================================================

The session that ran the second start ended after 13:25 with both outlines
in the repair stage's detailed route, and every run died with it. At
13:37 the make was started again in the same clone and build folder
(``make -j2 THREADS=7 signoff``, commit ``7362e72``); the content stamps
matched every finished stage, and the repair stage's detailed route
(flow/eco_drt.tcl) of both outlines started again from its beginning.

- Outline B ended the repair stage with the figures of run 12's third
  start (runs/closure_run12.rst, section 7.3), as expected from a stage
  that repeats exactly at a fixed thread count: 6,159 nets routed again,
  clean after 35 iterations and one diode round of 16; on the extracted
  result setup -0.645 ns at ss (TNS -11.050 ns with the flow's SDC), hold
  +0.123 / +0.053 / +0.039 ns at ss / tt / ff, 847 pins over the slew
  limit, none over a capacitance limit (``eco_drt_summary.rpt``). Fill,
  final database and GDS followed (15:07).
- Outline A: the repair stage started from setup -1.141 ns and hold
  -0.516 ns at ss on the extracted route (-0.141 ns setup after the
  buffer runs were taken out, on estimates), changed 2,509 cells and
  routed 7,821 nets again; that route ended clean after 22 iterations
  (14:43). The antenna check then found 33 nets over their ratio and the
  first diode round inserted 146 diodes; its detailed route was left with
  one violation from its 30th iteration on and was still at it in its
  43rd, at 5 to 9 minutes an iteration.

At 15:53 the make was stopped, with outline A in that diode round and
outline B's GDS written, so that its cores went to run 14 at the new RTL
freeze (runs/closure_run14.rst). No ``signoff run`` of run 13 was made:
outline B's result is run 12's third start, whose sign-off is recorded
there (SIGNOFF FAIL, 27 passed; slack and electrical), and outline A's
has no final database. The repair stage's routes now stop after 40
iterations, and the nets that they leave with violations are routed
again (commits ``f6e8d7a`` and ``f91bc6c``), so that a stuck violation
no longer holds the stage for hours.

6 A second repair round on outline B
====================================

Outline B's repaired database of this run (run 12's third start,
setup -0.645 ns and 847 slew pins at ss) was given the repair stage
once more: flow/eco.tcl and flow/eco_drt.tcl of commit ``f6e8d7a`` read
its ``5_3_eco.odb`` and extracted parasitics in place of the routed
database (a scratch folder, 4 threads, beside run 14). This is the round
of an ECO: the same repair on the extracted result of the last one.

Stage figures (``eco_summary.rpt``, ``eco_drt_summary.rpt``; ss unless
named):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - after the first round
     - after the second round
   * - setup WNS, flow SDC (ns)
     - -0.645
     - -0.931
   * - worst ``func`` path (ns)
     - -0.645 (Kalman ``st_wdata``)
     - -0.508 (Kalman ``st_wdata``)
   * - hold WNS, ss / tt / ff (ns)
     - +0.123 / +0.053 / +0.039
     - +0.166 / +0.066 / +0.048
   * - pins over the slew limit, ss
     - 847
     - 547
   * - pins over a capacitance limit
     - 0
     - 0

The round took 7 minutes to its global route (16:02) and 1 h 48 min for
its detailed route and one diode round (45 diodes) at 4 threads beside
run 14's 14; it changed 618 cells, took out 201 buffer runs (430
buffers) on 227 endpoints within 0.3 ns of failing, buffered 87 long nets
still over the slew limit, and routed 3,532 nets again, clean. The
second round's worst path in the flow's SDC is new: ``scan_en`` to the
``tap_set`` registers' scan enables, -0.931 ns against the flow's
12.5 ns bound on that port, through 43 buffers of 8 to 16 drive, 31 of
them added by the round's slew repair along the scan-enable tree. The sign-off's
modes hold ``scan_en`` constant, so they do not time that path.

The round's result was filled and streamed (flow/finish.tcl,
flow/gds.py) and judged by ``signoff run signoff/pcc_narrow.toml -j 4``
(not ``--record``) from a checkout of commit ``3159d69``, whose RTL and
scan-inserted netlist are those of this layout's freeze: SIGNOFF OPEN,
28 passed; open only slack and electrical, on their pending rows; DRC
(kit deck), LVS, antenna, clocks, gatesim, equivalence, routing and IR
pass. Its figures:

- setup -0.508 ns at ss in ``func`` (14 of 21,484 endpoints, 2.793 ns in
  all), ``u_forward.u_kalman.u_m1.p[29]_reg`` to ``st_wdata[1]_reg``:
  the Kalman filter's state write data, which the new freeze shortens by
  4 ns of logic (runs/closure_run14.rst); hold met at every corner, worst
  +0.048 ns;
- slew over 0.5 ns on 547 pins at ss (worst ``wire9440/A`` 1.29 ns), 55
  at tt and 20 at ff (11 before the round), none over a capacitance limit.

This is electrical attempt 6 (a second round of the repair on the
extracted result of the first), and outline B's best figures for setup
and slew; signoff/pending now quotes them.
