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
stage wrote ``5_2_route.odb`` at 18:41 with 618 violations in the
router's report (506 shorts, 111 metal spacing, 1 minimum hole), which
the repair stage's route treats as spots.

That database, written to DEF by ``write_def``, streamed with
``flow/gds.py`` and measured with ``scripts/gds_antenna.py`` (commit
``fb911cc``; 11 minutes, 3.0 GB): no conductor over its limit on li1 or
met1 to met5. Measured again with ``1c09d71``, which also reads each
layer's worst conductor: met1 89%, met2 78%, met3 89% and met4 88% of
their limits; none reaches half its limit on li1 or met5. The eight nets of section 1 belong to a layout of another
run and have no counterpart by name here.
6 Repair stages, final layout and state at the end of this session
==================================================================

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
``bdfa459``): started at 19:56; by 20:12 it had
measured li1 (none at half its limit), met1 (worst 89%), met2 (worst
83%), met3 (worst 89%) and met4 (worst 73%) with no conductor over, and
was still measuring met5 when this record was written. Its report will be ``build/pcc/b/gds_antenna.rpt``.

``signoff run signoff/pcc_narrow.toml --record -j 12`` started at 19:47
in the same chain and had not ended when this record was written, so run
17 has no sign-off yet; outline B's sign-off figures in the README and
signoff/pending are still run 16's. Before ``bdfa459`` the targets
``check-antenna-a`` and ``check-antenna-b`` were declared phony, so make
applied no rule to them and ``make check-antenna-b`` did nothing (seen
once on this layout).

Continuous integration on a clean clone, empty HOME, 3 threads: 5
passed, 0 failed on ``1c09d71`` (sign-off function checks 323 s, GDS
antenna check cases 2 s, flow to global placement of outline A 360 s,
early sign-off 106 s and 49 s) and on ``bdfa459`` (319, 2, 400, 96 and
36 s).
