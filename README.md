# Campobasso-PCC

Campobasso-PCC is a paired-carrier echo canceller with phase-noise smoothing
for a satellite ground-terminal modem. It removes the terminal's own transmit
echo from the composite receive signal and passes the far carrier to the
demodulator, processing each 512-sample block twice: once treating the far
carrier as noise, and once more after the far-carrier decoder has returned the
block's soft symbols. It is built in sky130hd at 80 MHz, as one flat block
with ten SRAM macros, implemented in two outlines (`pcc` and `pcc_narrow`)
from one frozen scan-inserted netlist.

![Outline A after detailed routing and fill: frame banks in two rows at the north-west, soft-symbol banks to the south, state banks in a column to the east, signal wires on met1 to met4](doc/images/final_a.png)

Outline A after detailed routing and fill (run 10, commit `7f33caa`), 3488 x 2190 um.

The picture is written by flow/finish.tcl and scaled to 720 pixels with
ImageMagick; doc/images also holds outline B after routing
(final_b.png, 3199 x 2190 um) and the placements of both outlines.

## Status

The design is **not signed off**. Release 1.0 is commit `7f33caa`: the
last whole sign-off, run 10 (runs/closure_run10.rst), is `make -j2
THREADS=7 signoff` from a clean checkout of that commit on an empty build
folder, both outlines to GDS, then `signoff run --record` on each level.
`signoff run signoff/NAME.toml --release` was then run on each level on
run 10's build (runs/closure_run11.rst, section 2); its figures equal run
10's, and both levels end SIGNOFF FAIL:

| level | verdict (run 10) | verdict with `--release` (run 11) | failing checks |
|---|---|---|---|
| `pcc` (outline A) | SIGNOFF FAIL, 23 passed | SIGNOFF FAIL, 26 passed | antenna, slack, clocks, electrical |
| `pcc_narrow` (outline B) | SIGNOFF FAIL, 25 passed | SIGNOFF FAIL, 28 passed | slack, clocks, electrical |

(Run 10's plain run also failed gatesim and drc on two pending rows under
which nothing failed any more; those rows were removed.)

The commits after `7f33caa` change the clock-tree and global-route stages
(clock branches balanced by flow/branches.tcl, again on routed wires at
global route; runs/closure_run10.rst sections 4.2 and 4.3), the detailed
route's antenna rounds (flow/antenna.tcl), the post-route repair stage
(flow/eco.tcl, flow/eco_guides.tcl) and records. The clock-tree and
global-route changes have been run through global route only; none of
these changes has run in a whole `make signoff`.

Run 12 (runs/closure_run12.rst) ran the post-route repair stage on run
10's routed databases, with route guides built from each changed net's
ancestors, then fill, GDS and a whole `signoff run` of each level (not
`make signoff`, and not `--record`):

| level | verdict (run 12, first start) | checks that fail |
|---|---|---|
| `pcc` (outline A) | SIGNOFF FAIL, 20 passed | slack, electrical; structure, equiv, rtl, gatesim (scan_en lost by the stage, since fixed); clocks and antenna only on stale pending rows; record (figures differ from run 10's) |
| `pcc_narrow` (outline B) | SIGNOFF FAIL, 26 passed | slack, electrical; clocks only on a stale pending row; record (figures differ from run 10's) |

Against run 10, the stage closes the clock checks on both outlines (port
skew and clock slew) and the antenna net on outline A, the kit's DRC deck
stays clean on both GDS, and outline B passes every functional check;
outline A setup goes from -0.875 to -0.526 ns, the slew misses from 1,689
to 1,382 (A) and 1,921 to 1,235 (B). Outline B setup goes from -0.603 to
-1.240 ns, and outline A misses hold at tt by 31 ps. On outline A the
stage had renamed the `scan_en` port's net while removing a buffer run,
which the netlist left unconnected (structure, equivalence, RTL and
gate-level simulation failed); the stage now keeps the name and stops on
such a port. A second start that also timed the typical corner and
buffered every wire over 450 um changed 7,935 nets on outline A and its
detailed route did not converge (1,765 violations after ten iterations);
it was stopped. A third start, with the bound only on the nets still over
the limit on their extracted wires (61 on A, 84 on B; 5,946 and 6,159
nets to route again), ended its detailed route with no violation on both
outlines (after 28 and 36 iterations) and was in its antenna rounds when
this commit was made; it has no figures after the repair and has not been
signed off (runs/closure_run12.rst, section 7).

The own checks passed on run 10's final netlists and databases: scan shift
through all 8 chains of each outline, the X check, the pin comparison of
the two outlines and the floorplan check of each outline
(runs/closure_run10.rst section 5).

Closed:

- specification, interface, design review, reference model and vectors
- RTL of every unit at full size (`ECHO_TAPS` = 4), ten SRAM macros; RTL
  freeze at commit `ad6711a` (runs 9 and 10)
- self-checking testbench: 16 bench items pass on the RTL (signoff bench),
  coverage 99.41% of lines and 99.14% of branches
- gatesim passes on the synthesized netlist and on the final netlists of
  both outlines of run 10, from every start the command uses
- DRC with the kit's deck: no marker on either GDS of run 10 (the npc.2
  pairs of runs 7 and 8 are gone with `and2_0`)
- equivalence, crossings, LVS (SRAMs as the kit's black boxes), routing,
  grid, static IR drop (0.068% on each rail), power and placement pass on
  both levels; antenna passes on outline B
- surviving mutants: 5 proved unable to reach a port, 108 proved unable to
  take effect, 93 proved at the filter level with a free product function,
  12 proved at the block level for the state-bank order; the assumptions
  each proof rests on are listed in runs/mutants.rst
- hand-off views (`make views`: GDS, LEF abstract, Liberty at ss/tt/ff,
  netlists with and without supply pins, SPEF at each extraction corner,
  SDC of each mode, pin table) written from run 10's final databases, and
  their read-back check (`make check-views`) passed on both outlines
  (runs/views.rst, section 9); integration notes in doc/integration.rst

Open, each with its figure and cause in signoff/pending (the attempts on
each are listed in runs/closure_run11.rst, section 5, and
runs/closure_run12.rst); the pending rows give run 12's figures, run 10's
are in the table below:

- slack: run 12, outline A setup -0.526 ns (21 endpoints, a run of 37
  small repeaters from the placement repair to a state bank's data input)
  and hold -0.031 ns at tt (3 endpoints); outline B setup -1.240 ns (44
  endpoints, the Kalman filter's state write data), hold met. Run 10:
  A -0.875 ns, B -0.603 ns, hold -0.007 to -0.071 ns
- electrical: run 12, 1,382 (A) and 1,235 (B) pins over the 0.5 ns slew
  limit at ss, on long nets driven by strong repair buffers and routed 1.0
  to 3.4 times their half perimeter (run 10: 1,689 and 1,921)
- outline A, run 12: structure, equivalence, RTL comparison and gate-level
  simulation failed because the repair stage left `scan_en` unconnected;
  fixed in the stage, whose later starts are not yet signed off
- clocks (both outlines) and antenna (outline A) pass in run 12, where the
  repair stage ran; in release 1.0 (run 10, no repair stage) they failed:
  port registers of clk up to 0.930 ns (A) and 0.571 ns (B) from their
  mean arrival, clock slew up to 316 ps (A) and 248 ps (B) at tt, and one
  net over the antenna ratio on outline A
- the post-route repair stage (flow/eco.tcl) routed clean in run 12's
  first start (no detailed-route violation, no antenna net, no marker from
  the kit's deck), so `make signoff` now runs it (`ECO ?= 1`, `ECO=0`
  leaves it out); its second start's route did not converge, its third
  start had not ended at this commit, and it has not yet run inside a
  whole `make signoff`, which it lengthens by about 1.5 to 2 hours
- the Liberty models carry none of the SDC's 5% derates, so they read 0.16
  to 0.46 ns optimistic against flat timing on run 10 (runs/views.rst,
  section 9)
- four-state simulation of the RTL: Icarus 13 cannot compile
  `pcc_booth_mult.sv`, so the own X check runs on the gate netlist instead;
  the frozen RTL is not changed for a simulator
- the kit's density rules are not checked (signoff notes "density was not
  checked")

Continuous integration (`bash .ci/run`) passed on a clean clone of commit
`379e1fc` with an empty HOME and 4 threads, beside two repair-stage runs
of 7 threads each: 4 passed, 0 failed in 1,153 s (sign-off function
checks 382 s, flow to global placement 566 s, early sign-off 138 s and
67 s). The commits after it change the repair stage (flow/eco.tcl, which
continuous integration does not run), records and documents.

## Targets and results

Each target from the requirements against the figure measured on run 10
(commit `7f33caa`, runs/closure_run10.rst), unless another run is named.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner (ss, 1.60 V, 100 C), 5% OCV | 12.5 ns, WNS >= 0 | A: -0.875 ns; B: -0.603 ns | run 10 |
| hold, every corner | >= 0 | A: -0.015 (ss), -0.023 (tt), -0.007 ns (ff); B: -0.046 (ss), -0.071 (tt), -0.067 ns (ff) | run 10 |
| sustained throughput | <= 8.0 cycles per sample | 8.000 | bench `workload` |
| starting utilization, outline A / B | 44% / 48% | 44.00% / 48.00% | run 10 |
| die area, outline A / B | 7,560,000 to 7,715,000 / 6,935,000 to 7,075,000 um2 | 7,636,712 / 7,005,187 um2 | run 10 |
| outline aspect, long side south | near 1.6:1 | 3488 x 2190 um (1.59) | run 10 |
| pins: south, west, north unchanged in outline B | no pin moved | 154 pins in each, none moved, east order kept | run 10 |
| scan chains | 8, chain 7 on `ring_clk` | 7 x 1490 + 55, all shift on both final netlists | run 10 |
| static IR drop per rail | <= 3% | A and B: pass (signoff ir) | run 10 |
| DRC, kit deck | no marker | B: none; A: none | run 10 |
| power at the workload's activity | reported | B: 162.35 mW; A: 162.32 mW (signoff power, 4 mW per macro) | run 10 |
| signals on met1 to met4 | met5 kept free | signoff routing passes | run 10 |
| cells | 83,000 planned | 83,063 synthesized | run 10 |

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
    make gds-b ECO=0         # the same without the post-route repair stage (the default runs it)
    make views check-views   # hand-off views of both outlines and their read-back check
    make own-checks          # scan shift, X check, pin comparison, floorplan checks
    make signoff             # both outlines to GDS, the sign-off command, own checks
    python3 model/gen_cases.py   # regenerate the bench vectors and model figures

`build/` is where every stage writes its database. A stage reruns when the
content of its scripts or inputs changes, not their dates.
