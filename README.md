# Campobasso-PCC

Campobasso-PCC is a paired-carrier echo canceller with phase-noise smoothing
for a satellite ground-terminal modem. It removes the terminal's own transmit
echo from the composite receive signal and passes the far carrier to the
demodulator, processing each 512-sample block twice: once treating the far
carrier as noise, and once more after the far-carrier decoder has returned the
block's soft symbols. It is built in sky130hd at 80 MHz, as one flat block
with ten SRAM macros, implemented in two outlines (`pcc` and `pcc_narrow`)
from one frozen scan-inserted netlist.

![Outline A after detailed routing and fill: frame banks in two rows at the north-west, soft-symbol banks to the south, state banks in a column to the east, signal wires on met1 to met4](doc/images/run16_final_a.png)

Outline A after detailed routing, the repair stage and fill (run 16 at
`8943072`, RTL freeze `d443fe2`), 3487 x 2190 um.

The picture is written by flow/finish.tcl and scaled to 720 pixels with
ImageMagick; doc/images also holds outline B of run 17
(run17_final_b.png, 3199 x 2190 um, with the strip east of the state
banks kept free of logic) and of run 16 (run16_final_b.png), the same views of earlier runs at earlier
freezes (run15_final_a.png, run15_final_b.png, run14_final_b.png,
final_a.png and final_b.png of run 10), and the placements of both
outlines.

## Status

The design is **not signed off**.

The RTL freeze is commit `d443fe2`. Against the previous freeze (`7e231d7`)
the second pass of each block now trails the soft-symbol writer, so that a
decoder that returns its last symbol up to half a block period (2048
cycles) after the last first-pass sample never holds it, and a core reset
clears the ring node's `rd_valid` (runs/closure_run16.rst, section 1). The
self-checking testbench passes 12 of 12 runs on this RTL, with tests of
both cases that fail on the previous freeze.

Run 17 (runs/closure_run17.rst) laid out outline B of this freeze again
from an empty build folder with the flow of `eb092ec`, whose stages read
a copy of the kit's cell LEF in which the antenna diode has no gate area
(section "Antennas" below), and judged it by `signoff run --record`.
Outline A was not laid out again: its figures are run 16's, from the
flow before that change.

Run 16 (runs/closure_run16.rst) laid out this freeze with the make's own
commands from a clean clone on an empty build folder, restarted from its
saved stages (record, section 3), with the flow of `8943072`: the same
stages as `28b1257`, the hold stage of `62989d6`, and the detour stage
(flow/eco_detour.tcl), which routes again the two longest detours that
carry a sign-off miss. Each level was then judged by `signoff run
--record`:

| level | run | verdict | failing items |
|---|---|---|---|
| `pcc` (outline A) | 16 | SIGNOFF OPEN, 26 passed | setup -0.371 ns at ss in func (`u_frame_banks.sb_zero_stage2_reg` into the subtractor's slots); slew at every corner in both modes (971 pins at ss), capacitance (5 read-data pins of `u_state0`) |
| `pcc_narrow` (outline B) | 17 | SIGNOFF OPEN, 28 passed | setup -1.047 ns at ss in func (`u_sequencer.sm_bank_reg` into `u_smoother.prediction[14]_reg`); slew at every corner in both modes (896 pins at ss), capacitance (3 read-data pins of `u_state0`) |

OPEN means that every failing item stands in signoff/pending; nothing is
signed off. Run 16's antenna verdict on outline A does not stand: its
flow read the kit's cell LEF, which gives the antenna diode's pin a gate
area, so the flow's repair and OpenROAD's antenna check counted each
diode as gate (section "Antennas" below). DRC with the kit's deck (no
marker), LVS, equivalence, gate-level simulation, routing, IR (0.068%),
power, placement, macros, clocks and hold at every corner pass on both
outlines (A in run 16, B in run 17). On run 17's outline B the own
checks that read one outline passed (floorplan and scan targets, scan
shift, X check, GDS antenna ratios); the pin comparison of the two
outlines and the hand-off views (`make check-views`) were last run on
run 16's layouts. Before the detour stage, outline
A's sign-off gave -0.977 ns (record, section 3.5). Release 1.0 is commit
`7f33caa` (run 10, SIGNOFF FAIL on both levels, runs/closure_run11.rst).

### Antennas

Every stage of the flow reads a run-time copy of the kit's cell LEF in
which the antenna diode's pin (`sky130_fd_sc_hd__diode_2/DIODE`) keeps
its diffusion area and has no gate area; the kit's LEF gives it 0.4347
um2 of both. The diode's layout has no poly, and OpenROAD's antenna
check, which the flow's repair and sign-off's antenna check use, adds the
gate area of every pin on a conductor, so with the kit's LEF each diode
would count as gate. The Makefile rule that writes the copy fails when
the diode keeps a gate area or loses its diffusion (runs/closure_run17.rst,
sections 1 and 2). Every other input pin of the cell LEF has a gate
area. The SRAMs' inputs have 0.06 um2 of gate in the flow's copies of
their LEFs, and no diffusion on their outputs: measured inside the SRAMs'
layouts (`scripts/sram_pin_antenna.py`), each input reaches 0.6 um2 of
gate and at most 114 um2 of met3 side area, so 0.06 um2 is the stricter
figure (record, section 1).

The own check `scripts/gds_antenna.py` (`make check-antenna-a`,
`check-antenna-b`, part of `make own-checks`) measures the streamed GDS,
the kit's cell and SRAM layouts included: each of li1 and met1 to met5
joined only up to that layer, so that a driver or diode counts only from
the metal that joins it, gate and diffusion as drawn, side area against
the technology LEF's table. Its six drawn cases (`make
check-antenna-cases`, a step of continuous integration) give the
expected verdict each, including over-limit layouts that must fail.

Outline B of run 17 (flow of `eb092ec`): the GDS check finds no
conductor over its limit on li1 or met1 to met5 (worst 89%, 83%, 89% and
73% of the limit on met1 to met4; none at half its limit on li1 and
met5), and sign-off's antenna check passes (record, sections 6 and 7).
The flow placed 2,924 diodes; setup and slew are worse than in run 16
(below). Outline A's layout is run 16's, from the flow before the LEF
copy; its GDS was not measured by the own check, so conductors over the
limit may stand in it.

Closed:

- specification, interface, design review, reference model and vectors
- RTL of every unit at full size (`ECHO_TAPS` = 4) with ten SRAM macros,
  frozen at `d443fe2`
- self-checking testbench: 12 of 12 runs pass on the RTL, and coverage
  and mutants pass in the sign-off of both levels (A run 16, B run 17)
- the four surviving mutants (5, 12, 93, 107) settled by proofs run on
  the current RTL: 5 reaches no output, 107 never acts, 93 at the filter
  level with free products, 12 for the state-bank order
  (runs/mutants.rst, with the assumptions of each proof and the tasks
  left undecided)
- layout of the current freeze on both outlines (A run 16, B run 17):
  DRC, LVS, equivalence, gatesim, routing, IR, power, placement, macros,
  clocks and hold; the own checks and hand-off views of run 16, and on
  run 17's outline B the own checks that read one outline
- antenna ratios on outline B's GDS (run 17): no conductor over the
  technology LEF's limit on li1 to met5, measured by the own check, with
  the diode counted as diffusion only
- port skew of `clk` on outline A: 0.278 ns against 0.5 ns (run 16; 0.679
  ns in run 15), since the repair stage's port-register step counts the
  scan chains' end registers

Open, each failing item with its figure and cause in signoff/pending
(outline A from run 16, outline B from run 17; attempts in
runs/closure_run11.rst section 5, runs/closure_run12.rst sections 5 and
11, runs/closure_run15.rst section 8, runs/closure_run16.rst sections 3.4
to 3.7):

- setup at ss in func: outline A -0.371 ns on 8 endpoints, the four worst
  from `u_frame_banks.sb_zero_stage2_reg` into the subtractor's slots,
  the first launched 1.18 ns after its capture clock, with 31 buffers in
  its data path; outline B -1.047 ns on 10 endpoints (run 17; run 16:
  -0.429 ns), the worst from `u_sequencer.sm_bank_reg` into
  `u_smoother.prediction[14]_reg`, launched 0.94 ns after its gated
  capture clock, with 10.8 ns through 7 repeaters and 22 logic cells
- slew and capacitance at every corner: of the cell pins over their slew
  limit at ss, 65% on outline A (run 16) and 81% on outline B (run 17)
  are within 0.1 ns of it; the worst are on nets that the repair route laid over four
  times their half perimeter, and on nets of over 1,000 um. The detour
  stage routes again only the two longest detours that carry a miss:
  routing every detour again, or outline A's four that carry a miss, did
  not converge in the detailed router (record, section 3.6). The
  read-data pins of `u_state0` carry up to 99 fF (A) and 75 fF (B)
  against 27.56 fF: the
  global route sends their nets along the macro's top edge (record,
  section 3.3). The repair route places diodes without the tie cells'
  padding, which the hold stage then restores (record, section 3.4)
- antenna ratios on outline A's GDS: its layout is run 16's, made with
  the kit's cell LEF, whose diode counts as gate in OpenROAD's check; its
  GDS was not measured by the own check, and it was not laid out again
  with the LEF copy, so conductors over the limit may stand in it
- run 17's outline B, with the diode counted as diffusion only, took
  2,709 diodes and 244 jumpers at global route and 2,924 diodes in all;
  its setup (-1.047 ns) and slew (896 pins at ss) are worse than run
  16's (-0.429 ns, 833 pins) on the same floorplan, and were not worked
  on after the antenna change (runs/closure_run17.rst, section 7)
- the global-route stage's antenna repair sends nets round crowded areas
  (run 16's outline B: one net of a wire-repeater chain into `u_state1`
  drives 0.62 pF after it)
- outline B's main detailed route left violations at its 30-iteration
  bound (run 16: 52, at the west edge of `u_state1`; run 17: 265, 618 in
  the router's report after the antenna rounds), which its repair route
  then cleared
- no uninterrupted `make signoff` has run on both levels; run 16 was
  finished by hand with the make's commands after sessions ended under it
  (record, section 3), and run 17 laid out outline B alone with `make
  gds-b`, its sign-off run again after a session ended under the first
- the Liberty models carry none of the SDC's 5% derates, so they read 0.16
  to 0.46 ns optimistic against flat timing (run 10, runs/views.rst,
  section 9)
- four-state simulation of the RTL: Icarus 13 cannot compile
  `pcc_booth_mult.sv`, so the own X check runs on the gate netlist
- the kit's density rules are not checked (signoff notes "density was not
  checked")

Continuous integration (`bash .ci/run`) passed on a clean clone of commit
`7fbed7f` with an empty HOME and 3 threads: 5 passed, 0 failed (sign-off
function checks 274 s, GDS antenna check cases 2 s, flow to global
placement of outline A 518 s, early sign-off 134 s and 58 s). Later
commits change only the README.

## Targets and results

Each target from the requirements against the figure measured, on the
current RTL freeze (`d443fe2`). Layout figures of outline A are run
16's (runs/closure_run16.rst, section 3.7; runs/excerpts_run16.rst), of
outline B run 17's (runs/closure_run17.rst, section 7;
runs/excerpts_run17.rst); runs/signoff.csv holds each level's figures
from the `signoff run --record` of those runs.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner (ss, 1.60 V, 100 C), 5% OCV | 12.5 ns, WNS >= 0 | A: -0.371 ns; B: -1.047 ns (missed) | A run 16, B run 17 |
| hold, every corner | >= 0 | A: +0.152 (ss), +0.050 (tt), +0.028 ns (ff); B: +0.198, +0.087, +0.029 ns | A run 16, B run 17 |
| sustained throughput | <= 8.0 cycles per sample | 8.000 | bench `workload` |
| decoder within half a block period, every symbol used | no `sts_late`; at 10 Msps every pair accepted in the cycle after its valids rise | last symbol 2040 cycles after the last first-pass sample at 10 Msps: no `sts_late`, no pair held; 1989 cycles at peak input: no `sts_late`, 8.000 cycles per sample | bench `phase_noise`, `backpressure` |
| starting utilization, outline A / B | 44% / 48% | 44.00% / 48.00% | floorplan, run 16 |
| die area, outline A / B | 7,560,000 to 7,715,000 / 6,935,000 to 7,075,000 um2 | 7,636,712 / 7,004,180 um2 (3487.72 x 2189.60, 3198.84 x 2189.60 um) | run 16 |
| outline aspect, long side south | near 1.6:1 | 3488 x 2190 um (1.59) | run 16 |
| pins: south, west, north unchanged in outline B | no pin moved | 154 pins in each, none moved, east order kept | run 16 (own checks) |
| scan chains | 8, chain 7 on `ring_clk` | 4 x 1491 + 3 x 1492 + 55, all shift on both final netlists | A run 16, B run 17 (own checks) |
| static IR drop per rail | <= 3% | A and B: 0.068% (signoff ir) | A run 16, B run 17 |
| DRC, kit deck | no marker | A: none; B: none | A run 16, B run 17 |
| antenna ratios, technology LEF's table | no conductor over | A: not measured on the GDS (sign-off's database check passes, with the diode counted as gate); B: none on li1 to met5 in the GDS, worst 89% of the limit (`make check-antenna-b`), sign-off's check passes | A run 16, B run 17 |
| slew, capacitance | within the SDC's and Liberty's limits | A: 971 slew and 5 capacitance pins over at ss; B: 896 and 3 (missed) | A run 16, B run 17 |
| clock checks (port skew 0.5 ns, clock slew 150 ps) | met | A: port skew 0.278 ns, clock slew 125 ps; B: 0.270 ns, 115 ps | A run 16, B run 17 |
| power at the workload's activity | reported | A: 163.25 mW; B: 162.68 mW (signoff power, 4 mW per macro) | A run 16, B run 17 |
| signals on met1 to met4 | met5 kept free | signoff routing passes | A run 16, B run 17 |
| cells | 83,000 planned | 82,823 synthesized (signoff size) | run 16 |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `pcc_top` is the top |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of the bench vectors |
| tests/cases/ | bench vectors written by model/gen_cases.py |
| tests/antenna/ | drawn cases of the GDS antenna check |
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
lock,design,bench,mutants,coverage`, the GDS antenna check's drawn cases, the flow through global placement of
outline A (without timing-driven weights) with its floorplan and scan check,
and `signoff run --early` on both levels. The flow fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply. Other targets:

    make synth scan          # synthesis and the frozen scan-inserted netlist
    make place-a place-b     # each outline through placement
    make gds-a gds-b         # clock tree, routing, fill and GDS of each outline
    make gds-b ECO=0         # the same without the post-route repair stage (the default runs it)
    make views check-views   # hand-off views of both outlines and their read-back check
    make own-checks          # scan shift, X check, pin comparison, floorplan checks, GDS antenna ratios
    make check-antenna-cases # the GDS antenna check on its six drawn layouts
    make signoff             # both outlines to GDS, the sign-off command, own checks
    python3 model/gen_cases.py   # regenerate the bench vectors and model figures

`build/` is where every stage writes its database. A stage reruns when the
content of its scripts or inputs changes, not their dates.
