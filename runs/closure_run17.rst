============================================================================
Run 17: antenna ratios on the streamed layout, outline B
============================================================================

Run 17 lays out outline B (``pcc_narrow``) again from the RTL freeze
``d443fe2`` with one flow change (section 2), and measures the antenna
ratios of its streamed layout with a check of the project's own (section
3). Outline A was not laid out again; its layout and sign-off are run
16's (runs/closure_run16.rst), made with the cell LEF of the kit, so the
fault of section 1 is not measured there and may stand in it.

1 Cause
=======

Measured on a GDS of run 16's flow (commit ``4f5dad2``), eight nets of
outline B had a metal's side area over gate area above the technology
LEF's limit, up to 9455 against 3919 on met4, while the database's
antenna check (OpenROAD's ``check_antennas``, which the flow's repair and
sign-off's antenna check use) found none.

The kit's cell LEF gives the antenna diode's pin
(``sky130_fd_sc_hd__diode_2``, pin ``DIODE``) an ``ANTENNAGATEAREA`` of
0.4347 um2 besides its ``ANTENNADIFFAREA`` of 0.4347 um2. The database's
check adds the gate area of every pin that a conductor reaches, diodes
included, so each diode that the repair placed raised the conductor's
gate area as much as its diffusion. A conductor with 0.15 um2 of real gate
and ten diodes was judged on 4.5 um2 of gate: its ratio read 30 times too
low, and the repair stopped adding diodes once it read under the limit.
The diode's layout is diffusion with no poly. The limits quoted
above fit that reading: 3919, 4513 and 5938 are the table's limits for
3.3, 4.8 and 8.3 um2 of diffusion, as much as a driver and some 6, 10
and 18 diodes would give one conductor (inferred from the figures; run
16's databases were not kept, so the nets themselves were not read).

The inputs of the SRAMs, which the kit's LEF gives no antenna values, had
an ``ANTENNAGATEAREA`` of 0.06 um2 in the flow's run-time LEF copies since
run 10. Measured in the SRAMs' own layouts (``scripts/sram_pin_antenna.py`` on
both macros), each data, address, mask and select input reaches 0.6 um2
of gate inside the macro (0.222 um2 on the clocks), at most 114 um2 of
met3 and 97 um2 of met4 side area, and each read output 0.554 um2 of
diffusion and at most 106 um2 of met4 side area. The check of section 3
finds no conductor over its limit inside either SRAM's layout, on li1 to
met4. The copies' 0.06 um2 (and no
diffusion on the outputs) is therefore the stricter reading, and was
kept.

2 Flow change
=============

The Makefile writes a run-time copy of the cell LEF in which the diode's
pin has its diffusion and no gate area, and every stage reads it
(``flow/common.tcl``, commit ``eb092ec``). The rule fails when the copy's
diode keeps a gate area or loses its diffusion; it was seen to fail on a
cell LEF whose diode had no diffusion area. The repair commands are
unchanged: ``repair_antennas`` with jumpers and diodes after global route
(margin 30%), three rounds of diodes after each detailed route (margin
10%), then a ``buf_8`` in front of each gate pin still over.

3 Antenna check on the streamed layout
======================================

``scripts/gds_antenna.py`` (commit ``eb092ec``, names from the DEF since
``fb911cc``) reads a GDS, the kit's cell and SRAM layouts included, and,
for each of li1 and met1 to met5, joins the layers up to that one with
their contacts and vias, nothing above. On each conductor it takes the
gate area (poly over diffusion), the diffusion that it reaches (drains,
sources and diodes, so that a driver or a diode counts only from the
metal that joins it), and the layer's side area (perimeter of the merged
metal times the technology LEF's thickness), and compares the ratio with
the technology LEF's ``ANTENNADIFFSIDEAREARATIO`` table: 400 (li1: 75)
with no diffusion, 2600 + 400 d (li1: 75 + 450 d) for d um2 of
diffusion. Conductors over their limit are listed with the routed nets
whose wires they hold, and the script exits 1 when there is one.

``tests/antenna/run_cases.py`` draws six layouts on the kit's layers and
runs the check on each (``make check-antenna-cases``, also a step of
continuous integration): a 0.063 um2 gate under 100 um of met3 (ratio
2550.5 against 400, over), under 10 um (under), the 100 um wire with 1
um2 of diffusion joined by met1 (under 3000), a 150 um wire with it
(3822.9, over), and the 100 um wire with the diffusion joined only
through met4 (over at met3, under at met4). All six give the expected
verdict, and the reported ratios are within 0.3% of the hand figure.

The check runs in ``make own-checks`` on both outlines
(``check-antenna-a``, ``check-antenna-b``). On outline B's placed
database, streamed before routing, it found no conductor over on any
layer (about 30 s a layer, 2.8 GB).

4 Starts and stages
===================

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - time (2026-12-29)
     - commit
     - start
   * - 14:31
     - ``4f5dad2``
     - empty build folder; ``make THREADS=8 scan`` (synthesis and scan)
   * - 14:38
     - ``eb092ec`` (uncommitted then)
     - cell LEF copy; scan again, then ``make THREADS=12 cts-b`` and
       ``make THREADS=12 gds-b``, followed by ``signoff run
       signoff/pcc_narrow.toml --record -j 12``

5 Global and detailed route of outline B
========================================

Global route (``flow/grt.tcl``, ``logs/grt_b.log``): the figures before
the antenna repair are run 16's to the picosecond (setup -1.155 ns at the
slow corner after global route, -0.482 ns after repair; overflow 2 tracks
in 2 gcells). With the diode counted as diffusion only, the repair found
1,033 conductors over at its first iteration (margin 30%) and, in five
iterations, inserted 244 jumpers on 227 nets and 2,709 diodes; OpenROAD's
check then named 11 nets. Setup at the slow corner after the antenna
repair: -3.994 ns (TNS -15.027 ns; run 16: -7.846 ns).

Detailed route (``flow/drt.tcl``, 30 iterations): 42,810 violations at
the first iteration, 265 at the 30th (run 16: 52). The antenna rounds:
OpenROAD's check named 57 nets after the route (70 pins), the first round
placed 93 diodes and 2 jumpers, and 4 nets were over after its route; the
second round placed 4 diodes, and none was over after its route
(``drt_antennas_2.rpt``). Each round's route ran its 30 iterations; the
stage wrote ``5_2_route.odb`` at 18:35 with 618 violations in the
router's report (506 shorts, 111 metal spacing, 1 minimum hole), which
the repair stage's route treats as spots.

That database, written to DEF by ``write_def``, streamed with
``flow/gds.py`` and measured with ``scripts/gds_antenna.py`` (commit
``fb911cc``; 11 minutes, 3.0 GB): no conductor over its limit on li1 or
met1 to met5. Measured again with ``1c09d71``, which also reads each
layer's worst conductor: met1 89%, met2 78%, met3 89% and met4 88% of
their limits; none reaches half its limit on li1 or met5. The eight nets
of section 1 belong to a layout of another run and have no counterpart by
name here.

6 Repair stages and final layout
================================

The repair stage (``flow/eco.tcl``) routed 6,700 nets again; its route
(``flow/eco_drt.tcl``) ended with no violation, and its antenna rounds
went from 38 nets to 1 to none in OpenROAD's check. The hold and detour
stages' checks named no net (``eco_hold_antennas_0.rpt``,
``eco_detour_antennas_0.rpt``). The detour stage routed
``u_state1.wdata0[20]`` and ``[7]`` again. The flow's figures after it,
on its own extraction (``eco_detour_summary.rpt``): setup -1.047 ns (TNS
-1.854 ns) at the slow corner, hold +0.198 / +0.029 ns (slow / fast), 896
pins over their slew limit and 3 over their capacitance limit. Setup is
0.63 ns worse than run 16's outline B at the same stage (-0.421 ns). Fill
and GDS ended at 19:47 (``doc/images/run17_final_b.png``).

GDS antenna check on ``final.gds`` (``make check-antenna-b``, commit
``bdfa459``, 19:56 to 20:19): no conductor over its limit on any layer.
Its report, ``build/pcc/b/gds_antenna.rpt``, in full::

    # antenna ratios on build/pcc/b/final.gds, net names from build/pcc/b/final.def
    # levels: li1 met1 met2 met3 met4 met5
    # level ratio limit gate_um2 diff_um2 side_um2 x_um y_um nets
    li1: 0 conductors over the limit, none at half its limit or more
    met1: 0 conductors over the limit, worst conductor at 89% of its limit
    met2: 0 conductors over the limit, worst conductor at 83% of its limit
    met3: 0 conductors over the limit, worst conductor at 89% of its limit
    met4: 0 conductors over the limit, worst conductor at 73% of its limit
    met5: 0 conductors over the limit, none at half its limit or more
    conductors over the limit: 0

Before ``bdfa459`` the targets ``check-antenna-a`` and
``check-antenna-b`` were declared phony, so make applied no rule to them
and ``make check-antenna-b`` did nothing (seen once on this layout).

7 Sign-off of outline B
=======================

``signoff run signoff/pcc_narrow.toml --record -j 12`` on run 17's
layout. A first run, started at 19:47, ended with the session after its
``lvs`` check (1,344 s) and gave no verdict. It was run again from 21:31
(signoff 1.6d) and ended at 22:25::

    SIGNOFF OPEN pcc_narrow (not signed off): 28 passed; open: slack,
    electrical

``antenna`` (OpenROAD's check on the routed database, 0 nets), ``drc``
(236 KLayout rules of the kit's deck, no marker; 3,216 s), ``lvs``,
``routing`` (0 violations, 0 shorts, 0 opens), ``equiv``, ``gatesim``,
``ir`` (0.068% on each rail), ``power`` (162.7 mW), ``clocks`` (port
skew 0.270 ns, clock slew 115 ps), ``placement``, ``macros`` and hold at
every corner (+0.198, +0.087 and +0.029 ns at ss, tt and ff) pass.
runs/excerpts_run17.rst holds the command's worst path of every timing
check and the electrical, clock, DRC, antenna, routing, IR and power
items (written by ``scripts/excerpts.py`` from this run's report).

The failing items, each with its row in signoff/pending, brought to this
run's figures (a run of ``signoff run --only slack,electrical`` on the
same layout then gave OPEN for both):

- setup at ss in func: -1.047 ns on 10 of 21,501 endpoints (1.876 ns in
  all; run 16: -0.429 ns on 12). The worst,
  ``u_sequencer.sm_bank_reg`` to ``u_smoother.prediction[14]_reg``, is
  launched 0.94 ns after the smoother's gated capture clock, with 10.8 ns
  from the register's output through 7 repeaters and 22 logic cells
  (run 16: 10.2 ns through as many). The next, -0.203 ns, is
  ``ref_valid`` to ``u_sequencer.write_bank[0]_reg``.
- slew at every corner in both modes: 896 pins at ss (run 16: 833), 131
  at tt, 77 at ff; worst ``u_state1.u_macro/addr0[0]``, 3.021 ns at ss, on
  net8770, which the repair route laid with 3,367 um of wire for a half
  perimeter of 335 um. ``scripts/slew_nets.tcl`` on the final database
  and the func report at ss, diodes left out: 830 cell pins on 366 nets,
  673 under 0.6 ns, 146 from 0.6 to 1.0 ns, 11 over 1.0 ns; 36 on 16
  nets laid with over four times their half perimeter of wire; 153 on
  nets with over 1,000 um of wire.
- capacitance at every corner in both modes: the read-data pins of
  ``u_state0``, dout1[28] 74.85 fF, dout1[25] 65.63 fF and dout1[24]
  29.57 fF at ss against 27.56 fF (run 16: 2 pins).

The diodes of section 5 (2,924 in the final layout) load the nets that
they sit on; the sign-off's electrical check counts them as
capacitance. Setup and slew are worse than in run 16 on the same
floorplan, and were not worked on in this run.

Own checks on outline B's final layout, run by hand with the Makefile's
commands (``make`` targets that need outline A's final database were not
run, since outline A was not laid out in this run): the floorplan and
scan check (``scripts/check_floorplan.tcl``, 22 items passed), scan shift
(``scripts/scan_shift.py``: 8 of 8 chains return the pattern at their
length, 4 x 1491 + 3 x 1492 + 55 registers) and the X check
(``scripts/xcheck.py``: no control output unknown in or after reset)
passed, as did the GDS antenna check above. The pin comparison of the
two outlines (``check-pins``) was not run: it reads both final databases.
