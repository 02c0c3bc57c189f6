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

Outline A after detailed routing, the repair stage and fill (run 15, at the
previous RTL freeze `7e231d7`, flow scripts of `298e91c` for its repair
route), 3487 x 2190 um.

The picture is written by flow/finish.tcl and scaled to 720 pixels with
ImageMagick; doc/images also holds run 15's outline B
(run15_final_b.png, 3199 x 2190 um, with the strip east of the state
banks kept free of logic), run 10's outlines after routing (final_a.png,
final_b.png), the placements of both outlines, and run 14's outline B
after routing and fill (run14_final_b.png).

## Status

The design is **not signed off**.

The RTL freeze is commit `d443fe2`. Against the previous freeze (`7e231d7`)
the second pass of each block now trails the soft-symbol writer, so that a
decoder that returns its last symbol up to half a block period (2048
cycles) after the last first-pass sample never holds it, and a core reset
clears the ring node's `rd_valid` (runs/closure_run16.rst, section 1). The
self-checking testbench passes 12 of 12 runs on this RTL, with tests of
both cases that fail on the previous freeze.

Run 16 (runs/closure_run16.rst) lays out this freeze with the make's own
commands from a clean clone on an empty build folder, restarted from its
saved stages (record, section 3). It has not finished. With the flow of
`28b1257`, at the last reading (10:50, record section 3.2):

- outline A: detailed route clean; repair stage done; its repair route
  (flow/eco_drt.tcl) ended its 40 iterations with one violation, which
  the router's own checker did not find again after the spot round; the
  stage was in its antenna round, ahead of the hold delay cells, fill and
  GDS
- outline B: detailed route ended at its 30-iteration bound with 52
  violations at the west edge of `u_state1`; repair stage done; its
  repair route came to 0 violations at iteration 16 and its first antenna
  round's route to 0 as well

Two faults of the repair stage's route guides were found and mended on the
way (commits `9e81675` and `28b1257`, record section 3.2): guides across
an SRAM (84 shorts with `u_state1` and `u_ref2` on outline A) and guides
that left a pin unjoined (DRT-0218 on outline B). No routed layout,
sign-off, own check or hand-off view of the current RTL exists yet.

The latest whole sign-off is run 15 (runs/closure_run15.rst), at the
previous freeze `7e231d7`, `signoff run --record` on each level:

| level | verdict (run 15) | failing items |
|---|---|---|
| `pcc` (outline A) | SIGNOFF FAIL, 25 passed | setup -0.368 ns at ss in func (tap update multiplier); slew at every corner in both modes (1,101 pins at ss), capacitance (6 pins at ss); port skew of `clk` at ss in func (0.679 ns) |
| `pcc_narrow` (outline B) | SIGNOFF FAIL, 26 passed | setup -0.413 ns at ss in func (sequencer soft-symbol count); slew at every corner in both modes (702 pins at ss), capacitance (3 pins at ss) |

In run 15 DRC with the kit's deck (no marker), LVS, equivalence, structure,
RTL comparison, gate-level simulation, antenna, routing, IR (0.068%),
power, placement and hold at every corner pass on both outlines, as do the
own checks (`make own-checks`) and the hand-off views' read-back check
(`make check-views`). Release 1.0 is commit `7f33caa` (run 10, SIGNOFF
FAIL on both levels, runs/closure_run11.rst).

Closed:

- specification, interface, design review, reference model and vectors
- RTL of every unit at full size (`ECHO_TAPS` = 4) with ten SRAM macros,
  frozen at `d443fe2`
- self-checking testbench: 12 of 12 runs pass on the RTL, and coverage
  and mutants pass (`signoff run --only lock,design,bench,mutants,coverage`
  at `531b810`; runs/closure_run16.rst, section 4)
- the four surviving mutants (5, 12, 93, 107) settled by proofs run on
  the current RTL: 5 reaches no output, 107 never acts, 93 at the filter
  level with free products, 12 for the state-bank order
  (runs/mutants.rst, with the assumptions of each proof and the tasks
  left undecided)
- at the previous freeze (run 15): DRC, LVS, equivalence, gatesim,
  antenna, routing, IR, power, placement and hold on both outlines, the
  clocks check on outline B, the own checks and the hand-off views

Open, each failing item of run 15 with its figure and cause in
signoff/pending (attempts in runs/closure_run11.rst section 5,
runs/closure_run12.rst sections 5 and 11, runs/closure_run15.rst section
8):

- layout and sign-off of the current RTL (run 16 under way); the main
  detailed route of outline B leaves 52 violations at the west edge of
  `u_state1` at its 30-iteration bound (run 16)
- setup at ss in func: outline A -0.368 ns, outline B -0.413 ns (run 15).
  Outline B's launch register was delayed by a port-register delay cell;
  since commit `c9ae933` that step weighs the launched paths' slack
- slew and capacitance at every corner (run 15), the worst on nets that
  the repair route laid several times their half perimeter; the read-data
  pins of `u_state0` carry 80 to 97 fF against 27.56 fF (run 15). In run
  16's outline A the global route sends `u_state0` `dout1[25]` 250 um
  east along the macro's top edge and back to a load 50 um from its pin,
  and five such nets carry 33 to 100 fF after the detailed route
- port skew of `clk` on outline A (run 15); the scan chains' end registers
  count as port registers since commit `16864e3`, not yet signed off
- the global-route stage's antenna repair sends nets round crowded areas
  (run 16's outline B: one net of a wire-repeater chain into `u_state1`
  drives 0.62 pF after it)
- no uninterrupted `make signoff` has signed off both levels; run 15 was
  finished by hand with the make's commands
- the Liberty models carry none of the SDC's 5% derates, so they read 0.16
  to 0.46 ns optimistic against flat timing (run 10, runs/views.rst,
  section 9)
- four-state simulation of the RTL: Icarus 13 cannot compile
  `pcc_booth_mult.sv`, so the own X check runs on the gate netlist
- the kit's density rules are not checked (signoff notes "density was not
  checked")

Continuous integration (`bash .ci/run`) passed on a clean clone of commit
`f77304a` with an empty HOME and 4 threads, beside run 16's repair route:
4 passed, 0 failed (sign-off function checks 308 s, flow to global
placement 550 s, early sign-off 138 s and 67 s; 1,063 s of steps), and
again on `f9c8ccd` (1,156 s). The later commits change the repair stage's
scripts (flow/eco.tcl, flow/eco_guides.tcl), which it does not run, the
README and the run 16 record; it was not run on them.

## Targets and results

Each target from the requirements against the figure measured. Layout
figures are run 15's, at the previous RTL freeze `7e231d7`
(runs/closure_run15.rst, section 7; runs/signoff.csv); bench figures are
of the current RTL (`d443fe2`).

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner (ss, 1.60 V, 100 C), 5% OCV | 12.5 ns, WNS >= 0 | A: -0.368 ns; B: -0.413 ns (missed) | run 15 |
| hold, every corner | >= 0 | A: +0.077 (ss), +0.047 (tt), +0.026 ns (ff); B: +0.131, +0.071, +0.032 ns | run 15 |
| sustained throughput | <= 8.0 cycles per sample | 8.000 | bench `workload` |
| decoder within half a block period, every symbol used | no `sts_late`; at 10 Msps every pair accepted in the cycle after its valids rise | last symbol 2040 cycles after the last first-pass sample at 10 Msps: no `sts_late`, no pair held; 1989 cycles at peak input: no `sts_late`, 8.000 cycles per sample | bench `phase_noise`, `backpressure` |
| starting utilization, outline A / B | 44% / 48% | 44.00% / 48.00% | floorplan, run 16 (current freeze) |
| die area, outline A / B | 7,560,000 to 7,715,000 / 6,935,000 to 7,075,000 um2 | 7,636,712 / 7,004,180 um2 (3487.72 x 2189.60, 3198.84 x 2189.60 um) | floorplan, run 16 (current freeze) |
| outline aspect, long side south | near 1.6:1 | 3488 x 2190 um (1.59) | floorplan, run 16 (current freeze) |
| pins: south, west, north unchanged in outline B | no pin moved | 154 pins in each, none moved, east order kept | run 15 (own checks) |
| scan chains | 8, chain 7 on `ring_clk` | 5 x 1492 + 2 x 1493 + 55, all shift on both final netlists | run 15 (own checks) |
| static IR drop per rail | <= 3% | A and B: 0.068% (signoff ir) | run 15 |
| DRC, kit deck | no marker | A: none; B: none | run 15 |
| slew, capacitance | within the SDC's and Liberty's limits | A: 1,101 slew and 6 capacitance pins over at ss; B: 702 and 3 (missed) | run 15 |
| clock checks (port skew 0.5 ns, clock slew 150 ps) | met | A: port skew 0.679 ns (missed), clock slew 129 ps; B: 0.388 ns, 148 ps | run 15 |
| power at the workload's activity | reported | A: 164.11 mW; B: 163.54 mW (signoff power, 4 mW per macro) | run 15 |
| signals on met1 to met4 | met5 kept free | signoff routing passes | run 15 |
| cells | 83,000 planned | 82,841 synthesized | run 16 (current freeze) |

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
