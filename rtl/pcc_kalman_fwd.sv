// ----------------------------------------------------------------------------
// pcc_kalman_fwd.sv : forward Kalman filter of phase and frequency
// ----------------------------------------------------------------------------

module pcc_kalman_fwd
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_second,
  input  logic [15:0] cfg_q,
  input  logic [15:0] cfg_r1,
  input  logic [15:0] cfg_r2,
  input  logic [15:0] cfg_pd_gain,
  input  logic [3:0]  cfg_kf_fshift,
  input  logic        smp_valid,
  input  logic [23:0] smp_comp,
  input  logic        r_valid,
  input  logic [31:0] r_data,
  input  logic        f_valid,
  input  logic [31:0] f_data,
  input  logic [6:0]  f_rel,
  output logic        st_we,
  output logic [8:0]  st_addr,
  output logic [31:0] st_wdata,
  output logic [8:0]  st_progress,
  output logic        pass_done,
  output logic        busy,
  output logic        tu_valid,
  output logic        tu_second,
  output logic [31:0] tu_z,
  output logic [31:0] tu_r,
  output logic [15:0] tu_phase,
  output logic [15:0] fr_status
);

  // Symbols at either edge of the block carry no observation in a second pass
  localparam int EDGE_SYMBOLS = 4;
  localparam int W_TOP        = W_SHIFT + 15;

  // A sample enters when its far-carrier value arrives, FAR_LATENCY cycles
  // after its strobe. The composite sample waits that long and the replica
  // FAR_LATENCY - FIR_LATENCY_1 cycles. Strobes are at least 4 cycles apart,
  // so a wait of L cycles holds at most L / 4 + 1 samples.
  localparam int ALIGN         = FAR_LATENCY;
  localparam int REPLICA_LAG   = FAR_LATENCY - FIR_LATENCY_1;
  localparam int COMP_DEPTH    = ALIGN / 4 + 1;
  localparam int REPLICA_DEPTH = REPLICA_LAG / 4 + 1;
  localparam int COMP_BITS     = (COMP_DEPTH > 1) ? $clog2(COMP_DEPTH) : 1;
  localparam int REPLICA_BITS  = (REPLICA_DEPTH > 1) ? $clog2(REPLICA_DEPTH) : 1;

  if (FAR_LATENCY < FIR_LATENCY_1 || FAR_LATENCY < 4 || TU_DELAY != 17) begin : latency_check
    $error("pcc_kalman_fwd: FAR_LATENCY below FIR_LATENCY_1 or 4, or TU_DELAY not 17");
  end

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0] exponent;
    logic [7:0] fraction;
  } normal_t;

  // Leading one and the 8 bits below it, zero taken as one
  function automatic normal_t normalize(input logic [16:0] value);
    logic [16:0] x;
    logic        below_two;
    logic [3:0]  shift;
    normal_t     result;
    below_two = (value[16:1] == '0);
    x = below_two ? 17'h10000 : value;
    shift[3] = (x[16:9] == '0);
    x = shift[3] ? x << 8 : x;
    shift[2] = (x[16:13] == '0);
    x = shift[2] ? x << 4 : x;
    shift[1] = (x[16:15] == '0);
    x = shift[1] ? x << 2 : x;
    shift[0] = ~x[16];
    x = shift[0] ? x << 1 : x;
    result.exponent = below_two ? 5'd0 : 5'd16 - {1'b0, shift};
    result.fraction = x[15:8];
    return result;
  endfunction

  // Numerator times reciprocal, doubled, shifted down by the exponent, clamped.
  // The numerator never exceeds the denominator, so the shifted value stays
  // below 2^17 and bit 16 alone decides the clamp.
  function automatic logic [15:0] scale(input logic [30:0] product, input logic [4:0] exponent);
    logic [31:0] shifted;
    shifted = {product, 1'b0} >> exponent;
    return shifted[16] ? 16'hFFFF : shifted[15:0];
  endfunction

  function automatic logic [15:0] clamp_unsigned(input logic [16:0] value);
    return value[16] ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [15:0] clamp17(input logic [16:0] value);
    return (value[16] == value[15]) ? value[15:0] : {value[16], {15{~value[16]}}};
  endfunction

  // sat16(value >>> W_SHIFT)
  function automatic logic [15:0] clamp_w(input logic [33:0] value);
    logic saturate;
    saturate = (value[33:W_TOP] != '0) & (value[33:W_TOP] != '1);
    return saturate ? {value[33], {15{~value[33]}}} : value[W_TOP:W_SHIFT];
  endfunction

  // ---------------------------------------------------------------------------
  // Pass contexts
  // ---------------------------------------------------------------------------

  // The next pass can start while the last one drains, so each pass start
  // fills one of two slots and every sample and symbol knows its slot.
  typedef struct packed {
    logic        second;
    logic [15:0] noise;
    logic [15:0] q;
    logic [15:0] pd_gain;
    logic [3:0]  fshift;
  } context_t;

  context_t context_slot [2];
  logic     start_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_slot <= 1'b0;
    end else if (pass_start) begin
      start_slot <= ~start_slot;
    end
  end

  // Store entries are written through their own clock gates, which take the
  // place of a hold multiplexer on every bit.
  for (genvar e = 0; e < 2; e++) begin : context_entry
    logic     gclk;
    context_t data;

    pcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (pass_start & (start_slot == 1'(e))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= {pass_second, pass_second ? cfg_r2 : cfg_r1, cfg_q, cfg_pd_gain, cfg_kf_fshift};
    end

    assign context_slot[e] = data;
  end

  // ---------------------------------------------------------------------------
  // Input alignment
  // ---------------------------------------------------------------------------

  logic [ALIGN:1]        strobe_delay;
  logic                  aligned;
  logic [23:0]           comp_store [COMP_DEPTH];
  logic [COMP_BITS-1:0]  comp_write;
  logic [COMP_BITS-1:0]  comp_read;
  logic [23:0]           comp;
  logic [31:0]           replica;

  assign aligned = strobe_delay[ALIGN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= '0;
      comp_write <= '0;
      comp_read <= '0;
    end else begin
      strobe_delay <= {strobe_delay[ALIGN-1:1], smp_valid};
      if (smp_valid) begin
        comp_write <= (comp_write == COMP_BITS'(COMP_DEPTH - 1)) ? '0 : comp_write + 1'b1;
      end
      if (aligned) begin
        comp_read <= (comp_read == COMP_BITS'(COMP_DEPTH - 1)) ? '0 : comp_read + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < COMP_DEPTH; e++) begin : comp_entry
    logic        gclk;
    logic [23:0] data;

    pcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (smp_valid & (comp_write == COMP_BITS'(e))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= smp_comp;
    end

    assign comp_store[e] = data;
  end

  assign comp = comp_store[comp_read];

  if (REPLICA_LAG == 0) begin : replica_direct
    assign replica = r_data;
  end else begin : replica_wait
    logic [31:0]             replica_store [REPLICA_DEPTH];
    logic [REPLICA_BITS-1:0] replica_write;
    logic [REPLICA_BITS-1:0] replica_read;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        replica_write <= '0;
        replica_read <= '0;
      end else begin
        if (r_valid) begin
          replica_write <= (replica_write == REPLICA_BITS'(REPLICA_DEPTH - 1)) ? '0 : replica_write + 1'b1;
        end
        if (aligned) begin
          replica_read <= (replica_read == REPLICA_BITS'(REPLICA_DEPTH - 1)) ? '0 : replica_read + 1'b1;
        end
      end
    end

    for (genvar e = 0; e < REPLICA_DEPTH; e++) begin : replica_entry
      logic        gclk;
      logic [31:0] data;

      pcc_clock_gate u_gate (
        .clk     (clk),
        .enable  (r_valid & (replica_write == REPLICA_BITS'(e))),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= r_data;
      end

      assign replica_store[e] = data;
    end

    assign replica = replica_store[replica_read];
  end

  // ---------------------------------------------------------------------------
  // Observation z = 4y - f
  // ---------------------------------------------------------------------------

  context_t    entry_context;
  logic [8:0]  entry_count;
  logic        entry_slot;
  logic        entry_odd;
  logic [7:0]  entry_symbol;
  logic [31:0] far;
  logic [16:0] diff_i;
  logic [16:0] diff_q;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic [15:0] rep_i;
  logic [15:0] rep_q;

  assign entry_context = context_slot[entry_slot];
  assign entry_odd = entry_count[0];
  assign entry_symbol = entry_count[8:1];
  assign far = entry_context.second ? f_data : '0;
  assign diff_i = 17'(signed'({comp[23:12], 2'b00})) - 17'(signed'(far[31:16]));
  assign diff_q = 17'(signed'({comp[11:0], 2'b00})) - 17'(signed'(far[15:0]));

  // every pass has 512 samples, so the slot turns after sample 511
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      entry_slot <= 1'b0;
    end else if (aligned) begin
      entry_count <= entry_count + 9'd1;
      if (entry_count == '1) begin
        entry_slot <= ~entry_slot;
      end
    end
  end

  logic entry_clk;

  pcc_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (aligned),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    obs_i <= clamp17(diff_i);
    obs_q <= clamp17(diff_q);
    rep_i <= replica[31:16];
    rep_q <= replica[15:0];
  end

  // ---------------------------------------------------------------------------
  // Observation noise
  // ---------------------------------------------------------------------------

  // noise = min(65535, (R (16 + 127 - reliability)) >> 4), which equals
  // R2 + (R2 (127 - reliability) >> 4) in a second pass and R1 in a first
  // pass (multiplier 16). The product takes a free cycle of M2 within 3
  // cycles after the even sample enters: frames occupy M2 in steps 7, 8 and
  // 12, so at most two of those cycles are taken, and the noise is ready by
  // step 2 of its symbol.
  logic        noise_wait;
  logic        noise_issue;
  logic [2:1]  noise_ready;
  logic [7:0]  noise_factor;
  logic        noise_observed;
  logic [15:0] noise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_wait <= 1'b0;
      noise_ready <= '0;
    end else begin
      noise_wait <= (noise_wait & ~noise_issue) | (aligned & ~entry_odd);
      noise_ready <= {noise_ready[1], noise_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (aligned & ~entry_odd) begin
      noise_factor <= 8'd16 + (entry_context.second ? {1'b0, ~f_rel} : 8'd0);
      noise_observed <= ~entry_context.second
                        | ((entry_symbol >= 8'(EDGE_SYMBOLS)) & (entry_symbol < 8'(256 - EDGE_SYMBOLS))
                           & (f_rel != '0));
    end
  end

  // ---------------------------------------------------------------------------
  // Correlation W = sum z conj(r) over the two samples of a symbol
  // ---------------------------------------------------------------------------

  // Products by step: zI rI, zQ rQ, zQ rI, zI rQ, issued in the 4 cycles
  // after the sample enters and accumulated 2 cycles later.
  logic [6:1]         corr_step;
  logic [15:0]        corr_a;
  logic [15:0]        corr_b;
  logic signed [31:0] corr_product;
  logic               corr_odd;
  logic               acc_load;
  logic               acc_subtract;
  logic               acc_use_q;
  logic [33:0]        acc_i;
  logic [33:0]        acc_q;
  logic [33:0]        acc_base;
  logic [34:0]        acc_sum;

  // Accumulator controls are registered a step ahead, so their wide fanout
  // does not sit in front of the adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_step <= '0;
      corr_odd <= 1'b0;
      acc_load <= 1'b0;
      acc_subtract <= 1'b0;
      acc_use_q <= 1'b0;
    end else begin
      corr_step <= {corr_step[5:1], aligned};
      if (corr_step[6]) begin
        corr_odd <= ~corr_odd;
      end
      acc_load <= ~(corr_odd ^ corr_step[6]) & (corr_step[2] | corr_step[4]);
      acc_subtract <= corr_step[5];
      acc_use_q <= corr_step[4] | corr_step[5];
    end
  end

  assign corr_a = (corr_step[1] | corr_step[4]) ? obs_i : obs_q;
  assign corr_b = (corr_step[1] | corr_step[3]) ? rep_i : rep_q;

  pcc_booth_mult #(
    .AW (16),
    .BW (16)
  ) u_corr_mult (
    .clk (clk),
    .a   (corr_a),
    .b   (corr_b),
    .p   (corr_product)
  );

  assign acc_base = acc_load ? '0 : (acc_use_q ? acc_q : acc_i);
  assign acc_sum = {acc_base, 1'b1} + {34'(corr_product) ^ {34{acc_subtract}}, acc_subtract};

  logic acc_i_clk;

  pcc_clock_gate u_acc_i_gate (
    .clk     (clk),
    .enable  (corr_step[3] | corr_step[4]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (acc_i_clk)
  );

  logic acc_q_clk;

  pcc_clock_gate u_acc_q_gate (
    .clk     (clk),
    .enable  (corr_step[5] | corr_step[6]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (acc_q_clk)
  );

  always_ff @(posedge acc_i_clk) begin
    acc_i <= acc_sum[34:1];
  end

  always_ff @(posedge acc_q_clk) begin
    acc_q <= acc_sum[34:1];
  end

  // ---------------------------------------------------------------------------
  // Tap-update store
  // ---------------------------------------------------------------------------

  // z and r of a sample wait here from the end of its products to its tu.
  // Sample n + 3 takes the entry of sample n in the cycle of the tu of n at
  // the earliest, so three entries are enough.
  localparam int TU_DEPTH = 3;

  logic [63:0] tu_store [TU_DEPTH];
  logic [1:0]  tu_write;
  logic [1:0]  tu_read;

  for (genvar e = 0; e < TU_DEPTH; e++) begin : tu_entry
    logic        gclk;
    logic [63:0] data;

    pcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (corr_step[4] & (tu_write == 2'(e))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= {obs_i, obs_q, rep_i, rep_q};
    end

    assign tu_store[e] = data;
  end

  // ---------------------------------------------------------------------------
  // Symbol frames
  // ---------------------------------------------------------------------------

  // frame[t] is high t cycles after the odd sample of a symbol entered.
  // Symbols enter at least 8 cycles apart, so every step below belongs to
  // one symbol, and a register loaded at step t holds until step t + 8.
  //
  //   2  predicted variance and innovation
  //   3  innovation normalized
  //   4  its reciprocal
  //   5  M1: predicted x reciprocal; predicted phase, sine and cosine stage 1
  //   7  gain; M1: WQ x cos, M2: WI x sin
  //   8  M1: predicted x gain, M2: gain x PD_GAIN
  //   9  detector
  //  10  updated variance, smoothing denominator;
  //      M1: effective gain x detector
  //  11  smoothing denominator normalized, its reciprocal; frequency step
  //      shifted and saturated
  //  12  M2: variance x reciprocal; phase and frequency, word 2k, tu 2k
  //  14  smoothing gain, word 2k+1
  //  15  progress, pass done
  //  16  tu 2k+1
  //
  // The variance loop closes from step 10 to step 2 of the next symbol and
  // the phase loop from step 12 to step 5, both in 8 cycles.
  logic [16:1] frame;
  logic        early_second;
  logic [15:0] early_q;
  logic [15:0] early_pd_gain;
  logic [3:0]  early_fshift;
  logic        late_second;
  logic [15:0] late_q;
  logic [3:0]  late_fshift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= {frame[15:1], aligned & entry_odd};
    end
  end

  // Context fields of the symbol in steps 1 to 8 (early) and 9 to 16 (late).
  // They are copied rather than selected by slot, so that no slot multiplexer
  // precedes the variance and phase adders.
  logic early_clk;

  pcc_clock_gate u_early_gate (
    .clk     (clk),
    .enable  (aligned & entry_odd),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_second <= 1'b0;
    end else begin
      early_second <= entry_context.second;
    end
  end

  always_ff @(posedge early_clk) begin
    early_q <= entry_context.q;
    early_pd_gain <= entry_context.pd_gain;
    early_fshift <= entry_context.fshift;
  end

  logic late_clk;

  pcc_clock_gate u_late_gate (
    .clk     (clk),
    .enable  (frame[8]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_second <= 1'b0;
    end else begin
      late_second <= early_second;
    end
  end

  always_ff @(posedge late_clk) begin
    late_q <= early_q;
    late_fshift <= early_fshift;
  end

  // ---------------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------------

  // W comes straight from the accumulators in step 7: the last product of
  // the odd sample lands in step 6 and the next sample's first one in step 7
  // at the earliest.
  logic [15:0]        predicted;
  logic [14:0]        reciprocal;
  logic [15:0]        gain;
  logic [15:0]        w_i;
  logic [15:0]        w_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [15:0]        detector;
  logic [15:0]        variance_late;
  logic [16:0]        m1_a;
  logic [16:0]        m1_b;
  logic [33:0]        m1_product;
  logic [33:0]        m1_early;
  logic [16:0]        m2_a;
  logic [16:0]        m2_b;
  logic [33:0]        m2_product;

  assign w_i = clamp_w(acc_i);
  assign w_q = clamp_w(acc_q);

  always_comb begin
    m1_a = {1'b0, predicted};
    m1_b = {1'b0, gain};
    if (frame[5]) begin
      m1_b = {2'b00, reciprocal};
    end
    if (frame[7]) begin
      m1_a = {w_q[15], w_q};
      m1_b = {cosine[15], cosine};
    end
    if (frame[10]) begin
      m1_a = {1'b0, m2_product[31:16]};
      m1_b = {detector[15], detector};
    end
  end

  assign noise_issue = noise_wait & ~frame[7] & ~frame[8] & ~frame[12];

  always_comb begin
    m2_a = {1'b0, variance_late};
    m2_b = {2'b00, reciprocal};
    if (noise_issue) begin
      m2_a = {1'b0, entry_context.noise};
      m2_b = {9'd0, noise_factor};
    end
    if (frame[7]) begin
      m2_a = {w_i[15], w_i};
      m2_b = {sine[15], sine};
    end
    if (frame[8]) begin
      m2_a = {1'b0, gain};
      m2_b = {1'b0, early_pd_gain};
    end
  end

  pcc_booth_mult #(
    .AW (17),
    .BW (17)
  ) u_m1 (
    .clk     (clk),
    .a       (m1_a),
    .b       (m1_b),
    .p       (m1_product),
    .p_early (m1_early)
  );

  pcc_booth_mult #(
    .AW (17),
    .BW (17)
  ) u_m2 (
    .clk (clk),
    .a   (m2_a),
    .b   (m2_b),
    .p   (m2_product)
  );

  logic noise_clk;

  pcc_clock_gate u_noise_gate (
    .clk     (clk),
    .enable  (noise_ready[2]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise <= (m2_product[23:20] != '0) ? 16'hFFFF : m2_product[19:4];
  end

  // One scaler serves the gain in step 7 and the smoothing gain in step 14
  logic [15:0] scaled;
  normal_t     innovation;
  normal_t     smooth_normal;

  assign scaled = frame[7] ? scale(m1_product[30:0], innovation.exponent)
                           : scale(m2_product[30:0], smooth_normal.exponent);

  // ---------------------------------------------------------------------------
  // Variance recursion
  // ---------------------------------------------------------------------------

  // Each pass type keeps its own variance. When a symbol follows its
  // predecessor of the same type by exactly 8 cycles, its prediction comes
  // straight from the predecessor's update in step 10.
  logic [15:0] variance [2];
  logic [15:0] reduction;
  logic [15:0] updated;
  logic        chained;
  logic [16:0] predicted_early_q;
  logic [16:0] predicted_late_q;
  logic [16:0] base_a;
  logic [16:0] base_b;
  logic [17:0] base_carry;
  logic [16:0] base_sum;
  logic [15:0] base;
  logic [16:0] noise_sum;
  logic [16:0] noise_saturated;
  logic [16:0] innovation_sum;
  logic        observed;
  logic [16:0] smooth_sum;
  logic [16:0] smooth_denominator;
  normal_t     smooth_shape;

  assign reduction = m1_product[31:16];
  assign updated = predicted - reduction;
  assign chained = frame[10] & (late_second == early_second);
  assign variance_late = variance[late_second];

  // Predicted variance plus Q of either context, formed in step 9 before the
  // next symbol reloads predicted. A chained successor and the smoothing
  // denominator then need only a subtraction in step 10.
  always_ff @(posedge clk) begin
    predicted_early_q <= 17'(predicted) + 17'(early_q);
    predicted_late_q <= 17'(predicted) + 17'(late_q);
  end

  // predicted = min(65535, variance + Q) of the symbol's own pass
  assign base_a = chained ? predicted_early_q : {1'b0, variance[early_second]};
  assign base_b = chained ? {1'b1, ~reduction} : {1'b0, early_q};
  assign base_carry = {base_a, 1'b1} + {base_b, chained};
  assign base_sum = base_carry[17:1];
  assign base = clamp_unsigned(base_sum);

  // Innovation variance = base + noise. The noise is added ahead of the clamp
  // in one carry-save step, and the clamp only picks 65535 + noise.
  always_comb begin
    logic [16:0] partial;
    logic [16:0] carry;
    partial = base_a ^ base_b ^ {1'b0, noise};
    carry = {(base_a[15:0] & base_b[15:0]) | (base_a[15:0] & noise) | (base_b[15:0] & noise), chained};
    noise_sum = partial + carry;
  end

  assign noise_saturated = 17'hFFFF + 17'(noise);

  // smoothing denominator = updated + Q of the symbol's own pass
  assign smooth_sum = predicted_late_q - 17'(reduction);

  // The innovation is normalized in step 3 and the smoothing denominator in
  // step 11, with its reciprocal in the same cycle. They need two normalizers
  // because steps 3 and 11 of symbols 8 cycles apart coincide.
  assign smooth_shape = normalize(smooth_denominator);

  for (genvar t = 0; t < 2; t++) begin : variance_type
    logic        gclk;
    logic [15:0] data;

    pcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (frame[10] & (late_second == 1'(t))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data <= P_INIT;
      end else begin
        data <= updated;
      end
    end

    assign variance[t] = data;
  end

  logic predicted_clk;

  pcc_clock_gate u_predicted_gate (
    .clk     (clk),
    .enable  (frame[2]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (predicted_clk)
  );

  logic innovation_clk;

  pcc_clock_gate u_innovation_gate (
    .clk     (clk),
    .enable  (frame[3]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (innovation_clk)
  );

  logic smooth_clk;

  pcc_clock_gate u_smooth_gate (
    .clk     (clk),
    .enable  (frame[10]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (smooth_clk)
  );

  logic smooth_normal_clk;

  pcc_clock_gate u_smooth_normal_gate (
    .clk     (clk),
    .enable  (frame[11]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (smooth_normal_clk)
  );

  always_ff @(posedge predicted_clk) begin
    predicted <= base;
    observed <= noise_observed;
  end

  always_ff @(posedge innovation_clk) begin
    innovation <= normalize(innovation_sum);
  end

  always_ff @(posedge smooth_clk) begin
    smooth_denominator <= smooth_sum;
  end

  always_ff @(posedge smooth_normal_clk) begin
    smooth_normal <= smooth_shape;
  end

  always_ff @(posedge clk) begin
    innovation_sum <= base_sum[16] ? noise_saturated : noise_sum;
    reciprocal <= recip_table(frame[11] ? smooth_shape.fraction : innovation.fraction);
    gain <= observed ? scaled : '0;
  end

  // ---------------------------------------------------------------------------
  // Phase update
  // ---------------------------------------------------------------------------

  // Each pass type keeps its own phase and frequency, read by the symbol's
  // type in step 5 and written in step 12.
  logic [23:0] phase [2];
  logic [15:0] frequency [2];
  logic [23:0] phase_sum;
  logic [23:0] phase_predicted;
  logic [17:0] detector_sum;
  logic [26:0] correction;
  logic [26:0] step;
  logic [15:0] delta;
  logic [16:0] freq_total;
  logic [23:0] phase_next;
  logic [15:0] freq_next;

  assign phase_sum = phase[early_second] + 24'(signed'(frequency[early_second]));

  pcc_sincos u_sincos (
    .clk     (clk),
    .phase   (phase_sum[23:8]),
    .cos_out (cosine),
    .sin_out (sine)
  );

  logic predicted_phase_clk;

  pcc_clock_gate u_predicted_phase_gate (
    .clk     (clk),
    .enable  (frame[5]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (predicted_phase_clk)
  );

  always_ff @(posedge predicted_phase_clk) begin
    phase_predicted <= phase_sum;
  end

  // detector = sat16((WQ cos - WI sin) >> 15)
  logic [32:0] detector_full;

  assign detector_full = m1_product[32:0] - m2_product[32:0];
  assign detector_sum = detector_full[32:15];

  always_ff @(posedge clk) begin
    if (detector_sum[17:15] == '0 || detector_sum[17:15] == '1) begin
      detector <= detector_sum[15:0];
    end else begin
      detector <= {detector_sum[17], {15{~detector_sum[17]}}};
    end
  end

  // correction = (effective gain x detector) >> K_SHIFT
  assign correction = m1_product[32:K_SHIFT];

  // The frequency step is shifted and saturated in step 11, from the
  // multiplier's sum a cycle before it reaches m1_product, so that step 12
  // only adds and clamps. In one cycle from the product register, shift,
  // saturation, addition and clamp took 12.5 ns at the slow corner and
  // missed setup into st_wdata by up to 0.645 ns after routing.
  assign step = $signed(m1_early[32:K_SHIFT]) >>> late_fshift;

  always_ff @(posedge clk) begin
    delta <= (step[26:15] == '0 || step[26:15] == '1) ? step[15:0] : {step[26], {15{~step[26]}}};
  end

  assign freq_total = 17'(signed'(frequency[late_second])) + 17'(signed'(delta));
  assign freq_next = clamp17(freq_total);
  assign phase_next = phase_predicted + correction[23:0];

  for (genvar t = 0; t < 2; t++) begin : phase_type
    logic        gclk;
    logic [23:0] phase_data;
    logic [15:0] frequency_data;

    pcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (frame[12] & (late_second == 1'(t))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        phase_data <= '0;
        frequency_data <= '0;
      end else begin
        phase_data <= phase_next;
        frequency_data <= freq_next;
      end
    end

    assign phase[t] = phase_data;
    assign frequency[t] = frequency_data;
  end

  // ---------------------------------------------------------------------------
  // State words and tap-update stream
  // ---------------------------------------------------------------------------

  logic [7:0] write_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_we <= 1'b0;
      tu_valid <= 1'b0;
      pass_done <= 1'b0;
      st_progress <= '0;
      write_symbol <= '0;
      tu_write <= '0;
      tu_read <= '0;
    end else begin
      st_we <= frame[12] | frame[14];
      tu_valid <= frame[12] | frame[16];
      pass_done <= frame[15] & (write_symbol == '1);
      if (corr_step[4]) begin
        tu_write <= (tu_write == 2'(TU_DEPTH - 1)) ? '0 : tu_write + 2'd1;
      end
      if (frame[12] | frame[16]) begin
        tu_read <= (tu_read == 2'(TU_DEPTH - 1)) ? '0 : tu_read + 2'd1;
      end
      if (frame[15]) begin
        st_progress <= {1'b0, write_symbol} + 9'd1;
        write_symbol <= write_symbol + 8'd1;
      end
    end
  end

  logic status_clk;

  pcc_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (frame[12] & late_second & (write_symbol == '1)),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_status <= '0;
    end else begin
      fr_status <= freq_next;
    end
  end

  // data outputs count only with their strobes
  always_ff @(posedge clk) begin
    st_addr <= {write_symbol, frame[14]};
    st_wdata <= frame[14] ? {variance_late, scaled} : {phase_next[23:8], freq_next};
    {tu_z, tu_r} <= tu_store[tu_read];
  end

  logic tu_phase_clk;

  pcc_clock_gate u_tu_phase_gate (
    .clk     (clk),
    .enable  (frame[12]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (tu_phase_clk)
  );

  always_ff @(posedge tu_phase_clk) begin
    tu_phase <= phase_next[23:8];
    tu_second <= late_second;
  end

  assign busy = (strobe_delay != '0) | (corr_step != '0) | (frame != '0) | st_we | tu_valid | pass_done;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // strobes at least 4 cycles apart, so symbols at least 8
  assert property (@(posedge clk) disable iff (!rst_n) !(smp_valid && strobe_delay[3:1] != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(frame[1] && frame[7:2] != '0));
  // replica after FIR_LATENCY_1, far carrier of a second pass after FAR_LATENCY
  assert property (@(posedge clk) disable iff (!rst_n) r_valid == strobe_delay[FIR_LATENCY_1]);
  assert property (@(posedge clk) disable iff (!rst_n) !(aligned && entry_context.second && !f_valid));
  // the noise of a symbol is in its register by step 2
  assert property (@(posedge clk) disable iff (!rst_n) !(frame[2] && (noise_wait || noise_ready != '0)));
  // scale: the numerator never exceeds the denominator
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(frame[7] && ({m1_product[30:0], 1'b0} >> innovation.exponent) >= 32'h20000));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(frame[14] && ({m2_product[30:0], 1'b0} >> smooth_normal.exponent) >= 32'h20000));

endmodule
