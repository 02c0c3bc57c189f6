.. ---------------------------------------------------------------------------
.. signoff_pass.rst : whole sign-off of outline B, post-route repair stage,
..                    detailed route of outline A
.. ---------------------------------------------------------------------------

=====================================================================
Run 7: whole sign-off of outline B, post-route repair, outline A route
=====================================================================

1 What was run
==============

All of this run uses the frozen RTL of commit ``28526ab`` and the databases
of run 6 (runs/full_pass.rst) up to global route; nothing before detailed
routing was run again.

- Outline A: ``make THREADS=8 route-a`` on the global-route database of run
  6, with flow/drt.tcl unchanged.
- Outline B: the kit's DRC deck on run 6's GDS (``signoff run
  signoff/pcc_narrow.toml --only drc``), then fill, GDS and the whole
  ``signoff run signoff/pcc_narrow.toml --record -j 6`` on its routed
  database of run 6, and the own checks on that final netlist.
- The new post-route repair stage (flow/eco.tcl, ``make eco-b THREADS=4``)
  on outline B's routed database, three times (section 5).
- CI: ``bash .ci/run`` on a clean clone of commit ``aae9027`` with an empty
  HOME and ``THREADS=4``.

2 DRC of outline B
==================

The kit's KLayout deck (sky130A_mr.drc) ran 66 minutes on run 6's GDS and
found three npc.2 markers (minimum spacing of nitride poly cut, 0.27 um)::

    FAIL  drc          3 of 4 items passed, 3987 s
            fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1001.96, 678.40) in pcc_top, (499.64, 953.60) in pcc_top, (850.62, 665.20) in pcc_top

Each marker is at the left edge of an ``and2_0`` cell. Its left neighbour is
an ``o21ai_1`` at the first two and a ``decap_12`` filler at the third.
Both cells are legal alone; their npc shapes come within 0.27 um of each
other only when they abut. flow/npc_pairs.py reads the kit's cell layouts,
abuts every pair of cells with npc near the facing edges in both row
orientations, and writes the pairs whose merged npc breaks the spacing: 36
pairs (18 per orientation), all with ``and2_0`` or ``conb_1`` on the right.
The three marked pairs are on that list.

Fixes:

- flow/finish.tcl no longer uses ``decap_12`` as a filler (it is the only
  filler on the list). The whole run of section 3 shows the third marker
  gone.
- The post-route repair stage finds abutted listed pairs and gives the right
  cell a site of padding before legalizing. On outline B's routed database
  it found the 2 remaining pairs (``placement pass 0: 2 abutted pairs break
  npc.2``), which is the check seen to fail on a bad input, and 0 after
  legalization. Since that stage has not yet routed a repaired database
  (section 5), the final layout still holds both pairs.

3 Outline B: whole sign-off
===========================

The routed database of run 6 was filled again (without ``decap_12``), the
GDS streamed, and the sign-off command run in full. The verdict, as the
command printed it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 89 s
    PASS  frozen       2 of 2 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  crossings    6 of 6 items passed, 378 s
    PASS  antenna      1 of 1 items passed, 458 s
    PASS  placement    4 of 4 items passed, 634 s
    PASS  grid         7 of 7 items passed, 721 s
    PASS  bench        16 of 16 items passed, 803 s
    PASS  parasitics   3 of 3 items passed, 908 s
    OPEN  electrical   9 of 19 items passed, 913 s
    OPEN  slack        35 of 42 items passed, 921 s
    PASS  corners      12 of 12 items passed, 946 s
    PASS  coverage     3 of 3 items passed, 960 s
    PASS  power        4 of 4 items passed, 1031 s
    PASS  rtl          6 of 6 items passed, 1049 s
    PASS  constrained  19 of 19 items passed, 1148 s
    OPEN  clocks       12 of 16 items passed, 1148 s
    PASS  exceptions   3 of 3 items passed, 1148 s
    PASS  sdc          23 of 23 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1182 s
    OPEN  gatesim      22 of 24 items passed, 1277 s
    PASS  routing      5 of 5 items passed, 1397 s
    PASS  macros       11 of 11 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 1951 s
    PASS  lvs          11 of 11 items passed, 2364 s
    FAIL  drc          3 of 4 items passed, 4462 s
            fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1001.96, 678.40) in pcc_top, (499.64, 953.60) in pcc_top
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_sample_cycles=8 bench_backpressure_cycles=8.631 synth_cells=83120 die_area_um2=7.0052e+06 core_area_um2=6.8877e+06 cell_area_um2=8.9487e+05 wire_length_um=4.2506e+06 power_mw=161.27 period_ns=12.5 setup_slack_ns=-2.8825 hold_slack_ns=-0.077701 timed_endpoints=45323 exceptions=24 excepted_endpoints=548 max_delays_ns=12.5
    SIGNOFF FAIL pcc_narrow (not signed off): 25 passed; failed: drc; open: gatesim, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

The DRC row was added to signoff/pending after this run, so a rerun on the
same layout reads ``OPEN`` for it. The figures of the open checks are those
of run 6 (runs/full_pass.rst, section 9), since the routed database is the
same: setup -2.883 ns at ss on ``u_smoother.reading_reg`` to ``u_state1``
``addr1[6]``, hold -0.078 ns (ss) and -0.044 ns (ff) on the step-size
registers, 4,358 pins over 0.5 ns of slew at ss (worst 1.269 ns, driven by
``_087873_/Y``), SRAM ``dout`` pins up to 32.32 fF, port registers up to
1.076 ns from their mean clock arrival, 192.9 ps of clock slew on 2 pins at
tt, and ``backpressure`` from seed 2. runs/signoff.csv holds the figures
that ``--record`` wrote.

Own checks on this final netlist (the netlist is the same as run 6's; only
fill changed), each run by hand in this order:

- scan shift (scripts/scan_shift.py): ``scan shift passed: 8 of 8 chains
  return the pattern at their length``, 3 minutes 23 seconds
- X check (scripts/xcheck.py): ``X check passed: 0 control outputs unknown
  in or after reset``
- floorplan check (``make check-final-b``): ``floorplan check passed``,
  48.00%, 10,485 registers all on chains

4 Port registers of clk
=======================

A script read the clock latency of every register of outline B's routed
database at ss with the kit's maximum extraction (the same mean that the
constraints use) and marked the registers on port paths, found through
combinational cells from each port. Of 173 such registers, 78 lie more than
0.5 ns from the mean of 7.126 ns: 71 between 0.57 and 1.08 ns early, and 3
between 0.50 and 0.88 ns late. The registers of clk as a whole fall in two
groups: about 1,050 ungated registers 0.75 to 1.25 ns before the mean, and
about 9,300 behind clock gates near it. The port registers are mostly in the
first group, which the tree builder did not balance against the gated
branches. The three late ones sit behind buffers that electrical repair put
on their leaf wires (``wire10980``, a ``buf_6`` 213 um from its leaf
buffer).

The post-route repair stage puts a clock delay cell (``clkdlybuf4s25_2`` or
``clkdlybuf4s50_2``, by how early they are) in front of the early port
registers of each leaf net, 34 cells for 71 registers, and moves each late
one up its leaf wire to the first net whose latency is near the mean. Its
effect has not been measured, since the stage has not completed (section 5).

5 Post-route repair stage
=========================

flow/eco.tcl reads the routed database, extracts it with the kit's OpenRCX
rules (maximum for the slow corner, minimum for the fast one), makes the
clock changes of section 4, runs ``repair_design``, ``repair_timing
-setup`` and ``repair_timing -hold -hold_margin 0.05``, legalizes the new
and changed cells with the others locked and the npc.2 pairs of section 2
pulled apart, and routes again only the nets whose cells, pins or wires
changed, followed by antenna rounds. On outline B:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - figure
   * - extracted, before repair (slow / fast)
     - setup -2.883 / +3.998 ns, hold -0.078 / -0.044 ns; 4,358 pins over
       their slew limit, 6 over capacitance
   * - port registers moved
     - 34 delay cells for 71 early registers, 5 late registers moved
   * - repair_design
     - 3,508 slew and 11 capacitance violations found; 3,036 cells
       resized, 439 buffers
   * - repair_timing -setup (the resizer's own estimate)
     - -3.959 to -3.854 ns on ``u_state1`` ``addr1[6]``, 143 cells resized
   * - repair_timing -hold
     - 181 endpoints, worst -0.276 ns (``u_sequencer.sb_start_reg/SCD``,
       after the port delay cells); 300 hold buffers
   * - nets to route again
     - 11,938: 3,933 cells added, resized or moved, 1,516 nets with changed
       pins, 773 without wires, 1,802 with wires the router cannot read
   * - incremental global route
     - 35 minutes on one thread; finished with congestion (GRT-0115)

The stage has not yet produced a routed database:

1. The first run stopped in legalization (DPL-0033, padding check) on two
   tie cells that antenna diodes had been placed beside after the last
   legalization. Tie cells are no longer locked.
2. The second run stopped in detailed routing with DRT-1010 ("Unsupported
   non-orthogonal wire") on nets that the repair had not touched. No such
   segment was in the database: a scan of every wire found 0 diagonal
   segments before global routing, and an experiment that moved one cell
   through the same incremental global route found none after it. All five
   nets examined had a wire extension point (POINT_EXT); the router's reader
   turns a turn onto such a point into a diagonal. 1,802 of 97,864 routed
   nets of outline B have one. The stage now routes those nets again.
3. The third run passed that point (0 DRT-1010), but its first detailed
   route iteration reported 155,919 violations at 30% (a full route of
   outline A reported 10,637 at the same point). It was stopped after 13
   minutes, since it was not converging, and the cause is not known.

An experiment then separated the router from the repair: outline B's routed
database read again, with only the 1,802 nets that carry a wire extension
point stripped and no repair, gave 2,945 violations after detailed-route
iteration 0 and 180, 96 and 18 after iterations 1 to 3 (about 15 minutes at
6 threads, no DRT-1010). Routing a re-read database therefore works; the
violations of run 3 come from the repair's own changes (3,036 resized and
773 added cells legalized among locked neighbours whose wires stay, and a
global route that finished with congestion). Limiting the repair to sizing
within footprints and to buffers in free sites, or destroying every wire and
routing from the new guides, are the next candidates; neither has been run.

The stage's detailed route and antenna rounds repeat those of
flow/drt.tcl; sharing one procedure would change flow/drt.tcl and route both
outlines again, so it waits for the next change of that stage.

The stage is therefore left out of the flow by default (``ECO=0`` in the
Makefile fills the routed database as it is), and the finals of this run
do not go through it.

6 Outline A: detailed route
===========================

The main detailed route reached 0 violations in the iteration numbered 43,
after about 212 minutes of iterations at 8 threads, besides about 10 minutes
of pin access (50,640 violations after iteration 0, 86 after iteration 15,
4 after iteration 27). A single violation persisted from iteration 28 to 42,
and only the stubborn-tiles iterations (28, 32, 35, 39 and 43, of 6 to 35
minutes each) worked on it; the others took seconds. Wire length
4,563,807 um (met1 1,521,892, met2 1,321,290, met3 1,325,929, met4
394,694), 732,369 vias. The antenna check then found 176 nets (206 pins)
over the rule, and the first antenna round inserted 366 diodes and 3
jumpers, after which detailed routing started again (9,713 violations after
its iteration 0, 2,203 after iteration 1, 1,855 after iteration 2, 0 after
iteration 19, about 80 minutes). The second antenna check found 7 nets (13
pins); 16 diodes, then 0 violations after iteration 5 of the next route, and
the third check found 0 antenna violations. The whole of flow/drt.tcl took
about 5 hours 20 minutes at 8 threads.

Fill, final database and GDS (``make gds-a``, ECO=0) followed. Own checks
on that final netlist, run by hand:

- scan shift: ``scan shift passed: 8 of 8 chains return the pattern at their
  length``
- X check: ``X check passed: 0 control outputs unknown in or after reset``
- floorplan check (``make check-final-a``): ``floorplan check passed``,
  44.00%, 10,485 registers all on chains
- pin comparison of the two final databases (``make check-pins``): ``pin
  comparison passed``, 154 pins in each, 104 south, 20 west, 2 north, 28
  east. On the final databases the script first failed on the supply pins
  ``vccd1`` and ``vssd1``, which are the power grid's met5 straps inside
  the die and not boundary pins; it now names them and leaves them out of
  the comparison.

A partial sign-off of outline A followed (``signoff run signoff/pcc.toml
--only slack,clocks,electrical,antenna,placement,routing,grid,ir,power -j
8``, its own --out); it is no sign-off, and drc, lvs, gatesim and the
function checks were left out. As the command printed it::

    PASS  grid         7 of 7 items passed, 169 s
    PASS  placement    4 of 4 items passed, 224 s
    PASS  antenna      1 of 1 items passed, 426 s
    PASS  power        4 of 4 items passed, 551 s
    FAIL  electrical   7 of 19 items passed, 603 s
            fail slew/func/ss_100C_1v60: 5409 pins over; worst _095157_/A 4.756 ns (at most 0.5), _095062_/A 4.756 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 10 pins over; worst _115660_/Y 473.8 fF (at most 209.7), _133837_/Y 448.1 fF (at most 360.7)
            fail slew/func/tt_025C_1v80: 351 pins over; worst _095157_/A 3.327 ns (at most 0.5), _095062_/A 3.327 ns (at most 0.5)
            fail slew/func/ff_n40C_1v95: 181 pins over; worst gain2275/A 2.353 ns (at most 0.5), gain2272/A 2.352 ns (at most 0.5)
    FAIL  slack        39 of 42 items passed, 604 s
            fail setup/func/ss_100C_1v60: -0.50945 ns (at least 0), u_forward.u_kalman.u_m1.p[29]_reg/Q to u_forward.u_kalman.st_wdata[7]_reg/D; 46 of 21484 endpoints miss, by 9.874 ns in all
            fail hold/func/ff_n40C_1v95: -0.014027 ns (at least 0), soft_data[13] to u_sequencer.soft_word[13]_reg/D; 16 of 21475 endpoints miss, by 0.1246 ns in all
    PASS  ir           2 of 2 items passed, 740 s
    FAIL  clocks       12 of 16 items passed, 838 s
            fail port_skew/func/ss_100C_1v60/clk: 1.0927 ns (at most 0.5), u_sequencer.wr_addr[3]_reg/CLK at 6.582, mean 7.674; 131 of 179 port registers over
            fail slew/func/tt_025C_1v80: 153.48 ps (at most 150), u_sequencer.sm_running_reg/CLK; 4 of 10485 pins over
            fail port_skew/func/tt_025C_1v80/clk: 0.54216 ns (at most 0.5), u_sequencer.wr_addr[3]_reg/CLK at 3.718, mean 4.26; 24 of 179 port registers over
    PASS  routing      5 of 5 items passed, 1004 s
    SIGNOFF FAIL pcc (not signed off): 6 passed; failed: slack, clocks, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The shift mode gave the same electrical and hold lines. Setup at the slow corner,
-0.509 ns, is close to the -0.488 ns of global route; the slews of up to
4.8 ns at ss are new since global route (1 slew miss there) and have not
been traced; the antenna diodes of the three rounds are one candidate.

7 Continuous integration
========================

``bash .ci/run`` on a clean clone of commit ``aae9027`` with an empty HOME
and ``THREADS=4``: 4 passed, 0 failed (sign-off function 383 s, flow to
global placement 695 s, early sign-off 265 s and 69 s). The later commits
change the Makefile's default for the repair stage, flow/eco.tcl, records
and documents; CI runs neither the repair stage nor the stages after global
placement.

8 Not run
=========

- Outline A: the whole ``signoff run signoff/pcc.toml`` has not run (its
  DRC alone takes about an hour); section 6 gives a partial run.
- ``make signoff`` has not been run end to end.
- The post-route repair stage has not routed a repaired database, so its
  effect on slack, slew, port skew and clock slew is not measured.
- The kit's density rules were not checked (``decks.density`` is not set).
