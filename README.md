# Campobasso-PCC

Campobasso-PCC is a paired-carrier echo canceller with phase-noise smoothing
for a satellite ground-terminal modem. It removes the terminal's own transmit
echo from the composite receive signal and passes the far carrier to the
demodulator, processing each 512-sample block twice: once treating the far
carrier as noise, and once more after the far-carrier decoder has returned the
block's soft symbols. It is built in sky130hd at 80 MHz, as one flat block
with ten SRAM macros, implemented in two outlines (`pcc` and `pcc_narrow`)
from one frozen scan-inserted netlist.

![Outline A after detailed routing and fill: frame banks in two rows at the north-west, soft-symbol and state banks to the south and east, signal wires on met1 to met4](doc/images/final_a.png)

Outline A after detailed routing and fill (run 7), 3488 x 2190 um.

The picture is written by flow/finish.tcl and scaled to 720 pixels with
ImageMagick; doc/images also holds outline B after routing
(final_b.png, 3199 x 2190 um) and the placements of both outlines.

## Status

Figures below come from the runs recorded in runs/. Runs 6 to 8
(runs/full_pass.rst, runs/signoff_pass.rst, runs/signoff_a.rst) ran the flow
of this checkout on the RTL of commit `28526ab`, which is the RTL of this
checkout and is frozen; the figures of run 7 were taken at commit `aae9027`
and the commits after it, and the whole sign-off of outline A (run 8) at
commit `31a20c4`, on the layout of run 7.
The design is **not signed off**. Outline B has a GDS and a whole `signoff
run` (SIGNOFF FAIL: DRC, with slack, clocks, electrical and gatesim open).
Outline A has a GDS, own checks that pass and a whole `signoff run` (run 8,
runs/signoff_a.rst: SIGNOFF FAIL, 24 checks pass; drc, slack, clocks,
electrical and gatesim fail).

Closed:

- specification, interface, design review, reference model and vectors
- RTL of every unit at full size (`ECHO_TAPS` = 4), ten SRAM macros; RTL
  freeze declared at commit `28526ab` (runs/full_pass.rst, section 2)
- self-checking testbench: 12 runs pass, with the RTL's assertions
  evaluated; mutants 28 of 30 and 18 of 20 caught, coverage 99.41% of lines
  and 99.14% of branches
- constraints for `func` and `shift`; `signoff run --early` passes on both
  levels
- placed timing of outline A: WNS +0.036 ns against the goal of -0.63 ns
- clock trees of both outlines, with the SRAM clock pins on the register
  trees; global routing of both outlines with no overflow after repair
- outline B: detailed routing with 0 violations and 0 antenna violations,
  fill, final database and GDS; own checks on its final netlist pass (scan
  shift through all 8 chains, X check, floorplan check at 48.00%)
- outline B, whole sign-off (run 7), checks that pass: lock, design, size,
  structure, frozen, equiv, crossings, antenna, placement, grid, bench,
  parasitics, corners, coverage, power, rtl, constrained, exceptions, sdc,
  ir, routing, macros, mutants, lvs, goals
- outline A: detailed routing to 0 violations and 0 antenna violations
  after two antenna rounds, fill, final database and GDS (run 7); own checks
  on its final netlist pass (scan shift through all 8 chains, X check,
  floorplan check at 44.00%), and the pin comparison of the two final
  databases passes
- continuous integration (bash .ci/run) passed on commit `54e8d91`
  (4 passed, 0 failed, 23 minutes at 4 threads, clean clone, empty HOME)

Open (each with its figure in signoff/pending):

- outline B sign-off misses: drc (2 npc.2 markers where `and2_0` abuts
  `o21ai_1`), slack (setup -2.883 ns on the state banks' read address, hold
  -0.078 ns), electrical (4,358 pins over the slew limit at the slow
  corner), clocks (port registers up to 1.076 ns from their mean arrival,
  192.9 ps of clock slew on 2 pins at tt), gatesim (`backpressure` from
  seed 2; the RTL change on the branch `next` passes it on the RTL)
- outline A sign-off misses (whole run, run 8, runs/signoff_a.rst): drc (3
  npc.2 markers, each an `and2_0` abutting a listed cell), slack (setup
  -0.509 ns in the Kalman filter's multiplier, fast hold -0.014 ns on the
  soft-symbol inputs), electrical (5,409 slew misses at the slow corner),
  clocks (port registers up to 1.093 ns from their mean arrival, 153.5 ps of
  clock slew on 4 pins at tt), gatesim (`backpressure` from seed 2)
- the post-route repair stage (flow/eco.tcl, `make ... ECO=1`) has not yet
  written a repaired database: on outline B its detailed route fell from
  39,749 violations after the first iteration to 37 shorts at the end of the
  main route (three nets of hold buffers just below `u_frame_banks.u_ref2`,
  routed through the macro) and was in its first antenna round; on outline
  A it was at 6,110 after 7 iterations and was stopped (runs/signoff_a.rst,
  section 3).
  Three causes of its earlier failures are fixed: extraction inside the
  session (now flow/extract.tcl, a session of its own), buffer runs on the
  failing paths (removed, outline B -2.883 to -0.050 ns before routing),
  and the SDC read before the parasitics. The flow leaves the stage out by
  default
- the flow changes for the next full run (buffer runs removed at
  placement, port registers balanced at the clock tree, repair margins at
  global route, no `and2_0`) and the RTL change for `backpressure` are on
  the branch `next`, run on outline B to a placed WNS of +0.024 ns and
  +0.040 ns after the tree, but its first global route overflows by 546
  tracks below `u_soft0`; not yet routed in detail or signed off
  (runs/signoff_a.rst, section 4)
- `make signoff` not run end to end
- size: 83,138 cells after synthesis against about 40,000 planned
- four surviving mutants judged unobservable by reading the RTL, not by
  proof (runs/full_pass.rst, section 5)
- four-state simulation of the RTL: Icarus 13 cannot compile
  `pcc_booth_mult.sv`, so the own X check runs on the gate netlist instead
- the kit's density rules are not checked

## Targets and results

The table gives each target from the requirements against the measured
figure and the run that measured it.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner (ss, 1.60 V, 100 C), 5% OCV | 12.5 ns, WNS >= 0 | B: -2.883 ns (run 7); A: -0.509 ns (run 8), whole sign-off | runs 7, 8 |
| placed timing of outline A | WNS >= -0.63 ns | +0.036 ns | run 6 |
| hold, every corner | >= 0 | B: -0.078 ns (ss), -0.044 ns (ff) (run 7); A: -0.014 ns (ff) (run 8), whole sign-off | runs 7, 8 |
| sustained throughput | <= 8.0 cycles per sample | 8.000 | bench `workload` |
| starting utilization, outline A / B | 44% / 48% | 44.00% / 48.00% (B also on its final database) | run 6 |
| outline aspect, long side south | near 1.6:1 | 3488 x 2190 um (1.59) | run 6 |
| pins: south, west, north unchanged in outline B | no pin moved | no pin moved, east order kept (final databases; supply pins not compared) | run 7 |
| scan chains | 8, chain 7 on `ring_clk` | 7 x 1490 + 55, all shift on both final netlists | run 7 |
| static IR drop per rail | <= 3% | A and B: pass (signoff ir) | run 7 |
| DRC, kit deck | no marker | B: 2 npc.2 markers (run 7); A: 3 npc.2 markers (run 8) | runs 7, 8 |
| power at the workload's activity | reported | B: 161.27 mW (run 7); A: 162.3 mW (run 8) (signoff power, 4 mW per macro) | runs 7, 8 |
| signals on met1 to met4 | met5 kept free | flow settings held by the floorplan check | CI |
| cells | about 40,000 | 83,138 synthesized, 93,428 placed (outline A) | run 6 |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `pcc_top` is the top |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of the bench vectors |
| tests/cases/ | bench vectors written by model/gen_cases.py |
| constraints/ | SDC files by mode (`func`, `shift`) and for the flow |
| flow/ | implementation scripts, one Tcl script per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also needs Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

## Commands

The test command, which continuous integration runs, is:

    bash .ci/run

It runs `signoff run signoff/pcc.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement of
outline A (without timing-driven weights) with its floorplan and scan check,
and `signoff run --early` on both levels. The flow fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply. Other targets:

    make synth scan          # synthesis and the frozen scan-inserted netlist
    make place-a place-b     # each outline through placement
    make gds-a gds-b         # clock tree, routing, fill and GDS of each outline
    make gds-b ECO=1         # the same through the post-route repair stage (has not yet routed)
    make own-checks          # scan shift, X check, pin comparison, floorplan checks
    make signoff             # both outlines to GDS, the sign-off command, own checks
    python3 model/gen_cases.py   # regenerate the bench vectors and model figures

`build/` is where every stage writes its database. A stage reruns when the
content of its scripts or inputs changes, not their dates.
