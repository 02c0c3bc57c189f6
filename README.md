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
(final_b.png, 3199 x 2190 um) and the placements of both outlines, and
run 14's outline B after routing and fill (run14_final_b.png).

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

Since release 1.0 the post-route repair stage (flow/eco.tcl with its
detailed route flow/eco_drt.tcl) repairs the routed database on its
extracted wires: buffer runs on near-failing paths, port-register clock
delays, clock-slew buffers, slew, capacitance, setup and hold at ss, tt
and ff, with route guides built from each changed net's ancestors
(flow/eco_guides.tcl). `make signoff` runs it (`ECO ?= 1`; `ECO=0` leaves
it out), followed by a hold stage (flow/eco_hold.tcl) for the hold misses
its route leaves. Run 12 ran the stage on run 10's routed databases; its
third start was filled, streamed and judged by a whole `signoff run` of
each level (not `make signoff`, not `--record`; runs/closure_run12.rst,
section 7):

| level | verdict (run 12, third start) | checks that fail |
|---|---|---|
| `pcc` (outline A) | SIGNOFF FAIL, 24 passed | slack (setup -0.470 ns, hold -0.0005 ns at tt), electrical (825 slew pins at ss); antenna and clocks only on stale pending rows of the checkout; record (figures differ from run 10's) |
| `pcc` (outline A), fourth start and hold stage | SIGNOFF FAIL, 26 passed | slack (setup -0.446 ns), electrical (830 slew pins at ss); record (figures differ from run 10's) |
| `pcc_narrow` (outline B) | SIGNOFF FAIL, 27 passed | slack (setup -0.645 ns), electrical (847 slew pins at ss); clocks only on a stale pending row |

Against run 10 the stage closes the clocks check (port-register skew and
clock slew) on both outlines and the antenna net of outline A; hold passes
at every corner on outline B; setup goes from -0.875 to -0.470 ns (A; -0.446 ns
in the fourth start below) and -0.603 to -0.645 ns (B); the slew misses at ss fall from 1,689 to 825 (A)
and 1,921 to 847 (B). DRC with the kit's deck, LVS, structure,
equivalence, RTL comparison and gate-level simulation pass on both
outlines.

The hold stage (flow/eco_hold.tcl), run on the third start's outline A,
put one buf_1 in front of the one endpoint that missed hold at tt (0.5
ps); `signoff run signoff/pcc.toml` on its filled and streamed result
then found hold met at every corner, and failed only setup (-0.470 ns)
and electrical (825 slew pins) among the design's checks
(runs/closure_run12.rst, section 10).

Run 13 (runs/closure_run13.rst) is the first clean-checkout `make
signoff` with the repair stage. Its first start (commit `1d0bf84`) stopped
in detailed route on clock buffers that the global-route stage had left
driving nothing; that stage no longer balances the clock branches (it
cost 0.4 to 0.8 ns of setup at global route), and the port-register step
removes such buffers. The second start ran the scripts of commit
`7362e72` from detailed route on (without the hold stage and the
buffer-run margin, which came later). Outline B reached its GDS with
the figures of run 12's third start (setup -0.645 ns, 847 slew pins);
outline A's repair-stage route ended clean, but its first diode round
ground on one violation for over 40 iterations, and the run was stopped
there without a sign-off, in favour of run 14 at the new freeze
(runs/closure_run13.rst, section 5). The repair stage's routes now stop
after 40 iterations and route the nets left with violations again. The fourth start of the
repair stage, on run 10's outline A with buffer runs taken on every path
within 0.3 ns of failing (commit `7eb15ef`), followed by the hold stage,
removed the run of 33 repeaters from the failing paths: setup -0.446 ns
on 9 endpoints (the Kalman filter's state write data, as on outline B),
hold met at every corner, 830 slew pins at ss (runs/closure_run12.rst,
section 9; the row of the table above).

Run 14 (runs/closure_run14.rst) is a new RTL freeze, at the commit that
brought that record: the Kalman filter shifts and saturates its frequency
step in step 11, from the multiplier's sum a cycle before the product
register, so that step 12 only adds and clamps. This takes about 4 ns of
logic out of the worst setup path of both outlines, which no placement or
repair could shorten. The bench (16 of 16), coverage and mutants (the
same four survivors) pass on it; 82,816 cells after synthesis; each
outline is 0.46 um narrower.

Run 14's `make -j2 THREADS=7 signoff` started from a clean clone on an
empty build folder and was resumed over three sessions in the same build
folder, at commit `cd0e01f` for its last stages (content stamps redo a
stage only when its inputs change; section 8 of the record says which
steps were run by hand and why). Outline B reached its GDS and its
sign-off, `signoff run signoff/pcc_narrow.toml --record -j 7` (the make's
sign-off command for that level, run by hand beside outline A's repair
route):

| level | verdict (run 14, `cd0e01f`) | checks that fail |
|---|---|---|
| `pcc_narrow` (outline B) | SIGNOFF FAIL, 26 passed: failed clocks; open slack, electrical (05:15 to 06:14) | slack: setup -2.944 ns at ss in the smoother's gain multiplier, hold met at every corner; electrical: 1,031 slew pins at ss, 3 capacitance pins; clocks: 2 of 179 port registers over 0.5 ns from the mean arrival (`frm_last_reg` 0.875 ns late), 600 ps clock slew on 7 pins at tt |
| `pcc` (outline A) | not run | its repair route did not end within the session |

DRC with the kit's deck, LVS, equivalence, structure, RTL comparison,
gate-level simulation, antenna, routing, IR and power pass on outline B,
and its own checks pass (scan shift through 8 of 8 chains, X check,
floorplan check). The worst path and the worst slew and capacitance
misses are on the gain multiplier's nets: placement split the multiplier across the
state-bank column (33 registers west, 46 in the 140 um strip east of
it), the banks' read channel was full of repair buffers, and the repair
route sent four of its nets 3.3 to 3.6 mm round the banks (why two
read-data pins of `u_state0` carry more than their limit was not read).
The worst clock misses come from two clock-slew buffers of the repair
stage: one makes a port register (`frm_last_reg`) late, the other's net
was routed 1,134 um for a 60 um cluster north of the banks; the second
port register over the window was not read. The floorplan now soft-blocks that strip in
outline B but for a band at each read-port side pin; a trial through
global route kept the whole multiplier west of the column, with no
overflow and setup -1.313 ns after the antenna repair against -2.276 ns
(section 8). It has not been taken through detailed route.

Outline A's repair route moved the cells under its 7 shorts and routed
their neighbourhood again: 1 violation was left after two such rounds, a
short on met1 between `net6412` and the `vccd1` rail beside
`wire6412`; the diode rounds that follow kept it and left no antenna
net, and a third spot round on it was still routing when the session had
to end, so outline A of this freeze has no GDS and no sign-off.

Run 15 (runs/closure_run15.rst) is the next `make -j2 THREADS=7 signoff`
from a clean clone on an empty build folder, at commit `968864e`
(synthesis and placement from its first start at `75488cb`, whose flow
scripts up to placement are the same). Its changes: outline B's
strip east of the state banks is soft-blocked (run 14, section 8); the
clock tree stage shares a delay cell among early port registers only
within 30 um (in run 14 one cell served two registers 380 um apart and
made `frm_last_reg` the port-skew miss); and a stubborn spot of the
repair route gets more room in its second round. A trial of that second
round on run 14's outline A cleared the `vccd1` short in the database,
which the router's marker file still named; the router's own checker
(`drt::check_drc`) on the saved databases finds the short after the first
round and not after the second, so the stage now treats and counts only
the markers that the checker finds again (commit `b104682`, after the
make's start). At the session's end run 15 had reached:

| outline | global route, after antenna repair | detailed route | repair stage |
|---|---|---|---|
| A | setup -1.989 ns, hold -0.435 ns (ss) / -0.503 ns (ff), overflow 0 | clean (22 iterations and four diode rounds) | extracted route -3.000 ns, hold -1.089 ns at ss (run 14: -2.737 and -0.129 ns), 2,557 slew pins (2,189); -0.464 ns and 180 slew pins after repair on estimated wires, before its hold repair; its repair route was running |
| B | setup -0.640 ns (run 14: -2.276 ns), hold +0.057 / -0.008 ns, overflow 0 | clean (20 iterations and one diode round) | extracted route -1.253 ns (run 14: -2.959 ns), 1,920 slew pins (2,335); +0.028 ns and 186 slew pins after repair on estimated wires; its repair route was running |

Outline A's hold miss at global route comes from a net of its clock
tree that the global-route stage's antenna repair sent round the crowded
mouth of the state banks' read channel (1,484 um of guide before that
repair, 3,878 um after it, for about 430 um of half perimeter),
which makes the capture clock of `u_sequencer.sb_st_seen[*]_reg` 1.69 ns
late; the repair stage works on the routed clock, and the extracted
route's hold miss of about 1 ns at every corner is of that size (its paths
were not read). The run goes on from
its content stamps in the same build folder; no stage after the repair
stage and no sign-off of run 15 exists yet.

The own checks passed on run 10's final netlists and databases: scan shift
through all 8 chains of each outline, the X check, the pin comparison of
the two outlines and the floorplan check of each outline
(runs/closure_run10.rst section 5). On run 14's outline B the scan shift
(8 of 8 chains), the X check and the floorplan check pass; the pin
comparison needs outline A's final database and has not run.

Closed:

- specification, interface, design review, reference model and vectors
- RTL of every unit at full size (`ECHO_TAPS` = 4), ten SRAM macros; RTL
  freeze at the commit that brought runs/closure_run14.rst (run 14);
  runs 9 to 13 and release 1.0 come from the earlier freeze `ad6711a`
- self-checking testbench: 16 bench items pass on the RTL (signoff bench),
  coverage 99.41% of lines and 99.14% of branches
- gatesim passes on the synthesized netlist and on the final netlists of
  both outlines of run 10 and of run 12's third start, and on the
  synthesized and final netlists of run 14's outline B, from every start
  the command uses
- DRC with the kit's deck: no marker on either GDS of run 10 or of run
  12's third start, nor on run 14's outline B (the npc.2 pairs of runs 7
  and 8 are gone with `and2_0`)
- equivalence, crossings, LVS (SRAMs as the kit's black boxes), routing,
  grid, static IR drop (0.068% on each rail in run 10), power and
  placement pass on both levels; antenna passes on outline B in run 10 and
  on both outlines in run 12's third start; clocks pass on both outlines
  in run 12's third start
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
each are listed in runs/closure_run11.rst, section 5,
runs/closure_run12.rst, sections 5 and 11, runs/closure_run13.rst,
section 6, runs/closure_run14.rst, sections 7 and 8, and
runs/closure_run15.rst, sections 1 and 2). The rows of
outline B give run 14's figures at the new freeze; those of outline A
give run 12's at the earlier freeze, since outline A of run 14 has no
sign-off; run 10's are in the table below:

- slack: outline B (run 14) setup -2.944 ns on 20 endpoints, all in the
  smoother's gain multiplier, hold met at every corner; at the earlier
  freeze it reached -0.508 ns (run 13's second repair round). Outline A
  (run 12, earlier freeze) setup -0.446 ns on 9 endpoints, the Kalman
  filter's state write data, which the new freeze shortens by about
  4 ns of logic; hold met at every corner after the hold stage. Run 10:
  A -0.875 ns, B -0.603 ns, hold -0.007 to -0.071 ns
- electrical: outline B (run 14) 1,031 pins over the 0.5 ns slew limit at
  ss (106 at tt, 62 at ff) and 3 over a capacitance limit, from the same
  detoured nets (547 at ss and none over capacitance in run 13 at the
  earlier freeze); outline A (run 12) 830 slew pins at ss, 51 at tt, 2 at
  ff: long nets driven by strong repair buffers and routed 1.0 to 3.4
  times their half perimeter. Run 10: 1,689 and 1,921 at ss
- clocks: outline B (run 14) 2 port registers over 0.5 ns from the mean
  arrival and 600 ps of clock slew on 7 register pins at tt, both behind
  clock-slew buffers of the repair stage (the check passed on both
  outlines in run 12's third start and on outline B in run 13). Release
  1.0 (run 10, no repair stage) failed it on both outlines and the
  antenna check on outline A
- outline A at the new freeze: no GDS, no sign-off. Run 14's repair
  route ended on one marker (`net6412` on the `vccd1` rail) that a trial
  shows cleared in the database by the second spot round while the
  router's marker file still named it; run 15 has not reached that stage
- no whole `make signoff` with the repair stage has reached a sign-off
  of both levels: run 13 was stopped in outline A's diode round, and run
  14 took only outline B to its sign-off (SIGNOFF FAIL); run 15 had
  reached the repair route of both outlines at this session's end; the own checks have run on run 14's
  outline B alone (the pin comparison needs both outlines) and the
  hand-off views have not been written from a repaired layout
- the global-route stage's antenna repair can send clock nets of the
  tree round crowded areas (outline A of run 15: `net9813` from 1,484 to
  3,878 um of guide, and two root nets); keeping their earlier guides
  would change that stage for both outlines and waits for run 15's end
- outline B's new floorplan (the strip east of the state banks) has been
  taken through detailed route and the repair stage's estimate in run
  15; its repair route, GDS and sign-off have not been reached
- the Liberty models carry none of the SDC's 5% derates, so they read 0.16
  to 0.46 ns optimistic against flat timing on run 10 (runs/views.rst,
  section 9)
- four-state simulation of the RTL: Icarus 13 cannot compile
  `pcc_booth_mult.sv`, so the own X check runs on the gate netlist instead;
  the frozen RTL is not changed for a simulator
- the kit's density rules are not checked (signoff notes "density was not
  checked")

Continuous integration (`bash .ci/run`) passed on a clean clone of commit
`3aba905` with an empty HOME and 4 threads, beside run 15's repair stages:
4 passed, 0 failed in 1,395 s (sign-off function checks 552 s, flow to
global placement 636 s, early sign-off 147 s and 60 s). The commits after
it change only records and the README. Before that, it passed on
`9cdf0de` in 1,312 s and on `4463123` (the floorplan change) in 1,340 s.

## Targets and results

Each target from the requirements against the figure measured on run 10
(commit `7f33caa`, runs/closure_run10.rst, release 1.0), unless another
run is named. The repair stage's figures on run 10's routes (run 12) are
under Status above.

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
