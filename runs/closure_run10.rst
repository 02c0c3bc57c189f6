.. ---------------------------------------------------------------------------
.. closure_run10.rst : clean-checkout build, global-route causes
.. ---------------------------------------------------------------------------

=====================================================
Run 10: clean-checkout build and global-route causes
=====================================================

1 What was run
==============

Run 10 is ``make -j2 THREADS=7 signoff`` on commit ``7f33caa`` in a new
checkout whose build folder was empty, on a new machine of the same kind
(15 cores). Every stage was rebuilt from committed files. Synthesis, scan
insertion, floorplans, placements and clock trees gave exactly the figures
of run 9 (83,063 cells, outline A clock-tree WNS -0.128 ns, outline B
-0.012 ns), so those stages repeat at a pinned thread count.

.. list-table:: Stage times of run 10 (both outlines side by side, 7 threads each)
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - outline A
     - outline B
   * - synthesis and scan insertion
     - 5 min (shared)
     - 5 min (shared)
   * - floorplan, grid, placement
     - 8 min
     - 8 min
   * - clock tree and repair
     - 4 min
     - 4 min
   * - global route, repair, antennas
     - 59 min
     - 35 min

Outline A's global-route stage ran its repair on routed wires twice. The
stage script was edited while the stage ran, and OpenROAD reads its script
as it goes, so the stage read part of the repair section a second time at
the old offset in the new file. Outline A's routed figures below therefore
come from that stage as it ran, not exactly from the script of
``7f33caa``. Outline B's stage had ended before the edit. No flow script is
now edited while a stage that runs it is in progress.

2 Global route
==============

The stage repairs slew and capacitance with 20% margins on placement
estimates, routes, repairs again on the routed wires, legalizes, routes
again and repairs antennas (grt_summary.rpt, slow corner):

.. list-table:: Global route of run 10
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - outline A
     - outline B
   * - electrical repair on estimates, setup / hold WNS (ns)
     - -0.279 / +0.104
     - -0.053 / +0.132
   * - first global route, setup / hold WNS (ns)
     - -1.572 / -0.466
     - -2.202 / -0.116
   * - first global route, overflow (tracks, gcells)
     - 0, 0
     - 71, 66
   * - after repair and the second route, setup / hold WNS (ns)
     - -0.199 / +0.181
     - -2.670 / -0.003
   * - after repair, overflow (tracks, gcells)
     - 0, 0
     - 78, 71
   * - after antenna repair, setup WNS / TNS (ns)
     - -0.373 / -1.114
     - -0.788 / -3.907
   * - after antenna repair, fast hold WNS (ns)
     - +0.157 (slow)
     - -0.064

Neither outline met the rule for detailed routing (no overflow, setup
within about 0.1 ns). Both went on to detailed routing in this run, since
it was the clean-checkout build of the committed flow; the causes below
were read from the global route while detailed routing ran.

3 Causes read at global route
=============================

3.1 Clock trunk and branches
----------------------------

The first global route of outline A missed hold by 0.466 ns at the slow
corner (560 endpoints), where the clock-tree stage had left +0.146 ns. The
worst path (u_regs.cfg_pd_gain[6]_reg to
u_forward.u_kalman.context_entry[0].data[10]_reg) launches from the
register branch ``clk_regs``, which leaves the clk trunk just after the
port buffer, and captures behind the trunk to the tree's root::

    0.428    1.043 ^ wire9919/X (sky130_fd_sc_hd__buf_16)      0.219 pF
    0.584    2.263 ^ wire9916/X (sky130_fd_sc_hd__buf_12)      0.342 pF
    0.517    2.780 ^ wire9915/X (sky130_fd_sc_hd__buf_12)
    ...
    8.157 ^ u_forward.u_kalman.context_entry[0].data[10]_reg/CLK   capture
    6.642 ^ u_regs.cfg_pd_gain[6]_reg/CLK                          launch

The trunk's repeaters were placed on the straight line from the clk pin to
the root, over the frame banks, and the routed trunk goes round them: the
estimate that balanced the branches had no detour. Re-measured on the
routed wires, ``clk_regs`` lay 0.413 ns before the clock's mean, while the
subtractor's and the forward engine's register branches stayed within
0.07 ns of it.

The worst setup path of the same route (u_subtractor.calc_slot[1]_reg to
u_subtractor.slots[2].word[4]_reg, -1.572 ns) has 12.0 ns of data path and
launches 0.67 ns after its capture below ``u_subtractor_gate``: the launch
goes through the 1,416-register branch ``subtractor_clk_regs`` (six levels),
the capture through the slot's own gate and two levels. The register branch
is at the clock's mean on routed wires, so the slot gates' branches are the
early ones, and the balance of section 4 did not look at gated branches.

3.2 Repeaters of the lowest drive
---------------------------------

The worst setup paths after repair in both outlines run through long
strings of small repeaters that the placement stage's ``repair_design`` put
on long nets (names ``wire2876`` to ``wire2898`` on outline A, ``wire3042``
to ``wire3079`` on outline B)::

    outline A  u_subtractor.fb_rd_hist_reg to u_frame_banks.u_ref0.read1_pending_reg
               27 repeaters (clkbuf_1, clkbuf_2, buf_2 to buf_16), 7.3 ns, slack -0.373 ns
    outline B  u_smoother.st_we_reg to u_state0.u_macro/din0[31]
               40 repeaters (mostly clkbuf_1), 9.7 ns, slack -0.788 ns

The electrical repair buffers a long wire with the library's lowest-drive
buffer and spaces the repeaters by the slew that buffer can hold, so a
3 mm net gets a repeater about every 110 um at 0.2 to 0.3 ns each. Timing
repair then sizes some of them up but does not rebuild the string. These
paths passed on placement estimates, so the placement stage's removal of
buffer runs on failing paths did not see them.

3.3 Kalman filter's state write data
------------------------------------

Outline B's worst path at the first route is the Kalman filter's state
write data, u_forward.u_kalman.u_m1.p[30]_reg to
u_forward.u_kalman.st_wdata[1]_reg, -2.202 ns: 13.4 ns of data path, of
which 0.97 ns is one inverter (_087421_, inv_4) driving 0.339 pF and 0.78 ns
the NOR gate behind it. Repair brought it to -0.359 ns. The path is inside
the filter's logic and ends at its own register, so a register at the bank
would not shorten it.

3.4 Outline B's overflow
------------------------

Outline B's overflow after repair (78 tracks in 71 gcells) lies in the
three places of run 9: the passage between ``u_ref2``'s lower right corner
and ``u_state1``'s upper left corner (vertical), a column at x 1953 um above
``u_soft1``, where its read registers stand (horizontal), and the pins along
``u_state0``'s upper edge (vertical). Twenty of the gcells are at macro
edges with no capacity, where a pin is reached. The map is
doc/images/run10_grt_b.png (scripts/congestion_map.py, red horizontal, blue
vertical).

.. image:: ../doc/images/run10_grt_b.png

4 Attempts at global route
==========================

4.1 No buffers below drive 4 (rejected)
---------------------------------------

Cause 3.2 suggested that the strings come from the lowest-drive buffer. With
``buf_1``, ``clkbuf_1``, ``buf_2`` and ``clkbuf_2`` added to the cells that
repair may not use, outline A was placed again (``make grt-a``, 4 threads,
in a build folder of its own). The placement got worse at every step, and
its own removal of buffer runs had far more to do:

.. list-table:: Placement of outline A, slow corner, placement estimates
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - run 10
     - no buffers below drive 4
   * - WNS after global placement (ns)
     - -6.500
     - -11.105
   * - WNS after the second repair (ns)
     - -0.002
     - -9.469
   * - buffer runs on failing paths
     - 0 runs
     - 159 runs, 4,363 buffers
   * - WNS after the runs were removed (ns)
     - -0.002
     - -0.445
   * - cells (taps left out)
     - 92,912
     - 92,003

The strings are therefore not a matter of the buffer's size, and the change
was taken out before the clock tree was built; the stage was stopped there.

4.2 Clock branches balanced again on routed wires (kept)
--------------------------------------------------------

flow/branches.tcl measures each register branch (``*_regs``) and each clock
gate's branch at the slow corner against the clock's mean at the first
round, and puts a delay cell at the root of each branch that is early by
more than 0.15 ns (0.25 ns for a gate's branch), or takes back a delay cell
that an earlier balance put at a late branch. flow/grt.tcl now runs it after
the first global route, with a full route after each round, and then the
port-register step (flow/eco_clock.tcl) on the routed wires. Both outlines
were taken from run 10's clock-tree databases through the new stage (4
threads each, in a build folder of their own). Two faults stopped the first
attempts and are fixed: the delay of a removed cell came from an OpenSTA
command that OpenROAD does not have (a table of the cells' slow-corner
delays now), and the port-register step created its late buffers under the
names the clock-tree stage had used, so ``dbInst_create`` returned nothing
(names are now chosen free).

On outline A, ten delay cells were placed in two rounds: nine at the
subtractor's slot gates (0.44 ns early) and one at ``clk_regs`` (0.41 ns
early). On outline B no branch lay outside its window (the three register
branches within 0.08 ns of the mean), so only the port-register step acted
there (7 early groups, 24 late registers moved).

.. list-table:: Global route with the branches balanced again (slow corner)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - step
     - A, run 10
     - A, balanced
     - B, run 10
     - B, balanced
   * - first route, setup / hold WNS (ns)
     - -1.572 / -0.466
     - -1.307 / +0.046
     - -2.202 / -0.116
     - -2.014 / -0.142
   * - after repair, setup / hold WNS (ns)
     - -0.199 / +0.181
     - -0.478 / -0.136
     - -2.670 / -0.003
     - -1.630 / +0.099
   * - after antenna repair, setup WNS (ns)
     - -0.373
     - -0.667
     - -0.788
     - -1.576
   * - overflow after repair (tracks)
     - 0
     - 0
     - 78
     - 84

The balance removed the hold miss of the first route on outline A and the
fast-corner hold misses after repair on outline B. Outline A's hold after
repair is still -0.136 ns (u_regs.cfg_pd_gain[6] to the Kalman filter's
context entries): those entries' gates arrive 0.2 to 0.4 ns after the mean,
and a late gate's branch has no cell to give back. Setup after antenna
repair is worse on both outlines. The worst path is in each case a string
of section 3.2 (outline A: u_subtractor.fb_rd_hist_reg to
u_frame_banks.u_ref0.read1_pending_reg, -0.667 ns against -0.373 ns), whose
capture branch moved. Run 10's outline A figures come from the stage that
ran its repair twice (section 1). The step stays in the flow for the hold
and port-register misses; the strings of section 3.2 are the setup cause to
remove next.

5 Detailed route and sign-off
=============================

Detailed routing of both outlines (flow/drt.tcl, 7 threads each) ended at 0
violations. Outline B took 1 h 41 min with its antenna rounds (76 diodes),
outline A 2 h 21 min (186 diodes). Outline B ended with 0 antenna
violations in the flow's own check; outline A's last check
(drt_antennas_3.rpt) still named one net, ``_002799_``, which the loop
left without a word (this record first said 0 on both; corrected in
runs/closure_run11.rst, section 3.1). Fill, final databases and GDS followed, without the
post-route repair stage (``ECO ?= 0``).

The make target's own sign-off step ran each level after the other and
without ``--record``. It was stopped as it started, and both levels were
judged side by side with ``signoff run signoff/NAME.toml --record``
(outline B with ``-j 5``, started when its GDS was written, 54 min; outline
A with ``-j 7``, 52 min). The Makefile now does the same. The verdicts, with
their failing items, are in runs/excerpts_run10.rst (scripts/excerpts.py),
and runs/signoff.csv holds the figures of both runs.

.. list-table:: Sign-off of run 10
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - outline A (``pcc``)
     - outline B (``pcc_narrow``)
   * - verdict
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF FAIL, 25 passed
   * - setup, ss (ns)
     - -0.875 (6 endpoints)
     - -0.603 (23 endpoints)
   * - hold, ss / tt / ff (ns)
     - -0.015 / -0.023 / -0.007
     - -0.046 / -0.071 / -0.067
   * - slew over 0.5 ns, ss / tt / ff (pins)
     - 1,689 / 116 / 26 (worst 4.481 ns)
     - 1,921 / 133 / 38 (worst 3.744 ns)
   * - capacitance over the limit, ss (pins)
     - 0
     - 2 (worst 338.6 fF, limit 209.7 fF)
   * - port-register skew of clk, ss (ns)
     - 0.930 (99 of 179 over 0.5)
     - 0.571 (60 of 179 over 0.5)
   * - clock slew, tt (ps)
     - 316.3 on 9 pins
     - 248.1 on 10 pins
   * - antenna
     - 1 net (ratio 580.76 against 400)
     - pass
   * - DRC, kit deck (236 KLayout rules)
     - 0 markers
     - 0 markers
   * - gatesim, synthesized and final netlists
     - every item passes
     - every item passes
   * - static IR drop, each rail
     - 0.068% (1.22 mV)
     - 0.068% (1.22 mV)
   * - power at the workload (tt)
     - 162.3 mW
     - 162.4 mW

``drc`` and ``gatesim`` failed only on their pending rows, under which
nothing failed any more; those rows are removed. Against runs 7 and 8, the
npc.2 markers are gone with ``and2_0``, ``backpressure`` passes on both
final netlists, outline B's setup went from -2.883 to -0.603 ns and its
slew misses at ss from 4,358 to 1,921 pins; outline A's setup went from
-0.509 to -0.875 ns (another path, section 3.2).

The own checks ran on the final netlists and databases of run 10 by their
commands in the Makefile (``make own-checks`` would have rebuilt the flow
from the changed stage scripts): scan shift through all 8 chains of each
outline (7 x 1,490 + 55), the X check (0 control outputs unknown in or after
reset), the pin comparison (154 pins in each, 104 south, 20 west, 2 north,
28 east) and the floorplan check of each outline. The floorplan check first
failed on both outlines with registers "clocked from ''": its clock trace
did not pass the clock tree's delay cells (``clkdlybuf4s``), which run 9
added. The trace now passes them, and both outlines pass.

The hand-off views were written from run 10's final databases with ``make
views check-views VIEW_SRC=...`` (3 threads), and the read-back check
passed on both outlines (runs/views.rst, section 8). The clock report of
each outline and corner (scripts/clock_report.tcl with sign-off's SPEF) is
in doc/integration.rst, section 4.1.

6 What was not run
==================

- The post-route repair stage (flow/eco.tcl) was not run on run 10.
- The commits after ``7f33caa`` (global-route balance, Makefile) were run
  through global route only.
- The density rules of the kit's deck were not checked (signoff notes it).
- ``signoff run --release`` was not run: nothing is signed off.

4.3 Clock-tree stage on the same balance
----------------------------------------

flow/cts.tcl had its own copy of the branch balance. It now calls
flow/branches.tcl for the register branches only (gate window 0), against
the clock's mean at the first round. Against that fixed mean, a 0.35 ns
delay cell at a branch 0.17 ns early overshot to 0.20 ns late, was taken
out and put back in the next rounds, so a cell is now added or removed only
where that brings the branch nearer the mean. The clock-tree stage of both
outlines was run again from run 10's placements (``make cts-a cts-b``, 7
threads each, in a build folder of its own):

.. list-table:: Clock-tree stage after repair (slow corner, placement estimates)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - A, run 10
     - A, now
     - B, run 10
     - B, now
   * - setup WNS (ns)
     - -0.128
     - +0.005
     - -0.012
     - -0.012
   * - hold WNS, slow (ns)
     - +0.146
     - +0.131
     - +0.223
     - +0.223
   * - ``clk_regs`` from the mean after balancing (ns)
     - +0.119
     - -0.062
     - -0.006
     - +0.095

Outline A's ``subtractor_clk_regs`` (0.167 ns early) now keeps no delay
cell, since one would leave it 0.18 ns late.

Both outlines were then taken through global route with the current
scripts (``make grt-a grt-b``, 7 threads each, same build folder):

.. list-table:: Global route with the current clock-tree and global-route stages (slow corner)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - step
     - A, run 10
     - A, now
     - B, run 10
     - B, now
   * - first route, setup / hold WNS (ns)
     - -1.572 / -0.466
     - -1.408 / -0.446
     - -2.202 / -0.116
     - -2.202 / -0.116
   * - branches balanced on routed wires, setup / hold WNS (ns)
     - --
     - -1.283 / +0.063
     - --
     - -2.014 / -0.142
   * - after repair, setup / hold WNS (ns)
     - -0.199 / +0.181
     - -0.279 / +0.032
     - -2.670 / -0.003
     - -1.630 / +0.099
   * - after antenna repair, setup / hold WNS (ns)
     - -0.373 / +0.157
     - -0.372 / +0.019
     - -0.788 / -0.002
     - not reached when this record was written
   * - overflow after repair (tracks)
     - 0
     - 0
     - 78
     - 84

Outline A now ends global route with setup as in run 10 and hold met at
the slow corner; neither outline meets the rule for detailed routing, and
the strings of section 3.2 and outline B's overflow are the next causes.
