// ----------------------------------------------------------------------------
// pcc_far_regen.sv : far-carrier regenerator from soft symbols
// ----------------------------------------------------------------------------

module pcc_far_regen
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        pass_second,
  input  logic [8:0]  sym_count,
  input  logic [95:0] far_taps,
  input  logic [15:0] far_freq,
  input  logic [23:0] far_phase,
  input  logic        smp_valid,
  input  logic [31:0] soft_rd_data,
  output logic        soft_rd_en,
  output logic [7:0]  soft_rd_addr,
  output logic        f_valid,
  output logic [31:0] f_data,
  output logic [6:0]  f_rel,
  output logic [95:0] v_data,
  output logic        busy
);

  // A job computes v[m]: m = 0 after the pass start, then m = n+1 for sample
  // n. Jobs start LAUNCH+1 cycles after their strobe, f[n] leaves 17 cycles
  // later. The window of symbols is complete PRIME+1 cycles after the pass
  // start, and the job for v[0] must start 4 cycles ahead of the first
  // sample's job, whose strobe can come 2 cycles after the pass start.
  localparam int LAUNCH = 9;
  localparam int PRIME  = 7;

  if (FAR_LATENCY != LAUNCH + 18 || PRIME + 4 > LAUNCH + 2) begin : latency_check
    $error("pcc_far_regen: FAR_LATENCY must be %0d", LAUNCH + 18);
  end

  // Widths: |u| <= 836 * 128 >> U_SHIFT = 6688, so the shaping sum fits 18
  // bits and u 14. |v| <= 2 * 6688 * 32767 >> 15 < 2^14, so v fits 15 bits
  // and the rotation never saturates. Rotation products are 30 bits, the far
  // sum 33.
  localparam int SW = 18;
  localparam int UW = 14;
  localparam int VW = 15;
  localparam int RW = 30;
  localparam int FW = 33;

  // The shaping rows below are wired for these weights
  if (rrc_tap(0) != 10 || rrc_tap(1) != -9 || rrc_tap(2) != -18 || rrc_tap(3) != 31
      || rrc_tap(4) != 25 || rrc_tap(5) != -81 || rrc_tap(6) != -31 || rrc_tap(7) != 297
      || rrc_tap(8) != 511 || U_SHIFT != 4) begin : weight_check
    $error("pcc_far_regen: shaping rows do not match rrc_tap");
  end

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic logic signed [7:0] part(input logic [15:0] symbol, input logic use_q);
    return use_q ? symbol[7:0] : symbol[15:8];
  endfunction

  // 3:2 compression, result {carry, sum} with the carry row shifted up (the
  // far-tap version takes a carry-in in the free bit)
  function automatic logic [2*SW-1:0] compress_s(input logic [SW-1:0] x, input logic [SW-1:0] y,
                                                input logic [SW-1:0] z);
    logic [SW-1:0] half;
    logic [SW-1:0] carry;
    half = x ^ y;
    for (int i = 0; i < SW; i++) begin
      carry[i] = half[i] ? z[i] : x[i];
    end
    return {carry[SW-2:0], 1'b0, half ^ z};
  endfunction

  function automatic logic [2*FW-1:0] compress_f(input logic [FW-1:0] x, input logic [FW-1:0] y,
                                                input logic [FW-1:0] z, input logic carry_in);
    logic [FW-1:0] half;
    logic [FW-1:0] carry;
    half = x ^ y;
    for (int i = 0; i < FW; i++) begin
      carry[i] = half[i] ? z[i] : x[i];
    end
    return {carry[FW-2:0], carry_in, half ^ z};
  endfunction

  // A 9-bit signed row value at a shift, as an unsigned row with its sign bit
  // inverted; the offset -2^(8+shift) goes into the constant row.
  function automatic logic [SW-1:0] row(input logic [8:0] value, input int shift);
    return SW'({~value[8], value[7:0]}) << shift;
  endfunction

  // Constant row: the offsets of the rows above, plus 2^shift for each row
  // that is an inverted (negated) value
  localparam logic [SW-1:0] EVEN_CONSTANT = SW'(
      -(2**8 + 2**13 + 2**8 + 2**12 + 2**11 + 2**17 + 2**11 + 2**12 + 2**9 + 2**9 + 2**8)
      + (2**5 + 2**4 + 2**1 + 2**0));
  localparam logic [SW-1:0] ODD_CONSTANT = SW'(
      -(2**8 + 2**13 + 2**8 + 2**12 + 2**11 + 2**16 + 2**11 + 2**14 + 2**13 + 2**8 + 2**8)
      + (2**0 + 2**4 + 2**3 + 2**6 + 2**0 + 2**0));

  // sat16 of a 19-bit value
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] != {4{value[15]}}) begin
      return {value[18], {15{~value[18]}}};
    end
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  // Only a second pass is taken; strobes after any other pass start, or past
  // sample 511, are ignored.
  logic        start;
  logic        accepting;
  logic        take;
  logic [9:0]  taken;
  logic [15:0] freq_used;
  logic [LAUNCH:1] launch;
  logic        trigger;
  logic [9:0]  job;
  logic [17:1] step;

  assign start = pass_start & pass_second;
  assign take = smp_valid & accepting;
  assign trigger = launch[LAUNCH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      taken <= '0;
      launch <= '0;
      job <= '0;
      step <= '0;
    end else begin
      if (start) begin
        accepting <= 1'b1;
        taken <= '0;
      end else if (pass_start | (take & (taken == 10'd511))) begin
        accepting <= 1'b0;
      end
      if (take) begin
        taken <= taken + 10'd1;
      end
      // the job for v[0] enters the launch line PRIME cycles ahead of its start
      for (int d = 2; d <= LAUNCH; d++) begin
        launch[d] <= launch[d-1] | ((d == LAUNCH - PRIME + 1) & start);
      end
      launch[1] <= take;
      if (start) begin
        job <= '0;
      end else if (trigger) begin
        job <= job + 10'd1;
      end
      step <= {step[16:1], trigger};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      freq_used <= far_freq;
    end
  end

  // job attributes, handed on every 4 cycles
  typedef struct packed {
    logic       odd;
    logic       zero;
    logic       sample;
    logic [6:0] rel;
  } attr_t;

  attr_t      shape_attr;
  attr_t      rotate_attr;
  attr_t      carrier_attr;
  attr_t      tap_attr;
  logic [6:0] center_rel;

  always_ff @(posedge clk) begin
    if (trigger) begin
      shape_attr.odd <= job[0];
      shape_attr.zero <= job[9];
      shape_attr.sample <= job != '0;
      shape_attr.rel <= center_rel;
    end
    if (step[4]) begin
      rotate_attr <= shape_attr;
    end
    if (step[8]) begin
      carrier_attr <= rotate_attr;
    end
    if (step[12]) begin
      tap_attr <= carrier_attr;
    end
  end

  // --------------------------------------------------------------------------
  // Soft-bank reads and the symbol window
  // --------------------------------------------------------------------------

  // Symbols 0 to 4 are read after the pass start, then symbol k+5 on each
  // even sample 2k (5 cycles after its strobe). A symbol at or beyond
  // sym_count reads as zero with zero reliability, and so does the
  // reliability of symbol 0. The sequencer holds sym_count above every
  // symbol that a sample of the pass fetches, from the sample's issue on,
  // until the soft wait ends, and constant after that.
  logic [2:0] prime;
  logic [4:1] even_take;
  logic [8:0] fetch_index;
  logic [8:0] fetch_now;
  logic       prefetch;
  logic       fetch_go;
  logic       fetch_live;

  // the pass start itself asks for symbol 0
  assign prefetch = start | (prime != '0);
  assign fetch_go = prefetch | even_take[4];
  assign fetch_now = start ? '0 : fetch_index;
  assign fetch_live = fetch_now < sym_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime <= '0;
      even_take <= '0;
      fetch_index <= '0;
    end else begin
      even_take <= {even_take[3:1], take & ~taken[0]};
      if (start) begin
        prime <= 3'd4;
      end else if (prime != '0) begin
        prime <= prime - 3'd1;
      end
      if (fetch_go) begin
        fetch_index <= fetch_now + 9'd1;
      end
    end
  end

  // request, then two cycles to the data
  typedef struct packed {
    logic valid;
    logic window;
    logic live;
    logic first;
  } request_t;

  request_t request_sent;
  request_t request_wait;
  request_t request_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rd_en <= 1'b0;
      request_sent <= '0;
      request_wait <= '0;
      request_back <= '0;
    end else begin
      soft_rd_en <= fetch_go & fetch_live;
      request_sent.valid <= fetch_go;
      request_sent.window <= prefetch;
      request_sent.live <= fetch_live;
      request_sent.first <= fetch_now == '0;
      request_wait <= request_sent;
      request_back <= request_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      soft_rd_addr <= fetch_now[7:0];
    end
  end

  // Window: symbols k-4 .. k+4 for the jobs of samples 2k-1 and 2k, with the
  // reliability of k .. k+4. It moves on for each odd sample, with the symbol
  // staged by the sample before. Four more moves after the last job of a
  // pass (staged is zero by then) leave it empty for the next pass.
  logic [15:0] arrived;
  logic [6:0]  arrived_rel;
  logic [15:0] staged;
  logic [6:0]  staged_rel;
  logic [15:0] window [9];
  logic [6:0]  window_rel [4:8];
  logic        fill;
  logic        advance;
  logic        flush;

  assign arrived = request_back.live ? soft_rd_data[23:8] : '0;
  assign arrived_rel = (request_back.live & ~request_back.first) ? soft_rd_data[6:0] : '0;
  assign fill = request_back.valid & request_back.window;
  assign flush = (|step[4:2] & shape_attr.zero) | (step[5] & rotate_attr.zero);
  assign advance = (trigger & ~job[0] & (job != '0)) | flush;
  assign center_rel = window_rel[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        window[i] <= '0;
      end
      for (int i = 4; i < 9; i++) begin
        window_rel[i] <= '0;
      end
    end else if (fill | advance) begin
      for (int i = 0; i < 8; i++) begin
        window[i] <= window[i+1];
      end
      for (int i = 4; i < 8; i++) begin
        window_rel[i] <= window_rel[i+1];
      end
      window[8] <= fill ? arrived : staged;
      window_rel[8] <= fill ? arrived_rel : staged_rel;
    end
  end

  always_ff @(posedge clk) begin
    if (request_back.valid & ~request_back.window) begin
      staged <= arrived;
      staged_rel <= arrived_rel;
    end
  end

  // --------------------------------------------------------------------------
  // Pulse shaping: u[m] from the window, I in the job's first cycle, Q in
  // the second: pairs, then rows, then a carry-propagate add
  // --------------------------------------------------------------------------

  // Symmetric symbols are paired first (R1 .. R4, centre C). Then
  //   even m: 511 C - 31 R1 + 25 R2 - 18 R3 + 10 R4
  //   odd m:  297 R1 - 81 R2 + 31 R3 - 9 R4
  // as eleven shifted rows, some of them negated or chosen by parity.
  logic              shape_q;
  logic signed [7:0] lane [9];
  logic [8:0]        pair_next [1:4];
  logic [8:0]        centre_next;
  logic              shape_odd;
  logic [8:0]        pair [1:4];
  logic [8:0]        centre;
  logic [SW-1:0]     rows [12];
  logic [SW-1:0]     shape_a;
  logic [SW-1:0]     shape_b;

  assign shape_q = step[2];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      lane[i] = part(window[i], shape_q);
    end
    for (int j = 1; j <= 4; j++) begin
      pair_next[j] = 9'(shape_attr.odd ? lane[5-j] : lane[4-j]) + 9'(lane[4+j]);
    end
    centre_next = shape_attr.odd ? '0 : 9'(lane[4]);
  end

  always_ff @(posedge clk) begin
    for (int j = 1; j <= 4; j++) begin
      pair[j] <= pair_next[j];
    end
    centre <= centre_next;
    shape_odd <= shape_attr.odd;
  end

  always_comb begin
    logic [8:0] sign;
    sign = {9{shape_odd}};
    rows[0] = row(pair[1], 0);
    rows[1] = row(pair[1] ^ ~sign, 5);
    rows[2] = row(pair[2] ^ sign, 0);
    rows[3] = row(pair[2] ^ sign, 4);
    rows[4] = row(pair[4] ^ sign, 3);
    rows[5] = shape_odd ? row(pair[1], 8) : row(centre, 9);
    rows[6] = row(shape_odd ? pair[1] : pair[2], 3);
    rows[7] = shape_odd ? row(~pair[2], 6) : row(~pair[3], 4);
    rows[8] = shape_odd ? row(pair[3], 5) : row(pair[4], 1);
    rows[9] = shape_odd ? row(~pair[3], 0) : row(~pair[3], 1);
    rows[10] = row(~(shape_odd ? pair[4] : centre), 0);
    rows[11] = shape_odd ? ODD_CONSTANT : EVEN_CONSTANT;
  end

  // twelve rows to two
  always_comb begin
    logic [2*SW-1:0] a;
    logic [2*SW-1:0] b;
    logic [2*SW-1:0] c;
    logic [2*SW-1:0] d;
    logic [2*SW-1:0] e;
    logic [2*SW-1:0] f;
    logic [2*SW-1:0] g;
    logic [2*SW-1:0] h;
    logic [2*SW-1:0] k;
    logic [2*SW-1:0] l;
    a = compress_s(rows[0], rows[1], rows[2]);
    b = compress_s(rows[3], rows[4], rows[5]);
    c = compress_s(rows[6], rows[7], rows[8]);
    d = compress_s(rows[9], rows[10], rows[11]);
    e = compress_s(a[SW-1:0], a[2*SW-1:SW], b[SW-1:0]);
    f = compress_s(b[2*SW-1:SW], c[SW-1:0], c[2*SW-1:SW]);
    g = compress_s(d[SW-1:0], d[2*SW-1:SW], e[SW-1:0]);
    h = compress_s(e[2*SW-1:SW], f[SW-1:0], f[2*SW-1:SW]);
    k = compress_s(g[SW-1:0], g[2*SW-1:SW], h[SW-1:0]);
    l = compress_s(k[SW-1:0], k[2*SW-1:SW], h[2*SW-1:SW]);
    shape_a = l[SW-1:0];
    shape_b = l[2*SW-1:SW];
  end

  logic [SW-1:0] shape_sum_a;
  logic [SW-1:0] shape_sum_b;
  logic [SW-1:0] shape_sum;
  logic [UW-1:0] u_i;
  logic [UW-1:0] u_q;

  always_ff @(posedge clk) begin
    shape_sum_a <= shape_a;
    shape_sum_b <= shape_b;
  end

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < SW; i++) begin
      shape_sum[i] = shape_sum_a[i] ^ shape_sum_b[i] ^ carry;
      carry = (shape_sum_a[i] ^ shape_sum_b[i]) ? carry : shape_sum_a[i];
    end
  end

  always_ff @(posedge clk) begin
    if (step[3]) begin
      u_i <= shape_sum[SW-1:U_SHIFT];
    end
    if (step[4]) begin
      u_q <= shape_sum[SW-1:U_SHIFT];
    end
  end

  // --------------------------------------------------------------------------
  // Far-carrier rotation: v[m] = rot(u[m], theta(m))
  // --------------------------------------------------------------------------

  // theta(m) feeds the table up to the job's first cycle and steps by the
  // frequency over its first two cycles.
  logic [23:0]        theta;
  logic               theta_carry;
  logic signed [15:0] cos_out;
  logic signed [15:0] sin_out;

  always_ff @(posedge clk) begin
    if (start) begin
      theta <= far_phase;
    end else begin
      if (step[1]) begin
        {theta_carry, theta[11:0]} <= 13'(theta[11:0]) + 13'(freq_used[11:0]);
      end
      if (step[2]) begin
        theta[23:12] <= theta[23:12] + {{8{freq_used[15]}}, freq_used[15:12]} + 12'(theta_carry);
      end
    end
  end

  pcc_sincos u_sincos (
    .clk     (clk),
    .phase   (theta[23:8]),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  // Products in job cycles 4 to 7: c uI, s uQ, c uQ, s uI. The cosine and
  // sine swap every cycle in one register.
  logic [31:0]   rotation;
  logic [RW-1:0] rot_product;

  always_ff @(posedge clk) begin
    rotation <= step[3] ? {cos_out, sin_out} : {rotation[15:0], rotation[31:16]};
  end

  pcc_booth_mult #(
    .AW (16),
    .BW (UW)
  ) u_rot_mult (
    .clk (clk),
    .a   (rotation[31:16]),
    .b   ((step[5] | step[6]) ? u_q : u_i),
    .p   (rot_product)
  );

  // vI = (c uI - s uQ) >>> 15 and vQ = (c uQ + s uI) >>> 15, each a two-stage
  // add of a product to the one before it. Only the carry of the low half
  // is kept.
  logic [RW-1:0]    rot_held;
  logic [RW-1:0]    rot_addend;
  logic             rot_minus;
  logic             rot_carry;
  logic [RW-1:15]   rot_high_a;
  logic [RW-1:15]   rot_high_b;
  logic [VW-1:0]    rot_sum;
  logic [VW-1:0]    v_i;

  assign rot_minus = step[7];
  assign rot_addend = rot_product ^ {RW{rot_minus}};

  always_ff @(posedge clk) begin
    logic carry;
    rot_held <= rot_product;
    carry = rot_minus;
    for (int i = 0; i < 15; i++) begin
      carry = (rot_held[i] ^ rot_addend[i]) ? carry : rot_held[i];
    end
    rot_carry <= carry;
    rot_high_a <= rot_held[RW-1:15];
    rot_high_b <= rot_addend[RW-1:15];
  end

  always_comb begin
    logic carry;
    carry = rot_carry;
    for (int i = 15; i < RW; i++) begin
      rot_sum[i-15] = rot_high_a[i] ^ rot_high_b[i] ^ carry;
      carry = (rot_high_a[i] ^ rot_high_b[i]) ? carry : rot_high_a[i];
    end
  end

  always_ff @(posedge clk) begin
    if (step[8]) begin
      v_i <= rot_sum;
    end
  end

  // v[m], v[m-1], v[m-2]; v[512] is zero, and so is the newest entry
  // between passes (v[-1] for the next one)
  logic [2*VW-1:0] recent [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        recent[j] <= '0;
      end
    end else if (step[10]) begin
      recent[0] <= carrier_attr.zero ? '0 : {v_i, rot_sum};
      recent[1] <= recent[0];
      recent[2] <= recent[1];
    end
  end

  // --------------------------------------------------------------------------
  // Far taps: f[n] = sat16((g0 v[n+1] + g1 v[n] + g2 v[n-1]) >>> 14)
  // --------------------------------------------------------------------------

  // Same scheme as the echo FIR: the taps swap halves every cycle, the
  // carrier is read as vI, vQ, vQ, vI in job cycles 11 to 14, and the four
  // cycles pair up into I and Q.
  logic        flip;
  logic [31:0] tap [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip <= 1'b0;
      for (int j = 0; j < 3; j++) begin
        tap[j] <= '0;
      end
    end else begin
      flip <= ~start & ~flip;
      for (int j = 0; j < 3; j++) begin
        tap[j] <= start ? far_taps[32*j +: 32] : {tap[j][15:0], tap[j][31:16]};
      end
    end
  end

  logic                  far_use_q;
  logic [2:1]            far_active;
  logic [2:1]            far_first;
  logic [2:1]            far_negate;
  logic [2:1]            far_is_i;
  logic [VW+15:0]        far_product [3];

  assign far_use_q = step[12] | step[13];

  for (genvar j = 0; j < 3; j++) begin : far
    pcc_booth_mult #(
      .AW (VW),
      .BW (16)
    ) u_mult (
      .clk (clk),
      .a   (far_use_q ? recent[j][VW-1:0] : recent[j][2*VW-1:VW]),
      .b   (tap[j][31:16]),
      .p   (far_product[j])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_active <= '0;
    end else begin
      far_active <= {far_active[1], |step[14:11]};
    end
  end

  always_ff @(posedge clk) begin
    far_first <= {far_first[1], step[11] | step[13]};
    far_negate <= {far_negate[1], flip & far_use_q};
    far_is_i <= {far_is_i[1], ~(flip ^ far_use_q)};
  end

  logic [2*FW-1:0] far_cycle;
  logic [FW-1:0]   far_cycle_a;
  logic [FW-1:0]   far_cycle_b;
  logic [FW-1:0]   far_held_a;
  logic [FW-1:0]   far_held_b;
  logic [2*FW-1:0] far_pair;
  logic [2*FW-1:0] far_pair_first;

  assign far_cycle = compress_f(FW'(signed'(far_product[0])), FW'(signed'(far_product[1])),
                                FW'(signed'(far_product[2])), 1'b0);
  assign far_cycle_a = far_cycle[FW-1:0] ^ {FW{far_negate[2]}};
  assign far_cycle_b = far_cycle[2*FW-1:FW] ^ {FW{far_negate[2]}};

  always_ff @(posedge clk) begin
    far_held_a <= far_cycle_a;
    far_held_b <= far_cycle_b;
  end

  // one of the pair is negated exactly when it is I: two carry-ins
  assign far_pair_first = compress_f(far_held_a, far_held_b, far_cycle_a, far_is_i[2]);
  assign far_pair = compress_f(far_pair_first[FW-1:0], far_pair_first[2*FW-1:FW], far_cycle_b,
                               far_is_i[2]);

  // carry-propagate add in two stages
  logic [16:14]    far_low;
  logic            far_low_carry;
  logic [FW-1:17]  far_high_a;
  logic [FW-1:17]  far_high_b;
  logic            far_high_go;
  logic            far_high_is_i;
  logic [15:0]     far_result;
  logic [15:0]     f_i;
  logic [15:0]     f_q;

  always_ff @(posedge clk) begin
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 17; i++) begin
      if (i >= 14) begin
        far_low[i] <= far_pair[i] ^ far_pair[FW+i] ^ carry;
      end
      carry = (far_pair[i] ^ far_pair[FW+i]) ? carry : far_pair[i];
    end
    far_low_carry <= carry;
    far_high_a <= far_pair[FW-1:17];
    far_high_b <= far_pair[2*FW-1:FW+17];
    far_high_is_i <= far_is_i[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_high_go <= 1'b0;
    end else begin
      far_high_go <= far_active[2] & ~far_first[2];
    end
  end

  always_comb begin
    logic           carry;
    logic [FW-1:17] high;
    carry = far_low_carry;
    for (int i = 17; i < FW; i++) begin
      high[i] = far_high_a[i] ^ far_high_b[i] ^ carry;
      carry = (far_high_a[i] ^ far_high_b[i]) ? carry : far_high_a[i];
    end
    far_result = saturate({high, far_low});
  end

  always_ff @(posedge clk) begin
    if (far_high_go & far_high_is_i) begin
      f_i <= far_result;
    end
    if (far_high_go & ~far_high_is_i) begin
      f_q <= far_result;
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic f_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_pending <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      f_pending <= step[16] & tap_attr.sample;
      f_valid <= f_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (step[16]) begin
      f_rel <= tap_attr.rel;
    end
    if (step[14]) begin
      for (int j = 0; j < 3; j++) begin
        v_data[32*(2-j) +: 32] <= {16'(signed'(recent[j][2*VW-1:VW])), 16'(signed'(recent[j][VW-1:0]))};
      end
    end
  end

  assign f_data = {f_i, f_q};
  assign busy = accepting | (|launch) | (|step) | (prime != '0) | (|even_take) | request_sent.valid
              | request_wait.valid | request_back.valid | f_pending | f_valid;

endmodule
