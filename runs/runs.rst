.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

==============
Run table
==============

Each run that decided something is listed below, with the stage it reached
and its figures. Timing is at ss_100C_1v60 with 5% derate and 0.4 ns setup
uncertainty; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 10 10 10 10 8 18

   * - run
     - record
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells, area
   * - 1
     - trial_synthesis
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 124,960 cells, 3.49 mm2 (6 taps)
   * - 2
     - synthesis_4taps
     - scan insertion
     - --
     - --
     - --
     - --
     - --
     - 82,644 cells, 0.58 mm2 of cells (4 taps)
   * - 3
     - placement_a
     - placement, outline A
     - -2.755
     - -423.06
     - --
     - 6
     - --
     - 93,272 cells
   * - 3
     - placement_a
     - placement, outline B
     - -4.119
     - -562.69
     - --
     - --
     - --
     - 93,342 cells
   * - 4
     - clock_tree_a
     - clock tree, outline A
     - -4.244
     - -172.44
     - +0.137 (ss), +0.045 (ff)
     - --
     - --
     - --
   * - 4
     - clock_tree_a
     - global route, outline A (stopped, GRT-0183)
     - -5.592
     - -647.37
     - -0.218 (ss), -0.232 (ff)
     - 20
     - --
     - --
   * - 5
     - rtl_timing
     - placement, outline A, non-timing-driven
     - -0.975
     - -15.11
     - --
     - --
     - --
     - 82,963 cells synthesized, 93,194 placed
   * - 6
     - full_pass
     - placement, outline A
     - +0.036
     - 0.00
     - --
     - 3
     - --
     - 93,428 cells
   * - 6
     - full_pass
     - placement, outline B
     - -2.691
     - -28.85
     - --
     - 2
     - --
     - 93,985 cells
   * - 6
     - full_pass
     - clock tree, outline A
     - -0.004
     - -0.004
     - +0.099 (ss), +0.045 (ff)
     - --
     - --
     - --
   * - 6
     - full_pass
     - clock tree, outline B
     - -2.487
     - -28.77
     - +0.220 (ss), +0.023 (ff)
     - --
     - --
     - --
   * - 6
     - full_pass
     - global route, outline A
     - -0.488
     - -13.11
     - +0.218 (ss), -0.026 (ff)
     - 0
     - --
     - --
   * - 6
     - full_pass
     - global route, outline B
     - -3.134
     - -45.18
     - +0.141 (ss), +0.002 (ff)
     - 0
     - --
     - --
   * - 6
     - full_pass
     - detailed route and GDS, outline B
     - --
     - --
     - --
     - --
     - 0
     - --
   * - 6
     - full_pass
     - sign-off, outline B (DRC not in)
     - -2.883
     - -37.17
     - -0.078 (ss), -0.044 (ff)
     - --
     - 0 (router)
     - --
   * - 7
     - signoff_pass
     - kit DRC deck on run 6 GDS, outline B
     - --
     - --
     - --
     - --
     - 3 (npc.2)
     - --
   * - 7
     - signoff_pass
     - whole sign-off, outline B (SIGNOFF FAIL)
     - -2.883
     - -37.17
     - -0.078 (ss), -0.044 (ff)
     - --
     - 2 (npc.2, kit deck)
     - 894,868 um2 of cells
   * - 7
     - signoff_pass
     - post-route repair, outline B (stopped in detailed route)
     - --
     - --
     - --
     - congestion (GRT-0115)
     - 155,919 at 30% of iteration 0
     - 3,933 cells changed
   * - 7
     - signoff_pass
     - detailed route, two antenna rounds and GDS, outline A
     - --
     - --
     - --
     - --
     - 0 (router), 0 antenna
     - --
   * - 7
     - signoff_pass
     - partial sign-off, outline A (no drc, lvs, gatesim)
     - -0.509
     - -9.87
     - -0.014 (ff)
     - --
     - --
     - --
   * - 8
     - signoff_a
     - whole sign-off, outline A (SIGNOFF FAIL)
     - -0.509
     - -9.87
     - -0.014 (ff)
     - --
     - 3 (npc.2, kit deck)
     - 901,492 um2 of cells
   * - 8
     - signoff_a
     - post-route repair, outline B (detailed route running)
     - -0.050 (before route)
     - -0.06 (before route)
     - --
     - --
     - 24 to 56 from iteration 15 to 25
     - 3,743 cells changed
   * - 8
     - signoff_a
     - post-route repair, outline A (stopped in detailed route)
     - -0.497 (before route)
     - -5.60 (before route)
     - --
     - --
     - 6,110 at iteration 7
     - 3,999 cells changed
   * - 9
     - floorplan_run9
     - placement, outline A (new freeze, read registers held)
     - -0.002
     - --
     - --
     - 4 (estimate)
     - --
     - 92,912 cells
   * - 9
     - floorplan_run9
     - placement, outline B
     - +0.037
     - --
     - --
     - 71 (estimate)
     - --
     - 92,800 cells
   * - 9
     - floorplan_run9
     - clock tree and repair, outline A
     - -0.128
     - -6.29
     - +0.146 (ss), +0.047 (ff)
     - --
     - --
     - --
   * - 9
     - floorplan_run9
     - clock tree and repair, outline B
     - -0.012
     - -0.01
     - +0.223 (ss), +0.046 (ff)
     - --
     - --
     - --
   * - 10
     - closure_run10
     - clean-checkout build of ``7f33caa``: synthesis to clock tree, both outlines
     - as run 9
     - as run 9
     - as run 9
     - --
     - --
     - 83,063 cells after synthesis
   * - 10
     - closure_run10
     - global route and repair, outline A
     - -0.373
     - -1.11
     - +0.157 (ss)
     - 0
     - --
     - --
   * - 10
     - closure_run10
     - global route and repair, outline B
     - -0.788
     - -3.91
     - -0.002 (ss), -0.064 (ff)
     - 78
     - --
     - --
   * - 10
     - closure_run10
     - placement, outline A, no buffers below drive 4 (rejected)
     - -0.445
     - -2.06
     - --
     - --
     - --
     - 92,003 cells, 159 buffer runs removed
   * - 10
     - closure_run10
     - detailed route, fill, GDS and whole sign-off, outline A
     - -0.875
     - -1.18
     - -0.015 (ss), -0.023 (tt), -0.007 (ff)
     - --
     - 0
     - SIGNOFF FAIL; 1 antenna net
   * - 10
     - closure_run10
     - detailed route, fill, GDS and whole sign-off, outline B
     - -0.603
     - -5.71
     - -0.046 (ss), -0.071 (tt), -0.067 (ff)
     - --
     - 0
     - SIGNOFF FAIL
   * - 10
     - closure_run10
     - global route with the clock branches balanced again, outline A
     - -0.667
     - -10.00
     - -0.151 (ss)
     - 0
     - --
     - kept for hold; setup worse
   * - 10
     - closure_run10
     - global route with the clock branches balanced again, outline B
     - -1.576
     - -4.08
     - +0.155 (ss)
     - 84
     - --
     - kept for hold; setup worse
   * - 10
     - closure_run10
     - clock tree and global route with the current scripts, outline A
     - -0.372
     - -10.48
     - +0.019 (ss)
     - 0
     - --
     - tree repair +0.005 ns setup
   * - 11
     - closure_run11
     - ``signoff run --release`` on run 10's build, outline A
     - -0.875
     - -1.18
     - -0.015 (ss), -0.023 (tt), -0.007 (ff)
     - --
     - 0
     - SIGNOFF FAIL (release bars), 26 passed
   * - 11
     - closure_run11
     - ``signoff run --release`` on run 10's build, outline B
     - -0.603
     - -5.71
     - -0.046 (ss), -0.071 (tt), -0.067 (ff)
     - --
     - 0
     - SIGNOFF FAIL (release bars), 28 passed
   * - 11
     - closure_run11
     - post-route repair stage on run 10's routes, outline A (stage's own extraction)
     - -3.565
     - -85.60
     - -0.024 (ss), +0.010 (ff)
     - --
     - 33 shorts
     - rejected: 44 rerouted nets detoured; 2,393 slew pins
   * - 11
     - closure_run11
     - post-route repair stage on run 10's routes, outline B (stage's own extraction)
     - -8.696
     - -804.97
     - +0.073 (ss), +0.032 (ff)
     - --
     - 10 shorts
     - rejected: 50 rerouted nets detoured; 2,457 slew pins
   * - 11
     - closure_run11
     - repair stage again, outline B, full layer capacity for the incremental route
     - -13.063
     - -459.43
     - +0.089 (ss), +0.034 (ff)
     - --
     - 0
     - rejected: 177 rerouted nets detoured
   * - 11
     - closure_run11
     - repair stage again, outline B, old guides given back to 81 detoured nets
     - -9.172
     - -273.05
     - +0.112 (ss), +0.043 (ff)
     - --
     - 0
     - kept in the stage; 132 nets still detoured; stage stays off
   * - 11
     - closure_run11
     - repair stage again, outline A, full capacity, old guides given back to 86 nets, antenna buffer
     - -4.869
     - -63.55
     - +0.010 (ss), +0.003 (ff)
     - --
     - 0
     - antenna 0 nets; 103 nets still detoured; stage stays off
   * - 12
     - closure_run12
     - repair stage with the ancestors' guides on run 10's routes, outline A, then sign-off
     - -0.526
     - -4.508
     - -0.031 (tt)
     - --
     - 0 (kit deck)
     - 33 nets detoured; 1,382 slew pins; clocks and antenna pass; scan_en lost (fixed)
   * - 12
     - closure_run12
     - the same, outline B, then sign-off
     - -1.240
     - -22.53
     - +0.042 (worst of all corners)
     - --
     - 0 (kit deck)
     - 33 nets detoured; 1,235 slew pins; clocks pass; fails only slack and electrical
   * - 12
     - closure_run12
     - repair stage, third start (long-net bound on slew violators only), outline A, resumed from its saved detailed route, then sign-off
     - -0.470
     - -3.313
     - -0.0005 (tt)
     - --
     - see record
     - 18 nets detoured; 825 slew pins; structure, equivalence, RTL, gatesim, clocks and antenna pass
   * - 12
     - closure_run12
     - the same, outline B
     - -0.645
     - -3.958
     - +0.039 (worst of all corners)
     - --
     - 0 (kit deck)
     - 20 nets detoured; 847 slew pins; fails only slack and electrical
   * - 13
     - closure_run13
     - clean-checkout make signoff, first start (global route balanced the clock branches again)
     - -0.798 (A), -1.576 (B) at global route
     - -8.50, -4.08
     - -0.066 (A, ff), +0.003 (B, ff)
     - 0 (A), 84 (B)
     - --
     - stopped: detailed route on late buffers left driving nothing (DRT-0222); balance taken out of global route
   * - 12
     - closure_run12
     - hold stage on the third start of outline A (one buf_1 at a 0.5 ps miss at tt), then sign-off
     - -0.470
     - -3.313
     - +0.011 (worst of all corners)
     - --
     - 0 (kit deck)
     - fails only slack (setup) and electrical (825 slew pins); record differs from run 10
   * - 12
     - closure_run12
     - repair stage, fourth start (buffer runs within 0.3 ns of failing), outline A on run 10's routes, hold stage, then sign-off
     - -0.446
     - -1.663
     - met at every corner
     - --
     - 0 (kit deck)
     - 17 nets detoured; 830 slew pins; worst path now the Kalman filter's; fails only slack (setup) and electrical
   * - 14
     - closure_run14
     - new RTL freeze (Kalman frequency step a cycle earlier), global route of outline A after antenna repair
     - -1.251
     - -45.67
     - -0.017 (ss), -0.038 (ff)
     - 0
     - --
     - 82,816 cells after synthesis; no state write-data path among the worst
   * - 14
     - closure_run14
     - new RTL freeze, global route of outline B after antenna repair
     - -2.276
     - -18.36
     - +0.256 (ss), +0.033 (ff)
     - 5
     - --
     - worst path inside the smoother's gain multiplier, split by placement
   * - 13
     - closure_run13
     - clean-checkout make signoff, second start: outline B to GDS (run 12's third-start figures); outline A stopped in its first diode round
     - -0.645 (B)
     - --
     - +0.039 (B, ff)
     - --
     - --
     - stopped without a sign-off; repair routes now bounded at 40 iterations
   * - 13
     - closure_run13
     - second repair round on outline B's repaired database, then sign-off (earlier freeze)
     - -0.508
     - -2.793
     - +0.048 (worst of all corners)
     - --
     - 0 (kit deck)
     - 547 slew pins at ss (847 before); SIGNOFF OPEN, 28 passed, open slack and electrical
   * - 14
     - closure_run14
     - clean-checkout make signoff resumed: repair stage on the extracted detailed routes, outline A
     - -2.737 (routed); -0.222 (estimated, after buffer runs out)
     - -20.951
     - -0.129 (ss), -0.044 (ff)
     - --
     - 7 shorts
     - repair route stopped after 40 + 40 iterations on the same 7 shorts; spots now treated by cell moves
   * - 14
     - closure_run14
     - clean-checkout make signoff resumed: repair stage, outline B
     - -2.959 (routed); -0.479 (estimated, after buffer runs out)
     - -23.018
     - +0.193 (ss), 0.000 (ff)
     - --
     - 0 after 32 iterations
     - 1,743 cells changed, 6,224 nets routed again; the make stopped on outline A's stage
   * - 14
     - closure_run14
     - repair route resumed (``cd0e01f``), outline A: spot treatment, diode rounds
     - --
     - --
     - --
     - --
     - 1 short
     - 7 shorts to 1 after two spot rounds (``net6412`` on the ``vccd1`` rail), kept through two diode rounds; a third spot round routing at the session's end, no GDS
   * - 14
     - closure_run14
     - outline B to GDS and ``signoff run --record`` (``cd0e01f``)
     - -2.944
     - -7.996
     - +0.044 (ff, after the hold stage)
     - --
     - 0 (kit deck)
     - SIGNOFF FAIL, 26 passed (failed clocks; open slack, electrical); 1,031 slew pins at ss, clocks failed (port skew 0.875 ns, clock slew 600 ps)
   * - 14
     - closure_run14
     - trial: outline B's strip east of the state banks soft-blocked, to global route (4 threads)
     - -1.313 (after antenna repair)
     - -14.235
     - -0.352 (ss, before the repair stage)
     - 0
     - --
     - gain multiplier all west of the column; run 14's B: -2.276 ns, 5 tracks
   * - 15
     - closure_run15
     - trial: second spot round on run 14's outline A repair route (``968864e``)
     - --
     - --
     - --
     - --
     - 0 in the checker's box
     - the router's report still named the ``vccd1`` short; ``drt::check_drc`` on the saved database found it after the first round and not after the second
   * - 15
     - closure_run15
     - ``make signoff`` from a clean clone (``968864e``), global route, outline A
     - -1.989 (after antenna repair)
     - -15.880
     - -0.435 (ss), -0.503 (ff)
     - 0
     - --
     - hold from a clock net of the tree sent round the state banks' channel mouth (3,878 um of guide, half perimeter about 430 um)
   * - 15
     - closure_run15
     - ``make signoff`` from a clean clone (``968864e``), global route, outline B
     - -0.640 (after antenna repair)
     - -6.414
     - +0.057 (ss), -0.008 (ff)
     - 0
     - --
     - strip east of the state banks soft-blocked; run 14: -2.276 ns, 5 tracks
   * - 15
     - closure_run15
     - ``make signoff`` (``968864e``), detailed route extracted and repair stage, outline B
     - -1.253 (extracted route); +0.028 after the buffer runs' removal, estimated
     - -4.837
     - -0.205 (ss, extracted route)
     - --
     - 0 (router, main route after 20 iterations)
     - 1,920 slew and 10 capacitance pins on the extracted route (run 14: 2,335 and 7), 186 and 3 after repair, estimated; repair route at the session's end
   * - 15
     - closure_run15
     - ``make signoff`` (``968864e``), detailed route extracted and repair stage, outline A
     - -3.000 (extracted route); -0.464 after the buffer runs' removal, estimated
     - -17.478
     - -1.089 (ss), -0.486 (ff), extracted route, before the stage's hold repair
     - --
     - 0 (router, main route after 22 iterations)
     - 2,557 slew and 8 capacitance pins on the extracted route (run 14: 2,189 and 5), 180 and 4 after repair, estimated; repair route at the session's end
   * - 15
     - closure_run15
     - outline A: repair route resumed by hand (``298e91c``), hold stage, GDS, ``signoff run --record``
     - -0.368
     - -24.12
     - +0.026 (ff, after the hold stage)
     - --
     - 0 (kit deck)
     - SIGNOFF FAIL, 25 passed (failed clocks: port skew 0.679 ns on the register before ``scan_out[5]``; open slack, electrical); 1,101 slew and 6 capacitance pins at ss
   * - 15
     - closure_run15
     - outline B: repair route resumed by hand (``40cd991``), hold stage, GDS, ``signoff run --record``
     - -0.413
     - -2.502
     - +0.032 (ff)
     - --
     - 0 (kit deck)
     - SIGNOFF FAIL, 26 passed (failed clocks only on its stale pending row; open slack, electrical); 702 slew and 3 capacitance pins at ss; clocks pass (port skew 0.388 ns, clock slew 148 ps)
   * - 15
     - closure_run15
     - trial: global-route antenna repair without jumpers, outline A (section 6)
     - -6.709 (after antenna repair)
     - -28.191
     - +0.159 (ss), -0.006 (ff)
     - 0
     - --
     - ``net9813`` guide 1,725 um (3,878 with jumpers); one address net of ``u_state1`` 5.6 ns; not taken
   * - 16
     - closure_run16
     - ``make signoff`` from a clean clone (``c9ae933``), new RTL freeze ``d443fe2``, global route, outline A
     - -2.247 (after antenna repair)
     - -25.728
     - +0.198 (ss), -0.023 (ff)
     - 0
     - --
     - die 3,487.72 x 2,189.60 um; 82,841 cells after synthesis
   * - 16
     - closure_run16
     - ``make signoff`` from a clean clone (``c9ae933``), global route, outline B
     - -7.846 (after antenna repair)
     - -28.570
     - -0.043 (ss), -0.097 (ff)
     - 2
     - --
     - one antenna-repaired net of a wire-repeater chain into ``u_state1`` drives 0.62 pF
   * - 16
     - closure_run16
     - ``make signoff`` (``c9ae933``), detailed route extracted and repair stage, outline A
     - -2.588 (extracted route); -2.435 after the buffer runs' removal, estimated
     - -56.594
     - -0.120 (ss, extracted route)
     - --
     - 0 (router, main route after 16 iterations)
     - 2,531 slew and 13 capacitance pins on the extracted route, 122 and 5 after repair, estimated; repair route at the session's end
   * - 16
     - closure_run16
     - ``make signoff`` (``c9ae933``), detailed route, outline B
     - --
     - --
     - --
     - --
     - 16 (router, iteration 46, stopped)
     - 18 violations from iteration 21, 16 from 39; routes now stop after 30 iterations (``993d127``)
   * - 16
     - closure_run16
     - outline A: repair route resumed by hand (``28b1257``), hold stage (``62989d6``), GDS, ``signoff run --record``
     - -0.977
     - -2.489
     - +0.028 (ff)
     - --
     - 0 (kit deck)
     - SIGNOFF FAIL, 25 passed (failed clocks only on its stale pending row; open slack, electrical); 981 slew and 6 capacitance pins at ss; port skew 0.278 ns
   * - 16
     - closure_run16
     - outline B: repair route resumed by hand (``28b1257``), hold stage (``62989d6``), GDS, ``signoff run --record``
     - -0.429
     - -2.429
     - +0.047 (ff)
     - --
     - 0 (kit deck)
     - SIGNOFF OPEN, 27 passed (open slack, electrical); 833 slew and 2 capacitance pins at ss; clocks pass (port skew 0.353 ns, clock slew 117 ps)
   * - 16
     - closure_run16
     - trial: detoured nets routed again in their pins' rectangle, both outlines (section 3.6)
     - --
     - --
     - --
     - --
     - A 1,082, B 153 (router, iteration 9, stopped)
     - 27 and 34 nets routed again; not converging; not taken
   * - 16
     - closure_run16
     - trial: outline A's two detoured nets of its misses routed again by hand (section 3.6)
     - -0.371 (extracted)
     - -1.502
     - +0.152 (ss)
     - --
     - 0 (router, iteration 5)
     - 971 slew and 5 capacitance pins at ss
   * - 16
     - closure_run16
     - detour stage in the make (``8cb07f3``), outline A, four nets that carry a miss
     - --
     - --
     - --
     - --
     - 119 (router, iteration 8, stopped)
     - 165, 114, 120, 120, 119, 119, 119, 119; since ``8943072`` two nets at most
   * - 16
     - closure_run16
     - outline A: detour stage (``8943072``, two nets), fill, GDS, ``signoff run --record``
     - -0.371
     - -1.507
     - +0.028 (ff)
     - --
     - 0 (kit deck)
     - SIGNOFF OPEN, 26 passed (open slack, electrical); 971 slew and 5 capacitance pins at ss; port skew 0.278 ns, clock slew 125 ps
   * - 16
     - closure_run16
     - outline B: detour stage (``8943072``, no net), fill, GDS, ``signoff run --record``
     - -0.429
     - -2.429
     - +0.047 (ff)
     - --
     - 0 (kit deck)
     - SIGNOFF OPEN, 27 passed; the layout of the earlier sign-off
   * - 17
     - closure_run17
     - outline B, cell LEF copy without the diode's gate area (``eb092ec``): global route and antenna repair
     - -3.994
     - -15.027
     - -0.096 (fast)
     - 2 tracks (before antenna repair)
     - --
     - 2,709 diodes and 244 jumpers; 11 nets over in OpenROAD's check after it
   * - 17
     - closure_run17
     - outline B: detailed route (30 iterations) and two antenna rounds
     - --
     - --
     - --
     - --
     - 618 (router)
     - no net over in OpenROAD's check; streamed GDS: no conductor over on li1 to met5, worst 89% of the limit
   * - 17
     - closure_run17
     - outline B: repair, hold and detour stages, fill, GDS, GDS antenna check, ``signoff run --record``
     - -1.047
     - -1.876
     - +0.029 (ff)
     - --
     - 0 (kit deck)
     - SIGNOFF OPEN, 28 passed (open slack, electrical); GDS antenna check: no conductor over on li1 to met5 (worst 89%); 896 slew and 3 capacitance pins at ss
