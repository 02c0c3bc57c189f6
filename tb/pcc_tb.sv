// ----------------------------------------------------------------------------
// pcc_tb.sv : self-checking top-level testbench of pcc_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pcc_tb;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int BLOCK       = 512;
  localparam int SYMBOLS     = 256;
  localparam int MAX_BLOCKS  = 32;
  localparam int MAX_SAMPLES = MAX_BLOCKS * BLOCK;
  localparam int MAX_SOFT    = MAX_BLOCKS * SYMBOLS;
  localparam int MAX_EXP     = 2 * MAX_BLOCKS * (BLOCK + 1);
  localparam int MAX_BURSTS  = 2 * MAX_BLOCKS;
  localparam int QUEUE       = 64;
  localparam int NEVER       = 1 << 30;

  localparam logic [5:0] NODE = 6'h2A;

  // The first frame after a ring reset is driven after this ring_clk edge,
  // so its byte 0 arrives on the next one, the third after ring_rst_n rises.
  localparam int RING_FIRST_EDGE = 2;
  localparam logic [1:0] OP_STATUS = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_FETCH = 2'b11;

  // register addresses
  localparam logic [7:0] A_ID          = 8'h00;
  localparam logic [7:0] A_CTRL        = 8'h01;
  localparam logic [7:0] A_STATUS      = 8'h02;
  localparam logic [7:0] A_COMMIT      = 8'h03;
  localparam logic [7:0] A_KF_FSHIFT   = 8'h0C;
  localparam logic [7:0] A_MU_ECHO     = 8'h0D;
  localparam logic [7:0] A_MU_FAR      = 8'h0E;
  localparam logic [7:0] A_FAR_FSHIFT  = 8'h0F;
  localparam logic [7:0] A_MARGIN_LO   = 8'h10;
  localparam logic [7:0] A_MARGIN_HI   = 8'h11;
  localparam logic [7:0] A_WAIT_LIMIT  = 8'h12;
  localparam logic [7:0] A_LATE_COUNT  = 8'h13;
  localparam logic [7:0] A_DROP_COUNT  = 8'h14;
  localparam logic [7:0] A_BLOCK_COUNT = 8'h15;
  localparam logic [7:0] A_FREQ_LO     = 8'h16;
  localparam logic [7:0] A_FREQ_HI     = 8'h17;

  // STATUS bits
  localparam logic [7:0] ST_LATE    = 8'h01;
  localparam logic [7:0] ST_DROP    = 8'h02;
  localparam logic [7:0] ST_STALL   = 8'h04;
  localparam logic [7:0] ST_PENDING = 8'h08;
  localparam logic [7:0] ST_RUNNING = 8'h10;

  // source, decoder and sink modes
  localparam int SRC_PACED = 1;
  localparam int SRC_FULL  = 2;
  localparam int CANC_READY  = 0;
  localparam int CANC_RANDOM = 1;
  localparam int CANC_STALL  = 2;

  // ==========================================================================
  // Clocks, resets and design
  // ==========================================================================

  real  period_ns;
  real  reset_min_ns;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [7:0]  ring_in     = 8'h00;
  logic        ring_in_sof = 1'b0;
  logic [23:0] comp_data   = 24'h0;
  logic        comp_valid  = 1'b0;
  logic [23:0] ref_data    = 24'h0;
  logic        ref_valid   = 1'b0;
  logic [23:0] soft_data   = 24'h0;
  logic        soft_valid  = 1'b0;
  logic        canc_ready  = 1'b0;

  wire  [7:0]  ring_out;
  wire         ring_out_sof;
  wire         comp_ready;
  wire         ref_ready;
  wire         soft_ready;
  wire  [23:0] canc_data;
  wire         canc_valid;
  wire         frm_p1_start;
  wire         frm_p2_start;
  wire         frm_pass;
  wire         frm_last;
  wire  [1:0]  frm_tag;
  wire         sts_late;
  wire         sts_drop;
  wire         sts_stall;
  wire         sts_active;
  wire  [7:0]  scan_out;

  pcc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_in_sof  (ring_in_sof),
    .ring_out     (ring_out),
    .ring_out_sof (ring_out_sof),
    .comp_data    (comp_data),
    .comp_valid   (comp_valid),
    .comp_ready   (comp_ready),
    .ref_data     (ref_data),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .soft_data    (soft_data),
    .soft_valid   (soft_valid),
    .soft_ready   (soft_ready),
    .canc_data    (canc_data),
    .canc_valid   (canc_valid),
    .canc_ready   (canc_ready),
    .frm_p1_start (frm_p1_start),
    .frm_p2_start (frm_p2_start),
    .frm_pass     (frm_pass),
    .frm_last     (frm_last),
    .frm_tag      (frm_tag),
    .sts_late     (sts_late),
    .sts_drop     (sts_drop),
    .sts_stall    (sts_stall),
    .sts_active   (sts_active),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // The ring clock starts off the core clock's grid so that no two edges meet.
  initial begin
    period_ns = 12.5;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    reset_min_ns = (13.0 * period_ns > 160.0) ? 13.0 * period_ns : 160.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #20.0;
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [24:0] comp_mem  [0:MAX_SAMPLES-1];
  logic [24:0] ref_mem   [0:MAX_SAMPLES-1];
  logic [24:0] soft_mem  [0:MAX_SOFT-1];
  logic [12:0] count_mem [0:MAX_BLOCKS-1];
  logic [25:0] exp_mem   [0:MAX_EXP-1];
  logic [16:0] freq_mem  [0:MAX_BLOCKS-1];

  int vec_blocks = 0;
  int soft_off  [0:MAX_BLOCKS-1];
  int exp_nb    = 0;
  int exp_base  [0:MAX_BURSTS-1];
  int freq_n    = 0;
  string scenario = "";

  // burst b of an epoch in engine order: P1(0), P1(1), P2(0), P1(2), P2(1), ...
  function automatic int burst_pass(input int b);
    return (b >= 2 && b % 2 == 0) ? 1 : 0;
  endfunction

  function automatic int burst_block(input int b);
    if (b == 0) return 0;
    if (b % 2 == 1) return (b + 1) / 2;
    return b / 2 - 1;
  endfunction

  function automatic int burst_of(input int pass, input int blk);
    if (pass == 1) return 2 * blk + 2;
    return (blk == 0) ? 0 : 2 * blk - 1;
  endfunction

  task automatic load_case(input string name);
    int i;
    int total;
    scenario = name;
    for (i = 0; i < MAX_SAMPLES; i++) begin
      comp_mem[i] = 25'h1000000;
      ref_mem[i]  = 25'h1000000;
    end
    for (i = 0; i < MAX_SOFT; i++) soft_mem[i] = 25'h1000000;
    for (i = 0; i < MAX_BLOCKS; i++) count_mem[i] = 13'h1000;
    for (i = 0; i < MAX_EXP; i++) exp_mem[i] = 26'h2000000;
    for (i = 0; i < MAX_BLOCKS; i++) freq_mem[i] = 17'h10000;
    $readmemh($sformatf("tests/cases/%s/comp.hex", name), comp_mem);
    $readmemh($sformatf("tests/cases/%s/ref.hex", name), ref_mem);
    $readmemh($sformatf("tests/cases/%s/counts.hex", name), count_mem);
    $readmemh($sformatf("tests/cases/%s/expected.hex", name), exp_mem);
    $readmemh($sformatf("tests/cases/%s/freq.hex", name), freq_mem);

    vec_blocks = 0;
    while (vec_blocks < MAX_BLOCKS && !count_mem[vec_blocks][12]) vec_blocks++;
    total = 0;
    for (i = 0; i < vec_blocks; i++) begin
      soft_off[i] = total;
      total += count_mem[i];
    end
    if (total > 0) $readmemh($sformatf("tests/cases/%s/soft.hex", name), soft_mem);
    if (vec_blocks < 2 || comp_mem[vec_blocks * BLOCK - 1][24] || ref_mem[vec_blocks * BLOCK - 1][24])
      fail($sformatf("vectors of %s incomplete (%0d blocks)", name, vec_blocks));
    if (total > 0 && soft_mem[total - 1][24]) fail($sformatf("soft symbols of %s incomplete", name));

    // bursts of expected.hex, each behind its header
    exp_nb = 0;
    i = 0;
    while (i < MAX_EXP && !exp_mem[i][25]) begin
      if (!exp_mem[i][24] || exp_nb >= MAX_BURSTS) begin
        fail($sformatf("expected.hex of %s: no header at word %0d", name, i));
        break;
      end
      if (exp_mem[i][20] != burst_pass(exp_nb) || exp_mem[i][19:0] != burst_block(exp_nb))
        fail($sformatf("expected.hex of %s: burst %0d out of engine order", name, exp_nb));
      exp_base[exp_nb] = i + 1;
      exp_nb++;
      i += BLOCK + 1;
    end

    // FREQ after each second pass
    freq_n = 0;
    while (freq_n < MAX_BLOCKS && !freq_mem[freq_n][16]) freq_n++;
    if (freq_n != (exp_nb - 1) / 2) fail($sformatf("freq.hex of %s: %0d values for %0d bursts", name, freq_n, exp_nb));
    $display("case %s: %0d blocks, %0d soft symbols, %0d expected bursts", name, vec_blocks, total, exp_nb);
  endtask

  // ==========================================================================
  // Failures and watchdog
  // ==========================================================================

  int  errors   = 0;
  int  cyc      = 0;
  int  wd_limit = 400000;
  string test_name = "";

  task automatic fail(input string msg);
    errors++;
    $display("ERROR %0t [%s] %s", $realtime, test_name, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  task automatic expect8(input string what, input logic [7:0] got, input logic [7:0] want);
    if (got !== want) fail($sformatf("%s: got %02h, expected %02h", what, got, want));
  endtask

  // ==========================================================================
  // Run controls (set by the run scripts)
  // ==========================================================================

  int src_mode     = 0;      // 0 off, paced or full rate
  int src_blocks   = 0;      // pairs offered: src_blocks * BLOCK
  int src_t0       = 0;
  int ref_lag      = 0;      // cycles between comp_valid and ref_valid
  bit src_restart  = 1;      // sources restart at sample 0 on a core reset

  bit dec_on       = 1;
  int dec_delay    = 100;
  int dec_gap      = 4;
  int dec_wrong    = -1;     // block whose flagged symbol carries a wrong tag
  int dec_extra    = -1;     // block followed by four symbols too many
  int dec_hold_blk = -1;     // block held back while dec_hold is set
  int dec_slow_blk = -1;     // block answered dec_slow cycles later than the others
  int dec_slow     = 0;
  int dec_budget   = -1;     // cycles from the last P1 sample to the last symbol, -1 to use dec_delay
  int dec_skip_blk = -1;     // block never answered
  bit dec_hold     = 0;
  bit dec_keep     = 0;      // the decoder keeps its queue over a core reset

  int canc_mode    = CANC_READY;

  bit exp_on       = 0;
  bit exp_restart  = 0;
  bit exp_mask [0:MAX_BURSTS-1];

  bit chk_accept   = 0;      // every pair accepted in the cycle after its valids rise
  int held_pairs   = 0;      // pairs not accepted in the cycle after their valids rise
  int longest_hold = 0;
  bit chk_events   = 1;      // sts_late and sts_drop matched to their causes
  bit no_stall     = 0;
  bit act_chk      = 1;
  bit quiet        = 0;      // no cancelled sample may be offered

  // ==========================================================================
  // Core-clock monitors and drivers
  // ==========================================================================
  // Every output is sampled at the falling edge, where it is settled, and every
  // input changes there. A valid and ready seen together at a falling edge make
  // a transfer at the next rising edge. Core resets are asserted just after a
  // rising edge, so a predicted transfer always happens.

  int epoch        = 0;
  int rst_low      = 0;
  int rst_high     = 0;

  // sources
  int  c_idx = 0;
  int  r_idx = 0;
  int  c_rise = 0;
  int  r_rise = 0;
  bit  c_x = 0;
  bit  r_x = 0;
  int  ep_pairs = 0;
  int  all_pairs = 0;
  int  blk_time [0:MAX_BLOCKS-1];
  int  pair_time [0:MAX_SAMPLES-1];
  bit  prev_comp_ready = 0;

  // output bursts
  int  sb_b = 0;
  int  sb_n = 0;
  int  last_xfer = -10;
  int  streak = 0;
  bit  k_hold = 0;
  logic [23:0] k_data = 0;
  logic [3:0]  k_frm = 0;
  int  p2_bursts = 0;

  // schedule events of the epoch, by block
  int  st_n = 0;
  int  p1_start  [0:MAX_BLOCKS-1];
  int  p2_start  [0:MAX_BLOCKS-1];
  int  p1_first  [0:MAX_BLOCKS-1];
  int  p1_last   [0:MAX_BLOCKS-1];
  int  flag_xfer [0:MAX_BLOCKS-1];
  bit  dlv_full  [0:MAX_BLOCKS-1];
  int  dlv_time  [0:MAX_BLOCKS-1];
  int  burst_first [0:MAX_BURSTS-1];
  int  burst_end [0:MAX_BURSTS-1];
  int  sweeps_timed = 0;
  int  p2_cur = -1;
  int  p1_starts = 0;
  int  p2_starts = 0;
  bit  prev_p1 = 0;
  bit  prev_p2 = 0;

  // decoder queue
  int  dq_blk   [0:QUEUE-1];
  int  dq_epoch [0:QUEUE-1];
  int  dq_ready [0:QUEUE-1];
  int  dq_head = 0;
  int  dq_tail = 0;
  int  d_sym = 0;
  int  d_last = -100;
  int  d_sent = 0;
  bit  s_x = 0;
  int  junk_left = 0;

  // soft-symbol reception, by block
  int  sym_time   [0:MAX_SOFT-1];
  int  close_xfer [0:MAX_BLOCKS-1];
  int  rx_blk = -1;

  // status pulses
  int  late_at [0:MAX_BLOCKS-1];
  int  drop_owed = -1;
  int  drop_credit = -1;
  int  late_pulses = 0;
  int  drop_pulses = 0;
  bit  prev_late = 0;
  bit  prev_drop = 0;
  bit  prev_stall = 0;
  int  stall_cycles = 0;
  bit  act_low = 0;
  int  ready_run = 0;
  bit  first_failed = 0;
  bit  verbose = 0;

  function automatic int vec_block(input int blk);
    return blk % vec_blocks;
  endfunction

  // The block with a wrong tag is sent whole even where the vectors hold no
  // symbols for it, since the design must discard it.
  function automatic int dec_length(input int blk);
    int n;
    if (blk < 0) return junk_left;
    n = dec_on ? int'(count_mem[vec_block(blk)]) : 0;
    if (dec_on && blk == dec_wrong) n = SYMBOLS;
    if (blk == dec_extra) n += 4;
    if (blk == dec_skip_blk) n = 0;
    return n;
  endfunction

  function automatic logic [23:0] dec_word(input int blk, input int s);
    logic [23:0] w;
    int vb;
    vb = vec_block(blk);
    if (blk >= 0 && blk == dec_wrong) begin
      if (s == 0) return {8'h5A, 8'hA6, 1'b1, 5'd0, blk[1:0] + 2'd2};
      return {s[7:0], s[7:0] ^ 8'h3C, 1'b0, 7'h55};
    end
    if (blk < 0 || s >= int'(count_mem[vb])) return 24'h33CD55;
    w = soft_mem[soft_off[vb] + s][23:0];
    if (s == 0) w[1:0] = blk[1:0];
    return w;
  endfunction

  function automatic bit dec_doomed(input int slot);
    return dq_epoch[slot] != epoch || dq_blk[slot] == dec_wrong;
  endfunction

  task automatic epoch_clear();
    int i;
    ep_pairs = 0;
    p2_bursts = 0;
    sb_b = 0;
    sb_n = 0;
    st_n = 0;
    k_hold = 0;
    for (i = 0; i < MAX_BLOCKS; i++) begin
      p1_start[i]  = -1;
      p2_start[i]  = -1;
      p1_first[i]  = -1;
      p1_last[i]   = -1;
      flag_xfer[i] = -1;
      dlv_full[i]  = 0;
      dlv_time[i]  = -1;
      blk_time[i]  = -1;
    end
    for (i = 0; i < MAX_BLOCKS; i++) begin
      close_xfer[i] = -1;
      late_at[i]    = -1;
    end
    for (i = 0; i < MAX_BURSTS; i++) begin
      burst_first[i] = -1;
      burst_end[i]   = -1;
    end
    for (i = 0; i < MAX_SAMPLES; i++) pair_time[i] = -1;
    for (i = 0; i < MAX_SOFT; i++) sym_time[i] = -1;
    rx_blk = -1;
    p2_cur = -1;
    drop_owed = -1;
    drop_credit = -1;
  endtask

  initial epoch_clear();

  // The transfer of the last P1(blk) sample is at the next rising edge, and
  // the block's symbols follow back to back so that the last one is
  // transferred dec_budget cycles after it.
  task automatic dec_schedule(input int blk);
    int i;
    int slot;
    for (i = dq_head; i < dq_tail; i++) begin
      slot = i % QUEUE;
      if (dq_blk[slot] == blk && dq_epoch[slot] == epoch)
        dq_ready[slot] = cyc + 1 + dec_budget - dec_length(blk);
    end
  endtask

  // one cancelled sample, at the falling edge before its transfer
  task automatic take_sample();
    int b;
    int blk;
    int pass;
    b = sb_b;
    pass = burst_pass(b);
    blk = burst_block(b);
    if ($isunknown({canc_data, frm_pass, frm_last, frm_tag}))
      fail($sformatf("X on canc_data or frm_* in burst %0d sample %0d", b, sb_n));
    if (quiet) fail("cancelled sample offered after the last expected burst");

    // At most 11 buffered samples leave back to back once canc_ready returns,
    // and at half rate behind them the buffer is empty within 22 cycles.
    streak = (cyc - last_xfer == 1) ? streak + 1 : 1;
    if (verbose && streak > 1) $display("cycle %0d: %0d cancelled samples back to back", cyc, streak);
    if (streak > 11) fail($sformatf("%0d cancelled samples on consecutive cycles", streak));
    if (cyc - last_xfer == 1 && ready_run > 26)
      fail($sformatf("two cancelled samples in consecutive cycles, canc_ready high for %0d cycles", ready_run));
    last_xfer = cyc;
    if (frm_pass !== pass[0] || frm_tag !== blk[1:0])
      fail($sformatf("burst %0d sample %0d: frm_pass %0d frm_tag %0d, expected P%0d(%0d)",
                     b, sb_n, frm_pass, frm_tag, pass + 1, blk));
    if (frm_last !== (sb_n == BLOCK - 1))
      fail($sformatf("burst %0d sample %0d: frm_last %0d", b, sb_n, frm_last));

    // first sample of a burst
    if (sb_n == 0) begin
      if (ep_pairs < BLOCK * (blk + 1 + pass))
        fail($sformatf("P%0d(%0d) output after only %0d pairs", pass + 1, blk, ep_pairs));
      if (b < MAX_BURSTS) burst_first[b] = cyc;
      if (pass == 0 && blk < MAX_BLOCKS) begin
        p1_first[blk] = cyc;
        if (dq_tail - dq_head < QUEUE) begin
          dq_blk[dq_tail % QUEUE]   = blk;
          dq_epoch[dq_tail % QUEUE] = epoch;
          dq_ready[dq_tail % QUEUE] = (dec_budget >= 0) ? NEVER
                                    : cyc + dec_delay + ((blk == dec_slow_blk) ? dec_slow : 0);
          dq_tail++;
        end
      end
    end

    // against the model
    if (exp_on && b < exp_nb && exp_mask[b]) begin
      if (canc_data !== exp_mem[exp_base[b] + sb_n][23:0])
        fail($sformatf("P%0d(%0d) sample %0d: canc_data %06h, expected %06h",
                       pass + 1, blk, sb_n, canc_data, exp_mem[exp_base[b] + sb_n][23:0]));
    end

    // end of the burst
    if (sb_n == BLOCK - 1) begin
      if (verbose) $display("%0t P%0d(%0d) burst done, cycle %0d", $realtime, pass + 1, blk, cyc);
      if (pass == 0 && blk < MAX_BLOCKS) begin
        p1_last[blk] = cyc;
        if (dec_budget >= 0) dec_schedule(blk);
      end
      if (pass == 1) begin
        p2_bursts++;
        if (chk_events && blk < MAX_BLOCKS && !dlv_full[blk] && late_at[blk] < 0)
          fail($sformatf("wait of P2(%0d) ended with symbols missing but no sts_late", blk));
      end
      if (b < MAX_BURSTS) burst_end[b] = cyc;
      sb_b++;
      sb_n = 0;
    end else begin
      sb_n++;
    end
  endtask

  // ==========================================================================
  // Schedule model
  // ==========================================================================
  // Times are cyc values at falling edges. A pair or symbol transferred at a
  // rising edge is dated by the cycle that the edge opens; the writer counts
  // a pair from that cycle, the soft writer a symbol from the next one. A
  // pass decided in cycle c shows its strobe in cycle c+2, requests 4 cycles
  // apart from c+1, and the engine is free 3 cycles after the last request.

  localparam int SWEEP_CYCLES = 4 * BLOCK;

  function automatic int min2(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // first cycle in which symbol j of block k counts, NEVER if it never came
  function automatic int sym_ready(input int k, input int j, input int latency);
    int t;
    if (k < 0 || k >= MAX_BLOCKS || j >= SYMBOLS) return NEVER;
    t = sym_time[k * SYMBOLS + j];
    return (t < 0) ? NEVER : t + latency;
  endfunction

  // pairs of the epoch transferred by cycle c
  function automatic int pairs_by(input int c);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = min2(ep_pairs, MAX_SAMPLES);
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (pair_time[mid] <= c) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  // First cycle of [from, till) in which the design sees the writer at or
  // beyond limit samples into the block it is writing, NEVER if none up to
  // now. The position may be seen up to a cycle late, so delay 0 and 1 bound
  // the cycle.
  function automatic int limit_from(input int from, input int till, input int limit, input int delay);
    int n;
    int top;
    int c;
    if (limit < 0) return NEVER;
    top = min2(ep_pairs, MAX_SAMPLES);
    till = min2(till, cyc + 1);
    n = pairs_by(from - delay);
    for (c = from; c < till; c++) begin
      while (n < top && pair_time[n] <= c - delay) n++;
      if (n % BLOCK >= limit) return c;
    end
    return NEVER;
  endfunction

  // A sweep can also be held by the subtraction of the pass two before it
  // in engine order, which reads the same state bank. It is not held when
  // that burst left 16 cycles before the sweep started, or started that
  // early and ran at full rate.
  function automatic bit state_clear(input int b, input int start);
    if (b < 0) return 1;
    if (b >= MAX_BURSTS || burst_first[b] < 0 || burst_end[b] < 0) return 0;
    if (burst_end[b] + 16 <= start) return 1;
    return burst_first[b] + 16 <= start && burst_end[b] - burst_first[b] <= 2 * (BLOCK - 1);
  endfunction

  // cycle from which the engine is free after P1(k), whose sweep reads
  // sample n once the writer has it; -1 if not known
  function automatic int p1_free(input int k);
    int n;
    int e;
    int c;
    if (k >= MAX_BLOCKS || p1_start[k] < 0) return -1;
    e = p1_start[k] - 1;
    c = e;
    for (n = 0; n < BLOCK; n++) begin
      if (pair_time[k * BLOCK + n] < 0) return -1;
      c = max2(e, pair_time[k * BLOCK + n]);
      e = c + 4;
    end
    return c + 3;
  endfunction

  // Sweep of P2(k) with its wait going on up to cycle wait_end: sample n is
  // issued once symbol n/2+5 counts. Gives the last request and the cycles
  // held for symbols. With limit >= 0, a held cycle with the writer at or
  // beyond the limit ends the wait (limit_end, else NEVER).
  task automatic p2_sweep(input int k, input int wait_end, input int latency, input int limit, input int delay,
                          output int last_issue, output int hold, output int limit_end);
    int n;
    int e;
    int c;
    int r;
    int stop;
    e = p2_start[k] - 1;
    c = e;
    hold = 0;
    limit_end = NEVER;
    for (n = 0; n < BLOCK; n++) begin
      if (e <= wait_end) begin
        r = sym_ready(k, n / 2 + 5, latency);
        if (r > e) begin
          stop = min2(r, wait_end + 1);
          c = limit_from(e, stop, limit, delay);
          if (c < stop) begin
            limit_end = c;
            wait_end = c;
            stop = c + 1;
          end
          hold += stop - e;
          e = stop;
        end
      end
      c = e;
      e = c + 4;
    end
    last_issue = c;
  endtask

  // An unheld second-pass sweep reads a sample every 4 cycles, and P1(k+2)
  // follows it with no idle cycle, 2048 cycles after the P2(k) start. The
  // sweep is surely unheld when no symbol would hold it even with the wait
  // lasting until the block is full or closed; held sweeps are timed in
  // check_wait, which knows the deadline and WAIT_LIMIT.
  task automatic check_sweep(input int k);
    int launch;
    int wait_end;
    int last_issue;
    int hold;
    int limit_end;
    if (k >= MAX_BLOCKS || p2_start[k] < 0 || !state_clear(2 * k, p2_start[k])) return;
    launch = p2_start[k] - 2;
    wait_end = min2(dlv_full[k] ? dlv_time[k] + 1 : NEVER, (close_xfer[k] >= 0) ? close_xfer[k] + 1 : NEVER);
    if (sym_ready(k, 5, 1) <= launch && wait_end > launch) begin
      p2_sweep(k, wait_end, 1, -1, 0, last_issue, hold, limit_end);
      if (hold > 0) return;
    end
    sweeps_timed++;
    if (p1_start[k + 2] - p2_start[k] != SWEEP_CYCLES)
      fail($sformatf("P1(%0d) started %0d cycles after P2(%0d), expected %0d for an unheld sweep",
                     k + 2, p1_start[k + 2] - p2_start[k], k, SWEEP_CYCLES));
  endtask

  // a forward pass starts
  task automatic take_start(input bit second);
    int pass;
    int blk;
    pass = burst_pass(st_n);
    blk = burst_block(st_n);
    if (verbose) $display("%0t P%0d(%0d) start, cycle %0d, %0d pairs", $realtime, second + 1, blk, cyc, ep_pairs);
    if (second != pass[0])
      fail($sformatf("pass start %0d is a %s start, expected P%0d(%0d)", st_n, second ? "P2" : "P1", pass + 1, blk));
    if (blk < MAX_BLOCKS) begin
      if (second) begin
        p2_start[blk] = cyc;
        p2_starts++;
        p2_cur = blk;
        if (sb_b <= burst_of(0, blk))
          fail($sformatf("P2(%0d) started before the P1(%0d) output had finished", blk, blk));
      end else begin
        p1_start[blk] = cyc;
        p1_starts++;
        if (blk >= 2) check_sweep(blk - 2);
      end
    end
    st_n++;
  endtask

  // sts_late belongs to the wait of the last second pass started, which
  // ends before that pass's sweep does
  task automatic take_late();
    int k;
    k = p2_cur;
    if (verbose)
      $display("%0t sts_late, cycle %0d, P2(%0d) started at %0d", $realtime, cyc, k, (k >= 0) ? p2_start[k] : -1);
    if (k < 0 || k >= MAX_BLOCKS) begin
      fail("sts_late with no second pass started");
    end else if (late_at[k] >= 0) begin
      fail($sformatf("second sts_late for P2(%0d)", k));
    end else if (k + 2 < MAX_BLOCKS && p1_start[k + 2] >= 0) begin
      fail($sformatf("sts_late after the P2(%0d) sweep", k));
    end else begin
      if (dlv_full[k] && dlv_time[k] + 1 <= p2_start[k] - 2)
        fail($sformatf("sts_late for P2(%0d), which had all its symbols when it started", k));
      if (dec_on && dec_budget >= 0 && dec_budget <= 2048)
        fail($sformatf("sts_late for P2(%0d) with every last symbol %0d cycles after the last P1 sample", k, dec_budget));
      late_at[k] = cyc;
    end
  endtask

  always @(posedge clk) cyc <= cyc + 1;

  always @(negedge clk) begin : tick
    int slot;
    int blk;
    int len;
    int lag;

    // ---- transfers at the rising edge just passed
    if (c_x) begin
      c_idx++;
      comp_valid = 1'b0;
    end
    if (r_x) begin
      r_idx++;
      ref_valid = 1'b0;
    end
    if (c_x) begin
      if (ep_pairs % BLOCK == 0 && ep_pairs / BLOCK < MAX_BLOCKS) blk_time[ep_pairs / BLOCK] = cyc;
      if (ep_pairs < MAX_SAMPLES) pair_time[ep_pairs] = cyc;
      ep_pairs++;
      all_pairs++;
    end
    c_x = 0;
    r_x = 0;

    if (s_x) begin
      slot = dq_head % QUEUE;
      blk = dq_blk[slot];
      soft_valid = 1'b0;
      d_last = cyc;
      d_sent++;
      if (blk < 0) begin
        junk_left--;
        if (junk_left <= 0) dq_head++;
      end else begin
        if (d_sym == 0 && dq_epoch[slot] == epoch && blk < MAX_BLOCKS) flag_xfer[blk] = cyc;
        if (d_sym == 0 && dec_doomed(slot) && chk_events) begin
          if (drop_owed >= 0) fail("two discarded soft blocks in a row");
          drop_owed = cyc;
        end

        // any flagged symbol closes the open reception
        if (d_sym == 0) begin
          if (rx_blk >= 0 && close_xfer[rx_blk] < 0) close_xfer[rx_blk] = cyc;
          rx_blk = (dec_doomed(slot) || blk >= MAX_BLOCKS) ? -1 : blk;
        end
        if (!dec_doomed(slot) && blk < MAX_BLOCKS && d_sym < SYMBOLS) sym_time[blk * SYMBOLS + d_sym] = cyc;
        d_sym++;
        if (d_sym == SYMBOLS && !dec_doomed(slot) && blk < MAX_BLOCKS) begin
          dlv_full[blk] = 1;
          dlv_time[blk] = cyc;
        end
        if (d_sym >= dec_length(blk)) begin
          dq_head++;
          d_sym = 0;
        end
      end
    end
    s_x = 0;

    // ---- core reset
    if (!rst_n) begin
      rst_high = 0;
      if (rst_low == 0) begin
        epoch++;
        epoch_clear();
        if (!exp_restart) exp_on = 0;
        if (!dec_keep) begin
          dq_head = dq_tail;
          d_sym = 0;
          soft_valid = 1'b0;
        end
      end
      if (rst_low >= 1) begin
        if (comp_ready || ref_ready || soft_ready || canc_valid || sts_active || sts_stall ||
            frm_p1_start || frm_p2_start || sts_late || sts_drop)
          fail("output active while rst_n is low");
      end
      rst_low++;
      if (src_restart) begin
        c_idx = 0;
        r_idx = 0;
        comp_valid = 1'b0;
        ref_valid = 1'b0;
      end
      src_t0 = cyc + 12 - 8 * c_idx;
      prev_comp_ready = 0;
      prev_p1 = 0;
      prev_p2 = 0;
      prev_late = 0;
      prev_drop = 0;
      prev_stall = 0;
    end else begin
      rst_low = 0;
      rst_high++;
    end

    // ---- checks on the outputs
    if (rst_n && rst_high > 1) begin
      if ($isunknown({comp_ready, ref_ready, soft_ready, canc_valid, frm_p1_start, frm_p2_start,
                      sts_late, sts_drop, sts_stall, sts_active}))
        fail("X on a control output");

      // composite and reference handshake
      if (comp_ready !== ref_ready) fail("comp_ready and ref_ready differ");
      if (comp_ready && prev_comp_ready) fail("comp_ready high for two cycles");
      if (comp_ready && !(comp_valid && ref_valid)) fail("comp_ready raised without both valids");
      prev_comp_ready = comp_ready;

      // cancelled stream holds an offered sample
      if (k_hold) begin
        if (!canc_valid || canc_data !== k_data || {frm_pass, frm_last, frm_tag} !== k_frm)
          fail("cancelled sample withdrawn or changed before its transfer");
      end

      // strobes
      if (frm_p1_start && frm_p2_start) fail("frm_p1_start and frm_p2_start together");
      if (frm_p1_start && prev_p1) fail("frm_p1_start longer than one cycle");
      if (frm_p2_start && prev_p2) fail("frm_p2_start longer than one cycle");
      if (frm_p1_start && !prev_p1) take_start(0);
      if (frm_p2_start && !prev_p2) take_start(1);
      prev_p1 = frm_p1_start;
      prev_p2 = frm_p2_start;

      // status pulses
      if (sts_late && prev_late) fail("sts_late longer than one cycle");
      if (sts_drop && prev_drop) fail("sts_drop longer than one cycle");
      if (sts_late && !prev_late) begin
        late_pulses++;
        if (chk_events) take_late();
      end
      if (sts_drop && !prev_drop) begin
        drop_pulses++;
        if (chk_events) begin
          if (drop_owed >= 0) drop_owed = -1;
          else drop_credit = cyc;
        end
      end
      prev_late = sts_late;
      prev_drop = sts_drop;
      if (chk_events) begin
        if (drop_owed >= 0 && cyc - drop_owed > 8) begin
          fail("soft block with a wrong tag but no sts_drop");
          drop_owed = -1;
        end
        if (drop_credit >= 0) begin
          fail("sts_drop with no discarded soft block");
          drop_credit = -1;
        end
      end

      // stall
      if (sts_stall) stall_cycles++;
      if (sts_stall && !prev_stall && no_stall) fail("sts_stall in a run that must not stall");
      if (sts_stall && prev_stall && comp_ready) fail("comp_ready while sts_stall holds the inputs");
      prev_stall = sts_stall;

      // running
      if (act_chk && rst_high > 10 && (!sts_active || !soft_ready) && !act_low)
        fail("sts_active or soft_ready low while running");
      act_low = !sts_active || !soft_ready;
    end
    k_hold = 0;

    // ---- composite and reference sources
    if (src_mode != 0 && (rst_n || !src_restart)) begin
      if (!comp_valid && c_idx < src_blocks * BLOCK &&
          (src_mode == SRC_FULL || cyc >= src_t0 + 8 * c_idx)) begin
        comp_data = comp_mem[(c_idx % (vec_blocks * BLOCK))][23:0];
        comp_valid = 1'b1;
        c_rise = cyc;
      end
      if (!ref_valid && r_idx < src_blocks * BLOCK &&
          (src_mode == SRC_FULL || cyc >= src_t0 + 8 * r_idx + ref_lag)) begin
        ref_data = ref_mem[(r_idx % (vec_blocks * BLOCK))][23:0];
        ref_valid = 1'b1;
        r_rise = cyc;
      end
    end

    // ---- decoder
    if (!soft_valid && rst_n && dq_head < dq_tail && cyc >= d_last + dec_gap) begin
      slot = dq_head % QUEUE;
      blk = dq_blk[slot];
      len = dec_length(blk);
      if (len == 0) begin
        dq_head++;
        d_sym = 0;
      end else if (cyc >= dq_ready[slot] && !(dec_hold && blk == dec_hold_blk)) begin
        soft_data = dec_word(blk, d_sym);
        soft_valid = 1'b1;
      end
    end

    // ---- cancelled-sample sink
    case (canc_mode)
      CANC_READY:  canc_ready = 1'b1;
      CANC_RANDOM: canc_ready = $urandom % 2;
      default:     canc_ready = 1'b0;
    endcase
    ready_run = canc_ready ? ready_run + 1 : 0;

    // ---- transfers at the next rising edge
    if (rst_n && rst_high > 1) begin
      c_x = comp_valid && comp_ready;
      r_x = ref_valid && ref_ready;
      s_x = soft_valid && soft_ready;
      if (c_x != r_x) fail("composite and reference transferred apart");
      if (c_x) begin
        lag = cyc - ((c_rise > r_rise) ? c_rise : r_rise) - 1;
        if (lag > 0) held_pairs++;
        if (lag > longest_hold) longest_hold = lag;
        if (chk_accept && lag > 0) fail($sformatf("pair %0d accepted %0d cycles after its valids rose", c_idx, lag + 1));
      end
      if (c_x && c_idx != r_idx) fail($sformatf("composite %0d paired with reference %0d", c_idx, r_idx));
      if (canc_valid && canc_ready) take_sample();
      else if (canc_valid) begin
        k_hold = 1;
        k_data = canc_data;
        k_frm = {frm_pass, frm_last, frm_tag};
      end
    end

    if (cyc > wd_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d", cyc);
      $finish;
    end
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================
  // At a falling edge of ring_clk, ring_out holds the byte that ring_in held
  // since the previous falling edge. Bytes 2 and 3 of a frame addressed to this
  // node are replaced; everything else passes unchanged. Bytes that arrive
  // before the third rising edge after ring_rst_n rises are lost, and
  // ring_out stays low until that edge.

  int         rm_edges = 0;
  int         rm_pos = 4;
  logic [7:0] rm_head = 8'h00;
  int         rm_core = 2;       // core_reset expected at byte 1: 0, 1, or 2 for either
  bit         rm_idle = 0;       // no access can be in flight at byte 1
  logic [7:0] rm_in2 = 8'h00;
  logic [7:0] rm_out2 = 8'h00;
  realtime    rm_taken = -1.0e9;
  bit         rm_reading = 0;    // a read was taken and its data not yet fetched
  bit         rm_known = 0;      // content of the node's read register known
  logic [7:0] rm_read_data = 8'h00;
  realtime    rstn_change = 0.0;
  realtime    rstn_fall = -1.0e9;

  always @(rst_n) begin
    rstn_change = $realtime;
    if (!rst_n) rstn_fall = $realtime;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) rm_edges = 0;
    else if (rm_edges < 1000) rm_edges++;
  end

  always @(negedge ring_clk) begin : ring_monitor
    bit addressed;
    logic [1:0] op;
    realtime edge_time;
    if (!ring_rst_n) begin
      if (ring_out !== 8'h00 || ring_out_sof !== 1'b0) fail("ring_out not low during the ring reset");
      rm_pos = 4;
      rm_taken = -1.0e9;
      rm_reading = 0;
      rm_known = 0;
    end else if (rm_edges < 3) begin
      if (ring_out !== 8'h00 || ring_out_sof !== 1'b0)
        fail($sformatf("ring_out %02h sof %0d before the third ring_clk edge after the ring reset", ring_out, ring_out_sof));
      if (ring_in_sof) begin
        rm_pos = 4;
        if (verbose) $display("%0t ring frame %02h lost, byte 0 on edge %0d after the ring reset", $realtime, ring_in, rm_edges);
      end
    end else begin
      if (!rst_n) begin
        rm_reading = 0;
        rm_known = 0;
      end
      edge_time = $realtime - 20.0;
      if (ring_in_sof) begin
        rm_pos = 0;
        rm_head = ring_in;
        if (verbose && rm_edges < 5) $display("%0t ring frame %02h, byte 0 on edge %0d after the ring reset", $realtime, ring_in, rm_edges);
      end else if (rm_pos < 4) begin
        rm_pos++;
      end
      op = rm_head[7:6];
      addressed = rm_pos < 4 && rm_head[5:0] == NODE;
      if (ring_out_sof !== ring_in_sof) fail("ring_out_sof does not follow ring_in_sof");

      // core_reset and busy as far as the port history decides them
      if (rm_pos == 1) begin
        rm_core = 2;
        if (rm_edges >= 6 && !rst_n && rstn_change <= edge_time - 120.0) rm_core = 1;
        if (rm_edges >= 6 && rst_n && rstn_change <= edge_time - 240.0) rm_core = 0;
        rm_idle = rm_edges >= 6 && edge_time - rm_taken >= 9 * 40.0;
      end

      if (addressed && rm_pos == 2) begin
        rm_in2 = ring_in;
        rm_out2 = ring_out;
        if (op != OP_FETCH && ring_out !== ring_in)
          fail($sformatf("byte 2 %02h of a frame with op %0d came out as %02h", ring_in, op, ring_out));
      end else if (addressed && rm_pos == 3) begin
        if (ring_out[3:0] !== 4'h0) fail($sformatf("status byte %02h has low bits set", ring_out));
        if ((op == OP_WRITE || op == OP_READ) && ring_out[7] && ring_out[6:5] != 2'b00)
          fail($sformatf("status %02h: ack with busy or core_reset", ring_out));
        if ((op == OP_WRITE || op == OP_READ) && !ring_out[7] && ring_out[6:5] == 2'b00)
          fail($sformatf("status %02h: no ack, busy or core_reset", ring_out));
        if ((op == OP_STATUS || op == OP_FETCH) && ring_out[7])
          fail($sformatf("status %02h: ack in a frame with op %0d", ring_out, op));
        if (op != OP_FETCH && ring_out[4])
          fail($sformatf("status %02h: rd_valid in a frame with op %0d", ring_out, op));
        // A fetch without rd_valid returns the last completed read, which
        // is known unless a second read was taken before any fetch.
        if (op == OP_FETCH && !ring_out[4] && rm_known && rm_out2 !== rm_read_data)
          fail($sformatf("fetch without rd_valid returned %02h, the last completed read was %02h", rm_out2, rm_read_data));
        // rd_valid needs a read taken since the last fetch and core reset. A
        // core reset that falls less than a ring_clk cycle before byte 2 may
        // clear the flag only after this fetch has sampled it.
        if (op == OP_FETCH && ring_out[4] && !rm_reading && rstn_fall <= edge_time - 80.0)
          fail($sformatf("fetch with rd_valid (data %02h), no read taken since the last fetch or core reset", rm_out2));
        if (op == OP_FETCH && ring_out[4]) begin
          rm_reading = 0;
          rm_known = 1;
          rm_read_data = rm_out2;
        end
        if (op == OP_READ && ring_out[7]) begin
          if (rm_reading) rm_known = 0;
          rm_reading = 1;
        end
        if (rm_core != 2 && ring_out[5] !== rm_core[0])
          fail($sformatf("status %02h: core_reset should be %0d", ring_out, rm_core));
        if (rm_idle && ring_out[6]) fail($sformatf("status %02h: busy with no access in flight", ring_out));
        if (rm_idle && rm_core == 0 && (op == OP_WRITE || op == OP_READ) && !ring_out[7])
          fail($sformatf("status %02h: access not taken by an idle node", ring_out));
        if (ring_out[7]) rm_taken = edge_time;
      end else if (ring_out !== ring_in) begin
        fail($sformatf("ring byte %02h came out as %02h (frame byte %0d)", ring_in, ring_out, rm_pos));
      end
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  logic [7:0] ro_s;
  realtime    ring_slot = -1.0;

  // next drive slot, just after a falling edge of ring_clk
  task automatic ring_step();
    @(negedge ring_clk);
    ro_s = ring_out;
    #1;
    ring_slot = $realtime;
  endtask

  task automatic ring_idle(input int n);
    ring_in = 8'h00;
    ring_in_sof = 1'b0;
    repeat (n) ring_step();
  endtask

  task automatic ring_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                            input logic [7:0] b3, output logic [7:0] o2, output logic [7:0] o3);
    if ($realtime != ring_slot) ring_step();
    ring_in = b0;
    ring_in_sof = 1'b1;
    ring_step();
    ring_in = b1;
    ring_in_sof = 1'b0;
    ring_step();
    ring_in = b2;
    ring_step();
    o2 = ro_s;
    ring_in = b3;
    ring_step();
    o3 = ro_s;
    ring_in = 8'h00;
  endtask

  // bytes 0 and 1 of a frame, cut short by the next frame's ring_in_sof
  task automatic ring_cut(input logic [7:0] b0, input logic [7:0] b1, input int bytes);
    if ($realtime != ring_slot) ring_step();
    ring_in = b0;
    ring_in_sof = 1'b1;
    ring_step();
    ring_in_sof = 1'b0;
    if (bytes > 1) begin
      ring_in = b1;
      ring_step();
    end
    ring_in = 8'h00;
  endtask

  // ring use by concurrent processes, one access at a time
  bit ring_locked = 0;

  task automatic ring_lock();
    while (ring_locked) @(negedge ring_clk);
    ring_locked = 1;
  endtask

  task automatic ring_op(input logic [1:0] op, input logic [7:0] addr, input logic [7:0] data,
                         output logic [7:0] o2, output logic [7:0] status);
    ring_frame({op, NODE}, addr, data, 8'h00, o2, status);
  endtask

  // A taken access stays in flight for at most 8 ring_clk cycles. Counted
  // from the status byte, the byte 1 of a frame sent 7 idle cycles later
  // finds the node free, so that frame must be taken.
  task automatic reg_write(input logic [7:0] addr, input logic [7:0] data);
    logic [7:0] o2;
    logic [7:0] st;
    ring_lock();
    ring_op(OP_WRITE, addr, data, o2, st);
    if (st !== 8'h80) fail($sformatf("write %02h to %02h: status %02h", data, addr, st));
    ring_idle(7);
    ring_locked = 0;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [7:0] data);
    logic [7:0] o2;
    logic [7:0] st;
    ring_lock();
    ring_op(OP_READ, addr, 8'h00, o2, st);
    if (st !== 8'h80) fail($sformatf("read of %02h: status %02h", addr, st));
    ring_idle(7);
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    data = o2;
    if (st !== 8'h10) begin
      fail($sformatf("read of %02h not completed 8 ring_clk cycles after its status byte: fetch status %02h", addr, st));
      data = 8'hxx;
    end
    ring_idle(2);
    ring_locked = 0;
  endtask

  // after a reset the first access may still find the core in reset
  task automatic reg_read_retry(input logic [7:0] addr, output logic [7:0] data);
    logic [7:0] o2;
    logic [7:0] st;
    int tries;
    for (tries = 0; tries < 6; tries++) begin
      ring_op(OP_READ, addr, 8'h00, o2, st);
      if (st[7]) break;
      if (st[6]) fail($sformatf("read of %02h after a reset: busy", addr));
      ring_idle(4);
    end
    if (!st[7]) fail($sformatf("read of %02h not taken after a reset", addr));
    ring_idle(8);
    data = 8'hxx;
    for (tries = 0; tries < 4; tries++) begin
      ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
      if (st[4]) begin
        data = o2;
        break;
      end
      ring_idle(2);
    end
    if (!st[4]) fail($sformatf("read of %02h never completed", addr));
    ring_idle(2);
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [7:0] want);
    logic [7:0] got;
    reg_read(addr, got);
    expect8($sformatf("register %02h", addr), got, want);
  endtask

  // reset values
  function automatic logic [7:0] reg_default(input logic [7:0] addr);
    case (addr)
      8'h00: return 8'hC5;
      8'h01: return 8'h01;
      8'h02: return ST_RUNNING;
      8'h04: return 8'h02;
      8'h05: return 8'h00;
      8'h06: return 8'h40;
      8'h07: return 8'h9C;
      8'h08: return 8'hE8;
      8'h09: return 8'h03;
      8'h0A: return 8'hE8;
      8'h0B: return 8'h80;
      8'h0C: return 8'h09;
      8'h0D: return 8'h12;
      8'h0E: return 8'h14;
      8'h0F: return 8'h0C;
      8'h10: return 8'h40;
      8'h11: return 8'h00;
      8'h12: return 8'h20;
      default: return 8'h00;
    endcase
  endfunction

  // a value other than the reset value, inside the field
  function automatic logic [7:0] reg_test_value(input logic [7:0] addr);
    case (addr)
      A_KF_FSHIFT:  return 8'h05;
      A_MU_ECHO:    return 8'h0B;
      A_MU_FAR:     return 8'h1D;
      A_FAR_FSHIFT: return 8'h03;
      default:      return 8'h5A ^ addr;
    endcase
  endfunction

  task automatic check_defaults();
    int a;
    for (a = 0; a <= 8'h17; a++) check_reg(a[7:0], reg_default(a[7:0]));
  endtask

  // ==========================================================================
  // Run helpers
  // ==========================================================================

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // both resets from the start of simulation
  task automatic power_on(input real hold_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(hold_ns + 0.5);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(12);
    ring_step();
    ring_idle(2);
  endtask

  // rst_n alone, asserted just after a rising edge of clk
  task automatic core_reset(input real hold_ns);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
  endtask

  task automatic start_sources(input int mode, input int blocks);
    @(posedge clk);
    src_t0 = cyc + 2 - 8 * c_idx;
    src_blocks = blocks;
    src_mode = mode;
  endtask

  task automatic wait_bursts(input int n);
    while (sb_b < n) @(posedge clk);
  endtask

  task automatic expect_all(input bit on);
    int i;
    for (i = 0; i < MAX_BURSTS; i++) exp_mask[i] = 1;
    exp_on = on;
  endtask

  // FREQ changes once per second pass, within 64 cycles after that pass's
  // last state word, which cannot come before the pass's forward sweep has
  // issued its last sample 2044 cycles after frm_p2_start. Each pass is read
  // twice: from its start, when the previous pass's value must still hold,
  // and from its first cancelled sample, when its own value must be there
  // until the next pass's sweep ends.
  int freq_checked = 0;

  task automatic freq_read(input int ep, output logic [15:0] value, output int done);
    logic [7:0] lo;
    logic [7:0] hi;
    reg_read(A_FREQ_LO, lo);
    reg_read(A_FREQ_HI, hi);
    value = {hi, lo};
    done = (epoch == ep) ? cyc : -1;
  endtask

  task automatic freq_judge(input int k, input int done, input int latest, input logic [15:0] got,
                            input logic [15:0] want, input string when);
    if (done < 0) return;
    if (latest >= 0 && done > latest) begin
      if (verbose) $display("note: FREQ %s P2(%0d) read too late to be judged", when, k);
    end else begin
      freq_checked++;
      if (got !== want) fail($sformatf("FREQ %s P2(%0d): %04h, expected %04h", when, k, got, want));
    end
  endtask

  task automatic freq_watch(input int passes);
    int k;
    int ep;
    int done;
    int latest;
    logic [15:0] got;
    ep = epoch;
    for (k = 0; k + 1 < passes; k++) begin
      while (p2_start[k] < 0 && epoch == ep) @(posedge clk);
      if (epoch != ep) return;
      freq_read(ep, got, done);
      freq_judge(k, done, p2_start[k] + 2044, got, (k == 0) ? 16'h0000 : freq_mem[k - 1][15:0], "at the start of");
      while ((sb_b < burst_of(1, k) || (sb_b == burst_of(1, k) && sb_n == 0)) && epoch == ep) @(posedge clk);
      if (epoch != ep) return;
      freq_read(ep, got, done);
      latest = (p2_start[k + 1] >= 0) ? p2_start[k + 1] + 2044 : -1;
      freq_judge(k, done, latest, got, freq_mem[k][15:0], "in the output of");
    end
  endtask

  // first cycle in which a second pass ready at cycle ready may start
  function automatic int start_cycle(input int ready, input int symbols_at, input int fixed_end,
                                     input int limit, input int delay);
    int held_till;
    if (symbols_at <= ready || fixed_end <= ready) return ready;
    held_till = min2(symbols_at, fixed_end);
    return min2(held_till, limit_from(ready, held_till, limit, delay));
  endfunction

  // P2(k) starts within 8 cycles of the first cycle with the engine free,
  // the P1(k) output ended, and symbols 0 to 5 received or the wait ended.
  // The wait ends with the block full or closed, at the deadline plus
  // margin, or where the pass is held for a symbol (at its start or in its
  // sweep) with the writer at or beyond limit samples into its block. If
  // symbols are missing then, sts_late comes with frm_p2_start for a wait
  // that ended at the start and 2 cycles after the end otherwise.
  task automatic check_wait(input int k, input int margin, input int limit);
    int free_lo;
    int free_hi;
    int ready_lo;
    int ready_hi;
    int full_at;
    int close_at;
    int fixed_end;
    int symbols_at;
    int start_lo;
    int start_hi;
    int launch;
    int end_lo;
    int end_hi;
    int last_issue;
    int hold;
    int limit_end;
    int early;
    int late;
    bit at_start;
    bit clear;

    // engine free after P1(k+1), P1(k) output ended
    free_lo = (k + 1 < MAX_BLOCKS) ? p1_free(k + 1) : -1;
    if (p2_start[k] < 0 || p1_last[k] < 0 || free_lo < 0 || p1_first[k + 1] < 0) begin
      fail($sformatf("P2(%0d) wait not judged: start %0d, P1(%0d) output end %0d, engine free after P1(%0d) %0d",
                     k, p2_start[k], k, p1_last[k], k + 1, free_lo));
      return;
    end
    free_hi = state_clear((k == 0) ? -1 : burst_of(0, k), p1_start[k + 1]) ? free_lo
            : max2(free_lo, p1_first[k + 1] - 1024 + 16);
    ready_lo = max2(p1_last[k] + 2, free_lo);
    ready_hi = max2(p1_last[k] + 2, free_hi);

    // wait events that do not depend on the sweep
    full_at    = dlv_full[k] ? dlv_time[k] + 1 : NEVER;
    close_at   = (close_xfer[k] >= 0) ? close_xfer[k] + 1 : NEVER;
    fixed_end  = min2(min2(full_at, close_at), p1_last[k] + 2048 + margin);
    symbols_at = sym_ready(k, 5, 1);

    // start window
    start_lo = start_cycle(ready_lo, symbols_at, fixed_end, limit, 0);
    start_hi = start_cycle(ready_hi, symbols_at, fixed_end, limit, 1);
    if (verbose)
      $display("P2(%0d) start %0d: window %0d to %0d (ready %0d to %0d, symbols 0-5 %0d, wait events %0d)",
               k, p2_start[k], start_lo + 2, start_hi + 10, ready_lo, ready_hi, symbols_at, fixed_end);
    if (p2_start[k] < start_lo + 2 || p2_start[k] > start_hi + 10) begin
      fail($sformatf("P2(%0d) started at cycle %0d, expected %0d to %0d (engine free %0d, P1(%0d) out %0d, symbols 0-5 %0d, wait events %0d)",
                     k, p2_start[k], start_lo + 2, start_hi + 10, free_lo, k, p1_last[k] + 2, symbols_at, fixed_end));
      return;
    end

    // end of the wait, at the start or in the sweep
    launch = p2_start[k] - 2;
    at_start = symbols_at > launch || fixed_end <= launch;
    clear = state_clear(2 * k, p2_start[k]);
    hold = 0;
    if (at_start) begin
      end_lo = launch;
      end_hi = launch;
    end else begin
      p2_sweep(k, fixed_end, 1, clear ? limit : -1, 1, last_issue, hold, limit_end);
      end_hi = min2(fixed_end, limit_end);
      p2_sweep(k, fixed_end, 1, clear ? limit : -1, 0, last_issue, hold, limit_end);
      end_lo = min2(fixed_end, limit_end);
    end
    if (verbose)
      $display("P2(%0d) wait ended %0s in cycle %0d to %0d, held %0d cycles for symbols, all symbols %0d, sts_late %0d",
               k, at_start ? "at the start" : "in the sweep", end_lo, end_hi, hold, full_at, late_at[k]);
    if (dec_on && dec_budget >= 0 && dec_budget <= 2048 && hold > 0)
      fail($sformatf("P2(%0d) held %0d cycles for symbols with every last symbol %0d cycles after the last P1 sample",
                     k, hold, dec_budget));

    // sts_late, against the fixed events alone where the subtraction may hold the sweep
    if (!at_start && !clear) begin
      if ((late_at[k] >= 0) ? (late_at[k] < p2_start[k] || late_at[k] > fixed_end + 3) : full_at > fixed_end)
        fail($sformatf("P2(%0d): sts_late at cycle %0d, wait events %0d, all symbols %0d",
                       k, late_at[k], fixed_end, full_at));
    end else if (full_at <= end_lo) begin
      if (late_at[k] >= 0)
        fail($sformatf("P2(%0d): sts_late at cycle %0d, but its wait ended in cycle %0d with all symbols",
                       k, late_at[k], end_hi));
    end else if (at_start) begin
      if (late_at[k] != p2_start[k])
        fail($sformatf("P2(%0d) started at cycle %0d with symbols missing, sts_late at %0d",
                       k, p2_start[k], late_at[k]));
    end else if (full_at > end_hi && (late_at[k] < end_lo + 1 || late_at[k] > end_hi + 3)) begin
      fail($sformatf("P2(%0d): wait ended in cycle %0d to %0d with symbols missing, sts_late at %0d, expected 2 cycles later",
                     k, end_lo, end_hi, late_at[k]));
    end

    // a sweep held for symbols, timed by the start of P1(k+2)
    if (clear && hold > 0 && k + 2 < MAX_BLOCKS && p1_start[k + 2] >= 0) begin
      p2_sweep(k, end_lo, 0, -1, 0, early, hold, limit_end);
      p2_sweep(k, end_hi, 2, -1, 0, late, hold, limit_end);
      sweeps_timed++;
      if (p1_start[k + 2] < early + 5 || p1_start[k + 2] > late + 5)
        fail($sformatf("P1(%0d) started at cycle %0d, expected %0d to %0d after a P2(%0d) sweep held for symbols",
                       k + 2, p1_start[k + 2], early + 5, late + 5, k));
    end
  endtask

  task automatic check_waits(input int first, input int last, input int margin, input int limit);
    int k;
    for (k = first; k <= last; k++) check_wait(k, margin, limit);
  endtask

  // narrow fields written with their upper bits set, then their defaults committed
  task automatic narrow_defaults();
    reg_write(A_CTRL, 8'hFD);
    reg_write(A_KF_FSHIFT, 8'hF9);
    reg_write(A_MU_ECHO, 8'hF2);
    reg_write(A_MU_FAR, 8'hF4);
    reg_write(A_FAR_FSHIFT, 8'hEC);
    reg_write(A_COMMIT, 8'h7F);
    check_reg(A_CTRL, 8'h01);
    check_reg(A_KF_FSHIFT, 8'h09);
    check_reg(A_MU_ECHO, 8'h12);
    check_reg(A_MU_FAR, 8'h14);
    check_reg(A_FAR_FSHIFT, 8'h0C);
    check_reg(A_COMMIT, 8'h00);
    check_reg(A_STATUS, ST_RUNNING | ST_PENDING);
  endtask

  // counters and status once the traffic has ended
  task automatic check_counters(input int late, input int drop, input logic [7:0] status, input int freq);
    logic [7:0] lo;
    logic [7:0] hi;
    check_reg(A_LATE_COUNT, late[7:0]);
    check_reg(A_DROP_COUNT, drop[7:0]);
    check_reg(A_BLOCK_COUNT, p2_bursts[7:0]);
    check_reg(A_STATUS, status);
    if (freq >= 0) begin
      reg_read(A_FREQ_LO, lo);
      reg_read(A_FREQ_HI, hi);
      if ({hi, lo} !== freq[15:0]) fail($sformatf("FREQ %04h, the model ends at %04h", {hi, lo}, freq[15:0]));
    end
  endtask

  // all expected bursts, then a quiet spell
  task automatic finish_traffic();
    wait_bursts(exp_nb);
    quiet = 1;
    wait_cycles(600);
    quiet = 0;
  endtask

  task automatic bench_end();
    wait_cycles(4);
    $display("FREQ judged %0d times, %0d second-pass sweeps timed", freq_checked, sweeps_timed);
    if (errors == 0 && drop_owed < 0) begin
      $display("BENCH PASS");
    end else begin
      if (drop_owed >= 0) $display("ERROR pending sts_drop never came");
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // FREQ expected after the last of the first n second passes
  function automatic int last_freq(input int n);
    return int'(freq_mem[n - 1][15:0]);
  endfunction

  // Model scenarios at 10 Msps. The decoder answers each block promptly, or
  // with budget >= 0 sends its symbols one per cycle, the last one budget
  // cycles after the block's last P1 sample.
  task automatic run_stream(input string name, input bit figure, input bit narrow, input int budget);
    real x;
    int n;
    int k;
    load_case(name);
    n = freq_n;
    wd_limit = vec_blocks * 4400 + 10000;
    power_on(20 * period_ns);
    if (narrow) narrow_defaults();
    expect_all(1);
    chk_accept = 1;
    no_stall = 1;
    if (budget >= 0) begin
      dec_budget = budget;
      dec_gap = 0;
    end
    fork
      freq_watch(n);
    join_none
    start_sources(SRC_PACED, vec_blocks);
    finish_traffic();
    if (figure) begin
      if (blk_time[4] < 0 || blk_time[vec_blocks - 1] < 0) begin
        fail("block start times missing");
      end else begin
        x = real'(blk_time[vec_blocks - 1] - blk_time[4]) / real'((vec_blocks - 5) * BLOCK);
        $display("FIGURE sample_cycles %0.3f", x);
      end
    end
    if (budget >= 0) begin
      for (k = 0; k < n; k++)
        if (dlv_time[k] - p1_last[k] - 1 != budget)
          fail($sformatf("last symbol of block %0d %0d cycles after the last P1(%0d) sample, expected %0d",
                         k, dlv_time[k] - p1_last[k] - 1, k, budget));
    end
    check_waits(0, n - 1, 64, 32);
    check_counters(0, 0, ST_RUNNING, last_freq(n));
  endtask

  // Inputs at full rate, first with canc_ready random at one half, then,
  // after a core reset, with canc_ready high and a decoder whose last symbol
  // comes 1989 cycles after the last P1 sample of its block.
  task automatic run_backpressure();
    real x;
    int k;
    int stall_before;
    load_case("nominal");
    wd_limit = 110000;
    power_on(20 * period_ns);
    expect_all(1);
    exp_nb = 13;
    canc_mode = CANC_RANDOM;
    dec_delay = 16;
    dec_gap = 1;
    fork
      freq_watch(6);
    join_none
    start_sources(SRC_FULL, 7);
    finish_traffic();
    x = real'(blk_time[6] - blk_time[2]) / real'(4 * BLOCK);
    $display("FIGURE backpressure_cycles %0.3f", x);
    check_waits(0, 5, 64, 32);
    check_counters(0, 0, ST_RUNNING | ((stall_cycles > 0) ? ST_STALL : 8'h00), last_freq(6));

    // peak input, decoder within its budget
    src_mode = 0;
    core_reset(20 * period_ns);
    wait_cycles(12);
    canc_mode = CANC_READY;
    dec_budget = 1989;
    dec_gap = 0;
    stall_before = stall_cycles;
    expect_all(1);
    exp_nb = 15;
    fork
      freq_watch(7);
    join_none
    start_sources(SRC_FULL, 8);
    finish_traffic();
    for (k = 0; k < 7; k++)
      if (dlv_time[k] - p1_last[k] - 1 != 1989)
        fail($sformatf("last symbol of block %0d %0d cycles after the last P1(%0d) sample, expected 1989",
                       k, dlv_time[k] - p1_last[k] - 1, k));
    x = real'(p1_start[7] - p1_start[3]) / real'(pairs_by(p1_start[7]) - pairs_by(p1_start[3]));
    $display("peak input, decoder at 1989 cycles: %0.3f cycles per sample from P1(3) to P1(7)", x);
    if (x > 8.0) fail($sformatf("%0.3f cycles per sample at peak input, expected 8", x));
    check_waits(0, 6, 64, 32);
    check_counters(0, 0, ST_RUNNING | ((stall_cycles > stall_before) ? ST_STALL : 8'h00), last_freq(7));
  endtask

  // A stall of 6000 cycles in the middle of a burst, inputs at full rate.
  // The decoder never answers block 6, while block 4 before it in the same
  // soft bank got all its symbols. P2(6) is held at its start, and with the
  // writer idle after the last block only the deadline ends its wait, with
  // sts_late. The model's vectors do not cover the P2(6) burst.
  task automatic run_stall();
    int stall_at;
    load_case("nominal");
    wd_limit = 60000;
    power_on(20 * period_ns);
    expect_all(1);
    exp_nb = 15;
    exp_mask[burst_of(1, 6)] = 0;
    dec_delay = 16;
    dec_gap = 1;
    dec_skip_blk = 6;
    fork
      freq_watch(7);
    join_none
    start_sources(SRC_FULL, 8);
    while (!(sb_b == 4 && sb_n >= 100)) @(posedge clk);
    canc_mode = CANC_STALL;
    stall_at = stall_cycles;
    wait_cycles(6000);
    if (stall_cycles - stall_at < 1000) fail("sts_stall not raised during a long canc_ready stall");
    canc_mode = CANC_READY;
    finish_traffic();
    if (all_pairs != 8 * BLOCK) fail($sformatf("%0d pairs accepted of %0d", all_pairs, 8 * BLOCK));
    if (late_pulses != 1) fail($sformatf("%0d sts_late pulses, expected 1 for P2(6)", late_pulses));
    check_waits(0, 6, 64, 32);
    check_counters(1, 0, ST_RUNNING | ST_STALL | ST_LATE, -1);
  endtask

  // A decoder that never answers, 20 blocks. Every second pass is held at
  // its start, and its wait ends by the deadline or by WAIT_LIMIT: the
  // deadline at first, then WAIT_LIMIT 40 with a late deadline from P1(8).
  // The second passes are then ready 39 samples into the block, since the
  // forward engine has no idle cycle, so with WAIT_LIMIT 8 from P1(14) the
  // limit already holds when each pass is first held.
  task automatic run_silent();
    int n;
    load_case("silent");
    n = freq_n;
    wd_limit = vec_blocks * 4400 + 10000;
    power_on(20 * period_ns);
    expect_all(1);
    chk_accept = 1;
    no_stall = 1;
    dec_on = 0;
    fork
      freq_watch(n);
    join_none
    start_sources(SRC_PACED, vec_blocks);
    while (p1_start[7] < 0) @(posedge clk);
    reg_write(A_MARGIN_LO, 8'hA0);
    reg_write(A_MARGIN_HI, 8'h0F);
    reg_write(A_WAIT_LIMIT, 8'd40);
    reg_write(A_COMMIT, 8'h00);
    while (p1_start[13] < 0) @(posedge clk);
    reg_write(A_WAIT_LIMIT, 8'd8);
    reg_write(A_COMMIT, 8'h00);
    finish_traffic();
    if (late_pulses != p2_starts || p2_starts != n)
      fail($sformatf("%0d sts_late pulses for %0d second passes, expected %0d", late_pulses, p2_starts, n));
    if (p2_start[0] - p1_last[0] < 2048 + 64 || p2_start[0] - p1_last[0] > 2048 + 64 + 9)
      fail($sformatf("P2(0) started %0d cycles after the last P1(0) sample, expected 2112 and a few cycles",
                     p2_start[0] - p1_last[0]));
    check_waits(0, 6, 64, 32);
    check_waits(8, 12, 4000, 40);
    check_waits(14, n - 1, 4000, 8);
    check_counters(p2_starts, 0, ST_RUNNING | ST_LATE, last_freq(n));
  endtask

  // Block 2 has 255 symbols. P2(2) starts once its symbols 0 to 5 are in and
  // the engine is free, and the flagged symbol of block 3 then closes the
  // reception, which ends the wait with a symbol missing. Block 4 is
  // answered so late that P2(4) is held at its start until symbol 5 comes;
  // its sweep then trails the decoder until the last symbol ends the wait.
  // After a core reset block 3 is answered late instead: the P2(2) sweep is
  // held at sample 500 for the missing symbol 255 until the writer is
  // WAIT_LIMIT samples into block 4, which ends the wait.
  task automatic run_short();
    int n;
    int sym5;
    int late_before;
    int stall_before;
    load_case("short");
    n = freq_n;
    wd_limit = (vec_blocks + 7) * 4400 + 12000;
    power_on(20 * period_ns);
    expect_all(1);
    dec_slow_blk = 4;
    dec_slow = 3000;
    reg_write(A_WAIT_LIMIT, 8'hFF);
    reg_write(A_MARGIN_LO, 8'hA0);
    reg_write(A_MARGIN_HI, 8'h0F);
    reg_write(A_COMMIT, 8'h00);
    fork
      freq_watch(n);
    join_none
    start_sources(SRC_PACED, vec_blocks);
    finish_traffic();
    if (flag_xfer[3] < 0 || p2_start[2] < 0) fail("block 3 flag or P2(2) start missing");
    else if (p2_start[2] >= flag_xfer[3] || late_at[2] <= flag_xfer[3])
      fail($sformatf("P2(2) started at cycle %0d with sts_late at %0d, block 3 flag at %0d",
                     p2_start[2], late_at[2], flag_xfer[3]));
    sym5 = sym_time[4 * SYMBOLS + 5];
    if (sym5 < 0 || dlv_time[4] < 0 || p2_start[4] < sym5 + 3 || p2_start[4] > sym5 + 11 || p2_start[4] >= dlv_time[4])
      fail($sformatf("P2(4) started at cycle %0d, symbol 5 of block 4 at %0d and its last symbol at %0d",
                     p2_start[4], sym5, dlv_time[4]));
    if (late_pulses != 1) fail($sformatf("%0d sts_late pulses, expected 1", late_pulses));
    check_waits(0, n - 1, 4000, 255);
    check_counters(1, 0, ST_RUNNING | ST_LATE | ((stall_cycles > 0) ? ST_STALL : 8'h00), last_freq(n));

    // P2(2) held for a symbol, five blocks
    src_mode = 0;
    core_reset(20 * period_ns);
    wait_cycles(12);
    late_before = late_pulses;
    stall_before = stall_cycles;
    dec_slow_blk = 3;
    dec_slow = 1000;
    reg_write(A_WAIT_LIMIT, 8'hFF);
    reg_write(A_MARGIN_LO, 8'hA0);
    reg_write(A_MARGIN_HI, 8'h0F);
    reg_write(A_COMMIT, 8'h00);
    expect_all(1);
    exp_nb = 9;
    fork
      freq_watch(4);
    join_none
    start_sources(SRC_PACED, 5);
    finish_traffic();
    if (late_pulses - late_before != 1) fail($sformatf("%0d sts_late pulses, expected 1", late_pulses - late_before));
    if (p2_start[2] < 0 || flag_xfer[3] < 0 || late_at[2] < p2_start[2] + 2000 || late_at[2] > flag_xfer[3])
      fail($sformatf("P2(2) started at cycle %0d with sts_late at %0d, block 3 flag at %0d",
                     p2_start[2], late_at[2], flag_xfer[3]));
    check_waits(0, 3, 4000, 255);
    check_counters(1, 0, ST_RUNNING | ST_LATE | ((stall_cycles > stall_before) ? ST_STALL : 8'h00), last_freq(4));
  endtask

  // core resets amid soft-symbol blocks
  task automatic run_soft_reset();
    load_case("nominal");
    wd_limit = 70000;
    power_on(20 * period_ns);
    expect_all(1);
    exp_restart = 1;
    dec_keep = 1;

    // reset in the middle of block 1's soft symbols
    start_sources(SRC_PACED, 3);
    while (!(dq_head < dq_tail && dq_blk[dq_head % QUEUE] == 1 && d_sym >= 100)) @(posedge clk);
    src_mode = 0;
    core_reset(20 * period_ns);
    while (dq_head < dq_tail) @(posedge clk);
    wait_cycles(20);
    if (drop_pulses != 0) fail("sts_drop for the rest of a block cut by a reset");

    // reset after P1(1), the decoder then answers the old block
    dec_hold_blk = 1;
    dec_hold = 1;
    start_sources(SRC_PACED, 3);
    wait_bursts(2);
    src_mode = 0;
    core_reset(20 * period_ns);
    wait_cycles(10);
    dec_hold = 0;
    while (dq_head < dq_tail) @(posedge clk);
    wait_cycles(20);
    if (drop_pulses != 1) fail($sformatf("%0d sts_drop pulses for the old block", drop_pulses));
    check_reg(A_DROP_COUNT, 8'h01);

    // clean restart against the model
    fork
      freq_watch(4);
    join_none
    start_sources(SRC_PACED, 5);
    wait_bursts(9);
    exp_nb = 9;
    quiet = 1;
    wait_cycles(600);
    quiet = 0;
    check_waits(0, 3, 64, 32);
    check_counters(0, 1, ST_RUNNING | ST_DROP, last_freq(4));
  endtask

  // The drop1 vectors: block 1 flagged with a tag of no pending block, so
  // the model runs it with no symbols; block 0 with four symbols too many.
  task automatic run_wrong_tag();
    int n;
    load_case("drop1");
    n = freq_n;
    wd_limit = vec_blocks * 4400 + 10000;
    power_on(20 * period_ns);
    expect_all(1);
    chk_accept = 1;
    no_stall = 1;
    dec_wrong = 1;
    dec_extra = 0;

    // symbols before any flag are dropped silently
    junk_left = 8;
    dq_blk[dq_tail % QUEUE] = -1;
    dq_epoch[dq_tail % QUEUE] = epoch;
    dq_ready[dq_tail % QUEUE] = 0;
    dq_tail++;

    fork
      freq_watch(n);
    join_none
    start_sources(SRC_PACED, vec_blocks);
    finish_traffic();
    if (drop_pulses != 1 || late_pulses != 1)
      fail($sformatf("%0d sts_drop and %0d sts_late pulses, expected one each", drop_pulses, late_pulses));
    check_wait(0, 64, 32);
    check_waits(2, n - 1, 64, 32);
    check_counters(1, 1, ST_RUNNING | ST_LATE | ST_DROP, last_freq(n));
  endtask

  // ring write with a reset in cycle d of the transfer
  task automatic reset_in_write(input int kind, input int d, input logic [7:0] addr, input logic [7:0] data,
                                output logic [7:0] status);
    logic [7:0] o2;
    if ($realtime != ring_slot) ring_step();
    fork
      ring_op(OP_WRITE, addr, data, o2, status);
      begin
        repeat (d) @(posedge ring_clk);
        if (kind != 1) begin
          @(posedge clk);
          #1;
        end else begin
          #5;
        end
        if (kind != 1) rst_n = 1'b0;
        if (kind != 0) ring_rst_n = 1'b0;
        #(reset_min_ns);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(0);
  endtask

  // the access launched on the first ring_clk edge after the reset ends
  task automatic first_access(input int kind);
    logic [7:0] o2;
    logic [7:0] st;
    logic [7:0] got;
    int tries;
    repeat (RING_FIRST_EDGE) @(posedge ring_clk);
    ring_step();
    ring_op(OP_READ, A_ID, 8'h00, o2, st);
    // a core reset may still be seen by the ring node; reported once per run
    if (st !== 8'h80 && !(kind != 1 && st === 8'h20)) begin
      if (!first_failed)
        fail($sformatf("first read after a reset (%0d: 0 core, 1 ring, 2 both): status %02h", kind, st));
      first_failed = 1;
    end
    if (st[7]) begin
      ring_idle(8);
      for (tries = 0; tries < 4; tries++) begin
        ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
        if (st[4]) break;
        ring_idle(2);
      end
      expect8("ID after a reset", o2, 8'hC5);
      ring_idle(2);
    end else begin
      ring_idle(4);
      reg_read_retry(A_ID, got);
      expect8("ID after a core reset", got, 8'hC5);
    end
  endtask

  logic [7:0] reg_mu_far = 8'h14;

  // kind: 0 rst_n alone, 1 ring_rst_n alone, 2 both
  task automatic reset_matrix(input int kind);
    int d;
    int parity;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] got;
    logic [7:0] st;
    old_value = 8'h21;
    reg_write(A_WAIT_LIMIT, old_value);
    for (d = 0; d < 14; d++) begin
      for (parity = 1; parity <= 2; parity++) begin
        if (kind != 1) reg_write(A_WAIT_LIMIT, old_value);
        if (parity == 2) reg_write(A_MU_FAR, 8'h01 + d[7:0]);
        new_value = 8'h40 + {d[4:0], parity[1:0]};
        reset_in_write(kind, d, A_WAIT_LIMIT, new_value, st);
        first_access(kind);
        reg_read_retry(A_WAIT_LIMIT, got);
        if (kind == 1) begin
          if (got !== old_value && got !== new_value)
            fail($sformatf("ring reset in cycle %0d of a write: WAIT_LIMIT %02h, neither %02h nor %02h",
                           d, got, old_value, new_value));
          if (d >= 5 && st !== 8'h80) fail($sformatf("write before a ring reset: status %02h", st));
          old_value = got;
          if (parity == 2) reg_mu_far = 8'h01 + d[7:0];
          check_reg(A_MU_FAR, reg_mu_far);
          check_reg(A_FAR_FSHIFT, 8'h0B);
        end else begin
          expect8($sformatf("WAIT_LIMIT after a core reset in cycle %0d of a write", d), got, 8'h20);
          check_reg(A_MU_FAR, reg_default(A_MU_FAR));
          check_reg(A_STATUS, ST_RUNNING);
        end
      end
    end
  endtask

  task automatic run_resets();
    logic [7:0] o2;
    logic [7:0] st;
    logic [7:0] got;
    load_case("nominal");
    wd_limit = 90000;

    // both resets at their minimum length from the first instant
    power_on(reset_min_ns);
    check_defaults();

    // traffic against the model while the ring is reset under writes
    expect_all(1);
    dec_delay = 100;
    start_sources(SRC_PACED, 30);
    reg_write(A_FAR_FSHIFT, 8'h0B);
    reset_matrix(1);
    check_reg(A_FAR_FSHIFT, 8'h0B);

    // a completed read is forgotten by a ring reset
    reg_write(A_KF_FSHIFT, 8'h07);
    ring_op(OP_READ, A_KF_FSHIFT, 8'h00, o2, st);
    ring_idle(14);
    reset_in_write(1, 0, 8'h7F, 8'h00, st);
    ring_idle(2);
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    if (st[4]) fail("rd_valid kept over a ring reset");
    ring_idle(2);
    check_reg(A_KF_FSHIFT, 8'h07);
    wait_bursts(5);
    if (errors == 0) $display("ring resets passed with the datapath running, %0d bursts compared", sb_b);

    // rst_n alone between composite and reference valid
    exp_on = 0;
    src_restart = 0;
    chk_events = 0;
    ref_lag = 3;
    ring_op(OP_READ, A_KF_FSHIFT, 8'h00, o2, st);
    ring_idle(14);
    while (!(comp_valid && !ref_valid)) @(posedge clk);
    core_reset(reset_min_ns);
    first_access(0);
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    if (st[4]) fail("rd_valid kept over a core reset");
    ring_idle(2);
    check_reg(A_KF_FSHIFT, reg_default(A_KF_FSHIFT));
    check_reg(A_FAR_FSHIFT, reg_default(A_FAR_FSHIFT));
    reg_mu_far = reg_default(A_MU_FAR);

    // core reset and both resets in each cycle of a ring transfer
    reset_matrix(0);
    reset_matrix(2);

    // the datapath after the last reset
    wait_bursts(1);
    if (c_idx != r_idx) fail("composite and reference counts differ");
  endtask

  // register access and a commit across a block boundary
  task automatic run_ring();
    logic [7:0] o2;
    logic [7:0] st;
    logic [7:0] got;
    int a;
    int i;
    int k;
    int gap;
    int delta [0:4];
    load_case("silent");
    wd_limit = 60000;

    // ring out of reset, core held in reset
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(8 * 40.0);
    ring_rst_n = 1'b1;
    ring_step();
    ring_idle(3);
    ring_op(OP_READ, A_ID, 8'h00, o2, st);
    expect8("read during core reset: status", st, 8'h20);
    ring_idle(10);
    ring_op(OP_WRITE, A_CTRL, 8'h03, o2, st);
    expect8("write during core reset: status", st, 8'h20);
    ring_idle(10);
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    if (st[4]) fail("rd_valid set with no read");
    ring_idle(2);

    // frames for other nodes pass unchanged; a status frame gets its status
    ring_frame({OP_WRITE, 6'h15}, A_CTRL, 8'h77, 8'h5A, o2, st);
    if (o2 !== 8'h77 || st !== 8'h5A) fail("frame for another node changed");
    ring_frame({OP_STATUS, NODE}, A_CTRL, 8'h66, 8'h99, o2, st);
    if (o2 !== 8'h66 || st !== 8'h20) fail($sformatf("status frame in core reset: %02h %02h", o2, st));
    ring_frame({OP_FETCH, 6'h2B}, A_ID, 8'h31, 8'h42, o2, st);
    if (o2 !== 8'h31 || st !== 8'h42) fail("fetch for another node changed");
    ring_frame({OP_STATUS, 6'h3F}, A_ID, 8'h13, 8'hC4, o2, st);
    if (o2 !== 8'h13 || st !== 8'hC4) fail("status frame for another node changed");
    ring_idle(2);

    // core out of reset: reset values
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_cycles(12);
    ring_idle(2);
    check_defaults();
    for (a = 8'h18; a <= 8'hFF; a += 8'h1D) check_reg(a[7:0], 8'h00);
    check_reg(8'hFF, 8'h00);
    ring_frame({OP_STATUS, NODE}, A_CTRL, 8'h66, 8'h99, o2, st);
    if (o2 !== 8'h66 || st !== 8'h00) fail($sformatf("status frame with the core running: %02h %02h", o2, st));
    ring_idle(2);

    // a completed read of ID left unfetched, then rst_n low for 4 ring_clk
    // cycles at several points after it; the fetch after the release finds
    // no read
    for (i = 0; i < 6; i++) begin
      gap = (i == 0) ? 12 : 6 + 2 * i;
      ring_op(OP_READ, A_ID, 8'h00, o2, st);
      expect8("read before a core reset: status", st, 8'h80);
      ring_idle(gap);
      wait_cycles(i % 3);
      core_reset(4 * 40.0);
      ring_idle(12);
      ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
      expect8($sformatf("fetch after a core reset %0d ring_clk cycles after a read: status", gap), st, 8'h00);
      ring_idle(2);
    end

    // and a fetch while rst_n is low
    ring_op(OP_READ, A_ID, 8'h00, o2, st);
    ring_idle(12);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    ring_idle(2);
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    expect8("fetch during a core reset: status", st, 8'h20);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    ring_idle(12);
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    expect8("fetch after a core reset with a fetch in it: status", st, 8'h00);
    ring_idle(2);

    // bits above a field's width
    reg_write(A_KF_FSHIFT, 8'hFF);
    reg_write(A_MU_ECHO, 8'hFF);
    reg_write(A_MU_FAR, 8'hE0);
    reg_write(A_FAR_FSHIFT, 8'hFF);
    check_reg(A_KF_FSHIFT, 8'h0F);
    check_reg(A_MU_ECHO, 8'h1F);
    check_reg(A_MU_FAR, 8'h00);
    check_reg(A_FAR_FSHIFT, 8'h1F);
    reg_write(A_KF_FSHIFT, 8'h09);
    reg_write(A_MU_ECHO, 8'h12);
    reg_write(A_MU_FAR, 8'h14);
    reg_write(A_FAR_FSHIFT, 8'h0C);

    // frames cut short before byte 2 are dropped
    ring_cut({OP_WRITE, NODE}, A_WAIT_LIMIT, 2);
    ring_op(OP_READ, A_WAIT_LIMIT, 8'h00, o2, st);
    expect8("read after a write cut short: status", st, 8'h80);
    ring_idle(14);
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    if (st !== 8'h10 || o2 !== 8'h20) fail($sformatf("WAIT_LIMIT after a write cut short: status %02h data %02h", st, o2));
    ring_cut({OP_WRITE, NODE}, 8'h00, 1);
    ring_cut({OP_READ, NODE}, A_ID, 2);
    ring_op(OP_WRITE, A_WAIT_LIMIT, 8'h20, o2, st);
    expect8("write after frames cut short: status", st, 8'h80);
    ring_idle(14);

    // RUN and FREEZE
    act_chk = 0;
    reg_write(A_CTRL, 8'h00);
    wait_cycles(8);
    if (sts_active || soft_ready) fail("sts_active or soft_ready high with CTRL.RUN clear");
    check_reg(A_STATUS, 8'h00);
    check_reg(A_CTRL, 8'h00);
    reg_write(A_CTRL, 8'h03);
    wait_cycles(8);
    if (!sts_active || !soft_ready) fail("sts_active or soft_ready low with CTRL.RUN set");
    check_reg(A_CTRL, 8'h03);
    check_reg(A_STATUS, ST_RUNNING);
    reg_write(A_CTRL, 8'hFC);
    wait_cycles(8);
    if (sts_active || soft_ready) fail("sts_active or soft_ready high after CTRL written with FC");
    check_reg(A_CTRL, 8'h00);
    reg_write(A_CTRL, 8'hFD);
    check_reg(A_CTRL, 8'h01);
    act_chk = 1;

    // every shadow register written and read back, then restored
    for (a = 8'h04; a <= 8'h12; a++) reg_write(a[7:0], reg_test_value(a[7:0]));
    for (a = 8'h04; a <= 8'h12; a++) check_reg(a[7:0], reg_test_value(a[7:0]));
    check_reg(A_STATUS, ST_RUNNING);
    for (a = 8'h04; a <= 8'h12; a++) reg_write(a[7:0], reg_default(a[7:0]));

    // read-only and unlisted registers ignore writes
    reg_write(A_ID, 8'h3C);
    reg_write(A_STATUS, 8'hFF);
    for (a = 8'h13; a <= 8'h17; a++) reg_write(a[7:0], 8'hA5);
    reg_write(8'h20, 8'h55);
    check_reg(A_ID, 8'hC5);
    check_reg(A_STATUS, ST_RUNNING);
    for (a = 8'h13; a <= 8'h17; a++) check_reg(a[7:0], 8'h00);
    check_reg(8'h20, 8'h00);

    // busy: a second access while the first is in flight
    ring_op(OP_WRITE, A_WAIT_LIMIT, 8'h40, o2, st);
    expect8("first write: status", st, 8'h80);
    ring_op(OP_WRITE, A_WAIT_LIMIT, 8'h41, o2, st);
    expect8("second write in flight: status", st, 8'h40);
    ring_idle(12);
    check_reg(A_WAIT_LIMIT, 8'h40);
    ring_op(OP_WRITE, A_WAIT_LIMIT, 8'h20, o2, st);
    ring_op(OP_READ, A_ID, 8'h00, o2, st);
    expect8("read while a write is in flight: status", st, 8'h40);
    ring_idle(12);
    ring_op(OP_WRITE, A_WAIT_LIMIT, 8'h20, o2, st);
    ring_frame({OP_STATUS, NODE}, A_ID, 8'h3B, 8'h00, o2, st);
    if (o2 !== 8'h3B || st !== 8'h40) fail($sformatf("status frame with a write in flight: %02h %02h", o2, st));
    ring_idle(12);

    // fetch returns a completed read once; a status frame leaves rd_valid
    ring_op(OP_READ, A_MU_ECHO, 8'h00, o2, st);
    ring_idle(14);
    ring_frame({OP_STATUS, NODE}, A_ID, 8'h3B, 8'h00, o2, st);
    if (o2 !== 8'h3B || st !== 8'h00) fail($sformatf("status frame after a read: %02h %02h", o2, st));
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    if (st !== 8'h10 || o2 !== 8'h12) fail($sformatf("fetch of MU_ECHO: status %02h data %02h", st, o2));
    ring_op(OP_FETCH, 8'h00, 8'h6E, o2, st);
    if (st !== 8'h00 || o2 !== 8'h12) fail($sformatf("second fetch: status %02h data %02h", st, o2));
    ring_idle(2);

    // a fetch before the read has completed returns the older content, and
    // a read clears rd_valid of a completed one
    ring_op(OP_READ, A_MU_FAR, 8'h00, o2, st);
    ring_op(OP_FETCH, 8'h00, 8'h71, o2, st);
    if (st !== 8'h40 || o2 !== 8'h12) fail($sformatf("fetch with a read in flight: status %02h data %02h", st, o2));
    ring_idle(14);
    ring_op(OP_READ, A_ID, 8'h00, o2, st);
    expect8("read after a completed read: status", st, 8'h80);
    ring_op(OP_FETCH, 8'h00, 8'h72, o2, st);
    if (st !== 8'h40 || o2 !== 8'h14) fail($sformatf("fetch after a new read: status %02h data %02h", st, o2));
    ring_idle(14);
    ring_op(OP_FETCH, 8'h00, 8'h00, o2, st);
    if (st !== 8'h10 || o2 !== 8'hC5) fail($sformatf("fetch of ID: status %02h data %02h", st, o2));
    ring_idle(2);

    // a commit waits for the next first-pass start
    reg_write(A_WAIT_LIMIT, 8'hFF);
    reg_write(A_COMMIT, 8'h00);
    k = p1_starts;
    check_reg(A_STATUS, ST_RUNNING | ST_PENDING);
    check_reg(A_COMMIT, 8'h00);
    check_reg(A_WAIT_LIMIT, 8'hFF);

    // traffic with a silent decoder
    expect_all(1);
    exp_nb = 11;
    dec_on = 0;
    start_sources(SRC_PACED, 6);
    while (p1_starts <= k) @(posedge clk);
    wait_cycles(40);
    check_reg(A_STATUS, ST_RUNNING);

    // SOFT_MARGIN 64 to 336: the low byte is written before the wait of P2(0)
    // and stays in its shadow over the start of P1(2); the high byte and the
    // commit follow that start, so P1(3) applies both. P2(1) and P2(2) wait
    // around the commit and are not judged.
    if (sb_b != 0) fail("P1(0) output finished before the SOFT_MARGIN write");
    reg_write(A_MARGIN_LO, 8'h50);
    while (p1_start[2] < 0) @(posedge clk);
    reg_write(A_MARGIN_HI, 8'h01);
    reg_write(A_COMMIT, 8'h00);
    check_reg(A_STATUS, ST_RUNNING | ST_LATE | ST_PENDING);
    while (p1_start[3] < 0) @(posedge clk);
    wait_cycles(40);
    check_reg(A_STATUS, ST_RUNNING | ST_LATE);
    check_reg(A_MARGIN_LO, 8'h50);
    check_reg(A_MARGIN_HI, 8'h01);

    // sticky LATE cleared by COMMIT bit 7 and set again by the next second pass
    while (p2_starts < 3) @(posedge clk);
    wait_cycles(300);
    check_reg(A_STATUS, ST_RUNNING | ST_LATE);
    reg_write(A_COMMIT, 8'h80);
    check_reg(A_STATUS, ST_RUNNING);
    check_reg(A_WAIT_LIMIT, 8'hFF);
    while (p2_starts < 4) @(posedge clk);
    wait_cycles(300);
    check_reg(A_STATUS, ST_RUNNING | ST_LATE);

    finish_traffic();

    // the wait of each second pass: deadline 2048 cycles plus SOFT_MARGIN
    for (k = 0; k < 5; k++) begin
      delta[k] = p2_start[k] - p1_last[k];
      $display("P2(%0d) started %0d cycles after the last P1(%0d) sample", k, delta[k], k);
    end
    if (delta[0] < 2048 + 64 || delta[0] > 2048 + 64 + 8)
      fail($sformatf("P2(0) wait of %0d cycles, expected 2112 and a few cycles of latency", delta[0]));
    if (delta[1] < delta[0]) fail("P2(1) started before its deadline");
    if (delta[3] != delta[0] + 272 || delta[4] != delta[0] + 272)
      fail("second-pass waits after the commit do not follow SOFT_MARGIN = 336");
    check_counters(p2_starts, 0, ST_RUNNING | ST_LATE, 0);
  endtask

  // Run by hand only: 10 Msps, a decoder that never answers, SOFT_MARGIN
  // 65535 and WAIT_LIMIT from +wait_limit=N. Every second pass is held at its
  // start until the writer is N samples into its block, and the figures say
  // whether that holds any pair of the source.
  task automatic run_wait_limit();
    int limit;
    int n;
    limit = 32;
    if ($value$plusargs("wait_limit=%d", limit)) begin
    end
    load_case("silent");
    n = freq_n;
    wd_limit = vec_blocks * 8200 + 20000;
    power_on(20 * period_ns);
    expect_all(1);
    dec_on = 0;
    reg_write(A_MARGIN_LO, 8'hFF);
    reg_write(A_MARGIN_HI, 8'hFF);
    reg_write(A_WAIT_LIMIT, limit[7:0]);
    reg_write(A_COMMIT, 8'h00);
    start_sources(SRC_PACED, vec_blocks);
    finish_traffic();
    $display("WAIT_LIMIT %0d, %0d blocks at 10 Msps", limit, vec_blocks);
    $display("FIGURE held_pairs %0d", held_pairs);
    $display("FIGURE longest_hold_cycles %0d", longest_hold);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    check_waits(0, n - 1, 65535, limit);
    check_counters(p2_starts, 0, ST_RUNNING | ST_LATE | ((stall_cycles > 0) ? ST_STALL : 8'h00), last_freq(n));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int b;
    $timeformat(-9, 1, " ns", 0);
    for (b = 0; b < MAX_BURSTS; b++) exp_mask[b] = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    $display("run %s", test_name);
    if (test_name == "workload") run_stream("nominal", 1, 0, -1);
    else if (test_name == "freq_1k") run_stream("freq_1k", 0, 1, -1);
    else if (test_name == "far_offset") run_stream("far_offset", 0, 1, -1);
    else if (test_name == "phase_noise") run_stream("phase_noise", 0, 0, 2040);
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "stall") run_stall();
    else if (test_name == "silent") run_silent();
    else if (test_name == "short") run_short();
    else if (test_name == "soft_reset") run_soft_reset();
    else if (test_name == "wrong_tag") run_wrong_tag();
    else if (test_name == "resets") run_resets();
    else if (test_name == "ring") run_ring();
    else if (test_name == "wait_limit") run_wait_limit();
    else fail($sformatf("unknown run %s", test_name));
    bench_end();
  end

endmodule
