# Campobasso-PCC

Campobasso-PCC is a paired-carrier echo canceller with phase-noise smoothing
for a satellite ground-terminal modem. It removes the terminal's own transmit
echo from the composite receive signal and passes the far carrier to the
demodulator, processing each 512-sample block twice: once treating the far
carrier as noise, and once more after the far-carrier decoder has returned the
block's soft symbols. It is built in sky130hd at 80 MHz, as one flat block
with ten SRAM macros, implemented in two outlines (`pcc` and `pcc_narrow`)
from one frozen scan-inserted netlist.

![Outline A after detailed routing and fill: frame banks in two rows at the north-west, soft-symbol banks to the south, state banks in a column to the east, signal wires on met1 to met4](doc/images/run15_final_a.png)

Outline A after detailed routing, the repair stage and fill (run 15, flow
scripts of `298e91c` for its repair route), 3487 x 2190 um.

The picture is written by flow/finish.tcl and scaled to 720 pixels with
ImageMagick; doc/images also holds run 15's outline B
(run15_final_b.png, 3199 x 2190 um, with the strip east of the state
banks kept free of logic), run 10's outlines after routing (final_a.png,
final_b.png), the placements of both outlines, and run 14's outline B
after routing and fill (run14_final_b.png).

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

Run 15 (runs/closure_run15.rst) is the latest whole run and the first
at the new freeze to take both outlines to GDS and sign-off with the
repair stage: `make -j2 THREADS=7 signoff` from a clean clone on an
empty build folder (first start 07:22 at `75488cb`), restarted in the
same build folder at `968864e` and `783681e` (content stamps kept every
stage whose inputs had not changed). In its second session the repair
route of outline A stopped on a call with a missing argument after a
clean route (fixed in `298e91c`); both repair routes were then run by
hand from their saved main routes, outline B's at `40cd991` after three
fixes of the resumed stage (a router message on one pin, DRT-1231, in a
new session), and the make's later steps (hold stage, fill, GDS,
`signoff run --record` of each level, own checks, views) were run as
its own commands, each as soon as the step before it was done. The
record lists every start and every step run by hand (section 5); the
sign-off ran in the clone at `40cd991`. Run time: from 07:22 until the
end of the first session (the repair routes were running), and from
12:53 to 17:24 in the second (views checked). So run 15 is one
clean-checkout build, but not one uninterrupted `make signoff`.

| level | verdict (run 15) | checks that fail |
|---|---|---|
| `pcc` (outline A) | SIGNOFF FAIL, 25 passed; failed clocks; open slack, electrical (15:48 to 16:27, 39 min) | slack: setup -0.368 ns at ss on 119 endpoints (tap update multiplier), hold met at every corner; electrical: 1,101 slew pins at ss (142 tt, 118 ff), 6 capacitance pins; clocks: 3 of 179 port registers over 0.5 ns from the mean at ss in func (`replica_q[12]_reg`, the register before `scan_out[5]`, 0.679 ns early); clock slew met |
| `pcc_narrow` (outline B) | SIGNOFF FAIL, 26 passed; failed clocks (only its stale pending row, since every clock item passes); open slack, electrical (16:35 to 17:13, 38 min) | slack: setup -0.413 ns at ss on 8 endpoints (sequencer soft-symbol count), hold met at every corner; electrical: 702 slew pins at ss (116 tt, 73 ff), 3 capacitance pins |

Against the best figures before it: outline A's setup -0.446 ns (run 12,
earlier freeze) to -0.368 ns; outline B's -2.944 ns (run 14) to -0.413
ns, with the strip east of the state banks soft-blocked; outline B's
clocks check passes (port skew 0.875 to 0.388 ns, clock slew 600 to 148
ps); outline B's slew misses at ss 1,031 to 702. DRC with the kit's deck
(no marker), LVS, equivalence, structure, RTL comparison, gate-level
simulation (24 of 24), antenna, routing, IR (0.068%), power, placement,
mutants, coverage and bench pass on both outlines. The own checks
(`make own-checks`) pass: scan shift through 8 of 8 chains of each
outline, the X check, the pin comparison of the two outlines (154 pins,
none moved) and the floorplan check of each outline. The hand-off views were written from run 15's final databases
(`make views`, each corner's timing model in a session of its own) and
their read-back check (`make check-views`) passed: 29 of 29 items.

Closed:

- specification, interface, design review, reference model and vectors
- RTL of every unit at full size (`ECHO_TAPS` = 4), ten SRAM macros; RTL
  freeze at the commit that brought runs/closure_run14.rst (run 14);
  runs 9 to 13 and release 1.0 come from the earlier freeze `ad6711a`
- self-checking testbench: 16 bench items pass on the RTL (signoff bench),
  coverage 99.41% of lines and 99.14% of branches
- gatesim passes on the synthesized and final netlists of both outlines
  of run 15 (and of runs 10, 12 and 14 before), from every start the
  command uses
- DRC with the kit's deck: no marker on either GDS of run 15 (nor of run
  10, run 12's third start and run 14's outline B)
- equivalence, crossings, LVS (SRAMs as the kit's black boxes), routing,
  grid, static IR drop (0.068% on each rail), power, placement and
  antenna pass on both levels in run 15
- hold at every corner on both outlines (run 15, with the hold stage)
- clocks on outline B (run 15)
- surviving mutants: 5 proved unable to reach a port, 108 proved unable to
  take effect, 93 proved at the filter level with a free product function,
  12 proved at the block level for the state-bank order; the assumptions
  each proof rests on are listed in runs/mutants.rst
- own checks on run 15's final netlists and databases of both outlines
- hand-off views (`make views`: GDS, LEF abstract, Liberty at ss/tt/ff,
  netlists with and without supply pins, SPEF at each extraction corner,
  SDC of each mode, pin table) and their read-back check (`make
  check-views`), from run 15's final databases of both outlines; integration notes in doc/integration.rst

Open, each with its figure and cause in signoff/pending, which lists
exactly what run 15 failed (the attempts on each are in
runs/closure_run11.rst, section 5, runs/closure_run12.rst, sections 5
and 11, and runs/closure_run15.rst, section 8, with the trials of
sections 6 and 9):

- slack, setup: outline A -0.368 ns (a 35-cell path through the tap
  update's step fan-out and multiplier rows, 11.74 ns of data path);
  outline B -0.413 ns (a 31-cell path of the sequencer, whose launch
  register, a port register, the repair stage's port-register step
  delayed by 0.57 ns without looking at that path's slack). Hold is met
- electrical: slew over 0.5 ns on 1,101 pins (A) and 702 (B) at ss;
  capacitance over on 6 and 3 pins. The worst of each outline is one
  long net: on A the Kalman filter's state address `fw_st_addr[1]`,
  3,655 um of wire from the repair route for 207 um of half perimeter;
  on B a tap register's net in the subtractor's echo filter, 468 fF for
  354 um of half perimeter (its route not read). Read-data pins of
  `u_state0` carry 80 to 97 fF against 27.56 fF; not read
- clocks, outline A: the scan chains' end registers were left out of the
  port-register step; commit `16864e3` counts them (trials at the clock
  tree and the repair stage on run 15's outline A, not yet through a
  sign-off)
- the global-route stage's antenna repair sends clock nets of the tree
  round crowded areas with its jumpers (outline A: `net9813` from 1,484
  to 3,878 um of guide, hold -0.435 ns at global route, which the repair
  and hold stages then mend); without jumpers (a trial) the clock nets
  stay but one long data net reads 5.6 ns; keeping the clock nets'
  earlier guides is the next attempt
- the repair route resumed in a new session meets DRT-1231 on a pin that
  its first session routed (outline B, run 15); the stage's retry clears
  it, why the new session finds no access point was not read
- no uninterrupted `make signoff` has signed off both levels; run 15 was
  finished by hand with the make's commands (above)
- the Liberty models carry none of the SDC's 5% derates, so they read 0.16
  to 0.46 ns optimistic against flat timing on run 10 (runs/views.rst,
  section 9)
- four-state simulation of the RTL: Icarus 13 cannot compile
  `pcc_booth_mult.sv`, so the own X check runs on the gate netlist instead;
  the frozen RTL is not changed for a simulator
- the kit's density rules are not checked (signoff notes "density was not
  checked")

Continuous integration (`bash .ci/run`) passed on a clean clone of commit
`ed1fa15` with an empty HOME and 4 threads: 4 passed, 0 failed (sign-off
function checks 206 s, flow to global placement 308 s, early sign-off
89 s and 33 s; 636 s of steps). It passed on `400ffb7` beside run 15's
repair routes and sign-off in 1,012 s of steps. The commits after
`ed1fa15` change only the README.

## Targets and results

Each target from the requirements against the figure measured on run 15
(runs/closure_run15.rst, section 7; runs/signoff.csv), unless another
run is named.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner (ss, 1.60 V, 100 C), 5% OCV | 12.5 ns, WNS >= 0 | A: -0.368 ns; B: -0.413 ns (missed) | run 15 |
| hold, every corner | >= 0 | A: +0.077 (ss), +0.047 (tt), +0.026 ns (ff); B: +0.131, +0.071, +0.032 ns | run 15 |
| sustained throughput | <= 8.0 cycles per sample | 8.000 | bench `workload` |
| starting utilization, outline A / B | 44% / 48% | 44.00% / 48.00% | floorplan, run 15 |
| die area, outline A / B | 7,560,000 to 7,715,000 / 6,935,000 to 7,075,000 um2 | 7,635,704 / 7,004,180 um2 | run 15 |
| outline aspect, long side south | near 1.6:1 | 3487 x 2190 um (1.59) | run 15 |
| pins: south, west, north unchanged in outline B | no pin moved | 154 pins in each, none moved, east order kept | run 15 (own checks) |
| scan chains | 8, chain 7 on `ring_clk` | 5 x 1492 + 2 x 1493 + 55, all shift on both final netlists | run 15 (own checks) |
| static IR drop per rail | <= 3% | A and B: 0.068% (signoff ir) | run 15 |
| DRC, kit deck | no marker | A: none; B: none | run 15 |
| slew, capacitance | within the SDC's and Liberty's limits | A: 1,101 slew and 6 capacitance pins over at ss; B: 702 and 3 (missed) | run 15 |
| clock checks (port skew 0.5 ns, clock slew 150 ps) | met | A: port skew 0.679 ns (missed), clock slew 129 ps; B: 0.388 ns, 148 ps | run 15 |
| power at the workload's activity | reported | A: 164.11 mW; B: 163.54 mW (signoff power, 4 mW per macro) | run 15 |
| signals on met1 to met4 | met5 kept free | signoff routing passes | run 15 |
| cells | 83,000 planned | 82,798 synthesized | run 14 freeze |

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
