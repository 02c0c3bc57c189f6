.. ---------------------------------------------------------------------------
.. signoff_a.rst : whole sign-off of outline A, post-route repair
.. ---------------------------------------------------------------------------

==================================================
Run 8: whole sign-off of outline A, post-route repair
==================================================

1 What was run
==============

This run uses the frozen RTL of commit ``28526ab`` and the routed databases
of run 7 (runs/signoff_pass.rst). Nothing before detailed routing was run
again.

- Outline A: ``signoff run signoff/pcc.toml --record -j 8`` on the final
  database and GDS of run 7, 4,247 s.
- The post-route repair stage (flow/eco.tcl, ``make ECO=1 THREADS=6 eco-b``
  and ``eco-a``) with the changes of section 3, on the routed databases of
  run 7.

2 Outline A: whole sign-off
===========================

The verdict, as the command printed it (its notes left out)::

    signoff 1.6d: pcc (block, sky130hd); logs in /var/cache/pcc-build/signoff/pcc
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  bench        16 of 16 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 448 s
    PASS  antenna      1 of 1 items passed, 475 s
    PASS  grid         7 of 7 items passed, 725 s
    FAIL  gatesim      22 of 24 items passed, 726 s
            fail synth/test=backpressure: fails from seed2: BENCH FAIL 1 errors, after: case nominal: 25 blocks, 6400 soft symbols, 49 expected bursts; see /var/cache/pcc-build/signoff/pcc/gatesim/synth/run.test=backpressure.seed2.log
            fail final/test=backpressure: fails from seed2: BENCH FAIL 1 errors, after: case nominal: 25 blocks, 6400 soft symbols, 49 expected bursts; see /var/cache/pcc-build/signoff/pcc/gatesim/final/run.test=backpressure.seed2.log
    PASS  macros       11 of 11 items passed, 783 s
    PASS  crossings    6 of 6 items passed, 787 s
    PASS  parasitics   3 of 3 items passed, 965 s
    FAIL  electrical   7 of 19 items passed, 971 s
            fail slew/func/ss_100C_1v60: 5409 pins over; worst _095157_/A 4.756 ns (at most 0.5), _095062_/A 4.756 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 10 pins over; worst _115660_/Y 473.8 fF (at most 209.7), _133837_/Y 448.1 fF (at most 360.7)
            fail slew/func/tt_025C_1v80: 351 pins over; worst _095157_/A 3.327 ns (at most 0.5), _095062_/A 3.327 ns (at most 0.5)
            fail capacitance/func/tt_025C_1v80: 5 pins over; worst _115660_/Y 448.7 fF (at most 331.4), u_state0.u_macro/dout1[31] 30.76 fF (at most 27.56)
            fail slew/func/ff_n40C_1v95: 181 pins over; worst gain2275/A 2.353 ns (at most 0.5), gain2272/A 2.352 ns (at most 0.5)
            fail capacitance/func/ff_n40C_1v95: 1 pins over; worst u_state0.u_macro/dout1[31] 27.9 fF (at most 27.56)
            fail slew/shift/ss_100C_1v60: 5409 pins over; worst _095157_/A 4.756 ns (at most 0.5), _095062_/A 4.756 ns (at most 0.5)
            fail capacitance/shift/ss_100C_1v60: 10 pins over; worst _115660_/Y 473.8 fF (at most 209.7), _133837_/Y 448.1 fF (at most 360.7)
            fail slew/shift/tt_025C_1v80: 351 pins over; worst _095157_/A 3.327 ns (at most 0.5), _095062_/A 3.327 ns (at most 0.5)
            fail capacitance/shift/tt_025C_1v80: 5 pins over; worst _115660_/Y 448.7 fF (at most 331.4), u_state0.u_macro/dout1[31] 30.76 fF (at most 27.56)
            fail slew/shift/ff_n40C_1v95: 181 pins over; worst gain2275/A 2.353 ns (at most 0.5), gain2272/A 2.352 ns (at most 0.5)
            fail capacitance/shift/ff_n40C_1v95: 1 pins over; worst u_state0.u_macro/dout1[31] 27.9 fF (at most 27.56)
    FAIL  slack        39 of 42 items passed, 982 s
            fail setup/func/ss_100C_1v60: -0.50945 ns (at least 0), u_forward.u_kalman.u_m1.p[29]_reg/Q to u_forward.u_kalman.st_wdata[7]_reg/D; 46 of 21484 endpoints miss, by 9.874 ns in all
            fail hold/func/ff_n40C_1v95: -0.014027 ns (at least 0), soft_data[13] to u_sequencer.soft_word[13]_reg/D; 16 of 21475 endpoints miss, by 0.1246 ns in all
            fail hold/shift/ff_n40C_1v95: -0.014027 ns (at least 0), soft_data[13] to u_sequencer.soft_word[13]_reg/D; 16 of 21475 endpoints miss, by 0.1246 ns in all
    PASS  power        4 of 4 items passed, 1005 s
    PASS  corners      12 of 12 items passed, 1096 s
    PASS  placement    4 of 4 items passed, 1171 s
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  constrained  19 of 19 items passed, 1237 s
    FAIL  clocks       12 of 16 items passed, 1237 s
            fail port_skew/func/ss_100C_1v60/clk: 1.0927 ns (at most 0.5), u_sequencer.wr_addr[3]_reg/CLK at 6.582, mean 7.674; 131 of 179 port registers over
            fail slew/func/tt_025C_1v80: 153.48 ps (at most 150), u_sequencer.sm_running_reg/CLK; 4 of 10485 pins over
            fail port_skew/func/tt_025C_1v80/clk: 0.54216 ns (at most 0.5), u_sequencer.wr_addr[3]_reg/CLK at 3.718, mean 4.26; 24 of 179 port registers over
            fail slew/shift/tt_025C_1v80: 153.48 ps (at most 150), u_sequencer.sm_running_reg/CLK; 4 of 10485 pins over
    PASS  sdc          23 of 23 items passed, 1238 s
    PASS  exceptions   3 of 3 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1240 s
    PASS  rtl          6 of 6 items passed, 1252 s
    PASS  routing      5 of 5 items passed, 1480 s
    PASS  lvs          11 of 11 items passed, 2208 s
    FAIL  drc          3 of 4 items passed, 4247 s
            fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1894.82, 975.36) in pcc_top, (2404.96, 703.25) in pcc_top, (2601.84, 1342.19) in pcc_top
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_sample_cycles=8 bench_backpressure_cycles=8.631 synth_cells=83120 die_area_um2=7.6377e+06 core_area_um2=7.514e+06 cell_area_um2=9.0149e+05 wire_length_um=4.5554e+06 power_mw=162.3 period_ns=12.5 setup_slack_ns=-0.50945 hold_slack_ns=-0.014027 timed_endpoints=45328 exceptions=24 excepted_endpoints=558 max_delays_ns=12.5
    SIGNOFF FAIL pcc (not signed off): 24 passed; failed: gatesim, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Of the five failing checks, slack, clocks and electrical fail on the figures
of the partial run of run 7 (runs/signoff_pass.rst, section 6). gatesim fails
on ``backpressure`` from seed 2 as on outline B. The DRC deck marks npc.2 at
three places, and each is an ``and2_0`` abutting a cell on its left that
flow/npc_pairs.py lists (``o21ai_1``, ``clkbuf_1``, and ``buf_1`` in a
flipped row), read from the final database by instance bounding box:

.. list-table:: npc.2 markers of outline A
   :header-rows: 1

   * - marker (um)
     - left cell
     - right cell
   * - (1894.82, 975.36)
     - ``_126595_`` o21ai_1
     - ``_126581_`` and2_0
   * - (2404.96, 703.25)
     - ``wire3621`` clkbuf_1
     - ``_118465_`` and2_0
   * - (2601.84, 1342.19)
     - ``_106529_`` buf_1 (MX)
     - ``_134712_`` and2_0 (MX)

Every failing check has a row in signoff/pending (``pcc:*``) with these
figures; the row for the missing whole run was removed. runs/signoff.csv
holds the figures that ``--record`` wrote.

The worst slew, 4.756 ns at ``_095157_/A``, is on ``net9217``: a
``buf_16`` (``load_slew9217``, at 1621, 1112 um) drives five buffers about
510 um to its north, and the extracted net holds 796 fF and 7.3 kOhm, which
is several times the wire of a direct route. The net runs from below the
frame banks' lower row into the read channel between the rows.

3 Post-route repair stage
=========================

Three causes kept the stage of run 7 (runs/signoff_pass.rst, section 5) from
routing a repaired database, or from repairing what sign-off reads. Each was
found on outline B and fixed in flow/eco.tcl, flow/eco_clock.tcl and the new
flow/extract.tcl.

Extraction inside the repair session. The first detailed-route iteration of
run 7's third attempt reported 155,919 violations at 30%; run again from the
saved pre-route database with one iteration (``detailed_route
-droute_end_iter 1``), it ended at 617,114, of which the first 10,000 shorts
in the report were 7,482 between two nets that the repair had not touched
(their wires are the routed ones of run 7, which were clean). Extraction
reorders the wire of every net in the database (``net2555``: 51 wire
operations before ``extract_parasitics``, 21 after, with the same segments).
How the detailed router then reads the reordered wires was not traced. The
routed
database of run 7, re-read without extraction and with 1,802 nets stripped,
had routed to 18 violations in 4 iterations. flow/extract.tcl now writes the
two SPEF files in a session of its own, which never writes the database,
and the repair stage reads them. With that change alone the first iteration
on outline B ended at 39,749 violations (a full route of outline B ended its
first iteration at 47,637), and the iterations after it converged.

Buffer runs. Outline B's 28 failing endpoints at the slow corner are the
state banks' read-address bits, each through a run of about 50 buffers some
15 um apart (``wire3372`` to ``wire3420`` for ``addr1[6]``, 200 ps each).
The placement-stage repair put repeaters over ``u_state1``, and legalization
packed them into the read channel below it. The stage now walks the data part
of every failing path and removes each run of three or more buffers before
the incremental global route starts (removed under it, ``remove_buffers``
stopped with GRT-0703). Each merged net is then made again as a new net, so
that the incremental router routes it (a net whose pins changed before the
start kept its old guides), and it is buffered again on placement estimates.

.. list-table:: Buffer runs removed
   :header-rows: 1

   * - outline
     - failing endpoints
     - runs
     - buffers removed
     - slow setup WNS before / after (ns)
   * - B
     - 28
     - 43
     - 1,105
     - -2.883 / -0.050
   * - A
     - 46
     - 39
     - 418
     - -0.509 / -0.497

The figures after removal are on extracted wires for the untouched nets and
placement estimates for the rebuffered ones, before the rest of the repair.

Port budgets. The SDC's port budgets count from the register nearest the
mean clock arrival, which ``at_mean_arrival`` chooses as the SDC is read. The
stage read the SDC before the parasitics, and its fast-corner hold on
outline A's soft-symbol inputs read +0.015 ns where sign-off reads -0.014 ns.
Read after the SPEF, it reads -0.003 ns, and hold repair works to 0.05 ns
above that.

Two smaller changes: each delay cell for early port registers drives at most
three registers (a ``clkdlybuf4s50_2`` reaches the 150 ps clock slew limit at
tt with about 25 fF on its output), and repair does not choose ``and2_0``.

.. list-table:: Detailed route of the repaired databases (flow/eco.tcl, 6 threads)
   :header-rows: 1

   * - outline
     - cells changed
     - nets routed again
     - violations after iteration 0, 1, 2, 3
     - state when this record was written
   * - B
     - 3,743
     - 11,565
     - 39,749, 11,190, 9,841, 2,733
     - between 24 and 56 from about the 15th iteration; the main route
       ended with 37 shorts, all on three nets of hold buffers placed just
       below ``u_frame_banks.u_ref2`` and routed through the macro; the
       first antenna round (593 diodes) was running
   * - A
     - 3,999
     - 12,369
     - 59,311, 24,237, 21,247, 10,766
     - 6,110 after the 7th iteration, stopped to free the cores

Neither outline has a repaired database yet, so neither has a sign-off of
the repair, and the Makefile still leaves the stage out (``ECO ?= 0``). The
router's tail on outline B is the pattern of outline A's first route in run
7 (one violation held for 14 iterations). The 37 shorts sit where hold repair put
three buffers with their lower edges 4.5 to 12.6 um below the macro's halo, among cells
that the router could not pass; the next repair should keep new cells out of
that band or route those nets' neighbours again.

4 Flow changes for the next full run
====================================

The buffer runs come from the placement stage, so the remedy belongs there;
the port-register offsets come from the tree, and the slew misses from a
repair that ran on estimates below the extracted wires. These changes are
on the branch ``next`` (commit ``3a50852``) together with an RTL change for
the ``backpressure`` miss. They were run in a build folder of their own on
outline B through the clock tree, with global routing of both outlines
still running when this record was written, and not to detailed routing or
sign-off:

- RTL: P2(k) now waits until the last sample of P1(k) has been transferred
  at the ``canc_*`` port (rtl/pcc_sequencer.sv, ``p1_end_count``), and the
  interface specification, section 4, says so. RTL bench on that change:
  ``backpressure`` passes from seeds 1 to 20 (the frozen RTL fails from
  seeds 2, 4, 16 and 18), the nominal run's 50 pass starts are unchanged,
  and bench, coverage (99.41% of lines, 99.14% of branches) and mutants
  pass in ``signoff run --only bench,coverage,mutants``. Gate-level
  simulation has not run on it.
- Synthesis and repair do not use ``and2_0`` (34 of the kit's 36 npc.2
  pairs); the new netlist has 83,063 cells and no ``and2_0``.
- Placement: after the second repair, buffer runs on failing paths are
  removed and their nets buffered again (the same procedure as the repair
  stage, now in flow/common.tcl). Outline B: 805 buffers in 39 runs on 17
  failing endpoints, placed WNS -3.723 ns to +0.024 ns (TNS 0), 93,497
  cells. The placement's congestion estimate rose from 2 to 316 tracks of
  overflow, in 174 gcells south of ``u_soft0``, and the first global route
  overflows by 546 tracks in 423 gcells, almost all just below ``u_soft0``:
  the placement packed the soft-symbol write logic against the macro's
  write-port pins, where the placement of run 6 had it by the south pins.
  A soft blockage or a density limit under the soft banks' pin edge is the
  next change, to be judged at global route.
- Clock tree: the port-register step of the repair stage
  (flow/eco_clock.tcl) runs after the tree is built, before timing repair.
  Outline B after repair at the clock-tree stage: setup +0.040 ns, hold
  +0.149 ns (ss) and +0.029 ns (ff), on placement estimates.
- Global route: repair_design with 20% slew and capacitance margins, since
  the extracted wires of outline B read 5 to 13% above the global-route
  estimate on nets of 10 fF and more (median of 34,000 nets) and up to 27%
  at the 90th percentile.
