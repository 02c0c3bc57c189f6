// ----------------------------------------------------------------------------
// pcc_tap_update.sv : echo and far tap refinement over second passes
// ----------------------------------------------------------------------------

module pcc_tap_update
  import pcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pass_start,
  input  logic                        pass_second,
  input  logic                        freeze,
  input  logic [4:0]                  cfg_mu_echo,
  input  logic [4:0]                  cfg_mu_far,
  input  logic [4:0]                  cfg_far_fshift,
  input  logic                        hist_load,
  input  logic [24*(ECHO_TAPS-1)-1:0] hist_data,
  input  logic                        smp_valid,
  input  logic [23:0]                 smp_ref,
  input  logic                        f_valid,
  input  logic [95:0]                 v_data,
  input  logic                        tu_valid,
  input  logic                        tu_second,
  input  logic [31:0]                 tu_z,
  input  logic [31:0]                 tu_r,
  input  logic [15:0]                 tu_phase,
  output logic [32*ECHO_TAPS-1:0]     h_refined,
  output logic [95:0]                 far_taps,
  output logic [15:0]                 far_freq,
  output logic [23:0]                 far_phase,
  output logic                        busy
);

  localparam int T = ECHO_TAPS;
  localparam int G = 3;

  // A sample is processed from its tu (cycle 0 below) in a fixed pipeline:
  // rotation 3-6, derotation and far correlation 11-14, echo correlation
  // 18-21. The tus of a symbol come 4 cycles apart and symbols at least 8
  // cycles apart, so consecutive samples are at least 4 cycles apart.
  localparam int FAR_STEP  = 11;
  localparam int ECHO_STEP = 18;

  // the sums are complete (carries counted) 10 cycles after the last echo
  // sample starts
  localparam int DONE_STEP = ECHO_STEP + 10;

  // Alignment storage. The tu of sample 2k+1 comes TU_DELAY after its far
  // carrier, which comes FAR_LATENCY after the strobe (LAG, 44 cycles now),
  // and the tu of sample 2k 4 cycles earlier. A reference leaves its buffer
  // ECHO_STEP-1 cycles after its tu, so it waits at most LAG + ECHO_STEP - 1
  // cycles, in which at most (LAG + ECHO_STEP - 2) / 4 later strobes come
  // (16 entries now). A carrier v[n+1] waits from its arrival to FAR_STEP-1
  // cycles after the tu, at most TU_DELAY + FAR_STEP - 1 cycles (7 entries
  // now). Both bounds are asserted below.
  localparam int LAG     = FAR_LATENCY + TU_DELAY;
  localparam int X_DEPTH = 1 + (LAG + ECHO_STEP - 2) / 4;
  localparam int V_DEPTH = 1 + (TU_DELAY + FAR_STEP - 2) / 4;
  localparam int X_BITS  = $clog2(X_DEPTH);
  localparam int V_BITS  = $clog2(V_DEPTH);

  // Accumulators for 512 samples: an echo product pair stays within 2^27
  // and a far pair within 2^30 (|v| < 2^14), hence 38 and 40 bits.
  localparam int EW = 38;
  localparam int GW = 40;
  localparam int VW = 15;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate17(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{~value[16]}}};
    end
    return value[15:0];
  endfunction

  // sat16 of an 18-bit value
  function automatic logic [15:0] saturate18(input logic [17:0] value);
    if (value[17:15] != {3{value[15]}}) begin
      return {value[17], {15{~value[17]}}};
    end
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  // Only a second pass is taken, with its configuration held to the end of
  // its refinement. Its strobes end at the next pass start; its carriers and
  // tus may come after that.
  logic       start;
  logic       collecting;
  logic       frozen;
  logic [4:0] mu_echo;
  logic [4:0] mu_far;
  logic [4:0] far_fshift;
  logic       x_take;
  logic       v_take;
  logic       tu_take;
  logic [9:0] v_count;

  assign start = pass_start & pass_second;
  assign x_take = smp_valid & collecting;
  assign v_take = f_valid;
  assign tu_take = tu_valid & tu_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      v_count <= '0;
    end else begin
      if (start) begin
        collecting <= 1'b1;
      end else if (pass_start) begin
        collecting <= 1'b0;
      end
      if (start) begin
        v_count <= '0;
      end else begin
        v_count <= v_count + 10'(v_take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frozen <= freeze;
      mu_echo <= cfg_mu_echo;
      mu_far <= cfg_mu_far;
      far_fshift <= cfg_far_fshift;
    end
  end

  // step[d]: a tu was taken d cycles ago; the sample's flags follow it
  logic [DONE_STEP:1] step;
  logic               first_far;
  logic               first_echo;
  logic               last_echo;
  logic [9:0]         far_count;
  logic [9:0]         echo_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      far_count <= '0;
      echo_count <= '0;
    end else begin
      step <= {step[DONE_STEP-1:1], tu_take};
      if (start) begin
        far_count <= '0;
        echo_count <= '0;
      end else begin
        far_count <= far_count + 10'(step[FAR_STEP+1]);
        echo_count <= echo_count + 10'(step[ECHO_STEP+1]);
      end
    end
  end

  assign first_far = far_count == '0;
  assign first_echo = echo_count == '0;
  assign last_echo = echo_count == 10'd511;

  // --------------------------------------------------------------------------
  // Alignment buffers and delay lines
  // --------------------------------------------------------------------------

  // x[n] waits from its strobe to step ECHO_STEP-1, v[n+1] from its carrier
  // to step FAR_STEP-1. The first carrier of a pass also brings v[0].
  logic [23:0]       x_mem [X_DEPTH];
  logic [X_BITS-1:0] x_write;
  logic [X_BITS-1:0] x_read;
  logic [X_BITS:0]   x_fill;
  logic [2*VW-1:0]   v_mem [V_DEPTH];
  logic [V_BITS-1:0] v_write;
  logic [V_BITS-1:0] v_read;
  logic [V_BITS:0]   v_fill;
  logic              x_pop;
  logic              v_pop;
  logic              v_first;
  logic [2*VW-1:0]   v_new;

  assign x_pop = step[ECHO_STEP-1];
  assign v_pop = step[FAR_STEP-1];
  assign v_first = v_take & (v_count == '0);
  assign v_new = {v_data[80 +: VW], v_data[64 +: VW]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_write <= '0;
      x_read <= '0;
      x_fill <= '0;
      v_write <= '0;
      v_read <= '0;
      v_fill <= '0;
    end else if (start) begin
      x_write <= '0;
      x_read <= '0;
      x_fill <= '0;
      v_write <= '0;
      v_read <= '0;
      v_fill <= '0;
    end else begin
      if (x_take) begin
        x_write <= (x_write == X_BITS'(X_DEPTH - 1)) ? '0 : x_write + X_BITS'(1);
      end
      if (x_pop) begin
        x_read <= (x_read == X_BITS'(X_DEPTH - 1)) ? '0 : x_read + X_BITS'(1);
      end
      if (v_take) begin
        v_write <= (v_write == V_BITS'(V_DEPTH - 1)) ? '0 : v_write + V_BITS'(1);
      end
      if (v_pop) begin
        v_read <= (v_read == V_BITS'(V_DEPTH - 1)) ? '0 : v_read + V_BITS'(1);
      end
      x_fill <= x_fill + (X_BITS+1)'(x_take) - (X_BITS+1)'(x_pop);
      v_fill <= v_fill + (V_BITS+1)'(v_take) - (V_BITS+1)'(v_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (x_take) begin
      x_mem[x_write] <= smp_ref;
    end
    if (v_take) begin
      v_mem[v_write] <= v_new;
    end
  end

  // a write never meets an entry still waiting, and a pop never an empty one
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(x_take && !x_pop && x_fill == (X_BITS+1)'(X_DEPTH)));
      assert (!(v_take && !v_pop && v_fill == (V_BITS+1)'(V_DEPTH)));
      assert (!(x_pop && x_fill == '0));
      assert (!(v_pop && v_fill == '0));
      assert (!(tu_take && |step[3:1]));
    end
  end

  // x[n-i] for the echo taps, v[n+1-j] for the far taps; a second pass
  // start restores the reference history, the first carrier v[0] and v[-1]
  logic [23:0]     x_line [T];
  logic [2*VW-1:0] v_line [G];

  always_ff @(posedge clk) begin
    if (start & hist_load) begin
      for (int i = 0; i < T - 1; i++) begin
        x_line[i] <= hist_data[24*i +: 24];
      end
    end else if (x_pop) begin
      x_line[0] <= x_mem[x_read];
      for (int i = 1; i < T; i++) begin
        x_line[i] <= x_line[i-1];
      end
    end
    if (v_first) begin
      v_line[0] <= {v_data[48 +: VW], v_data[32 +: VW]};
      v_line[1] <= {v_data[16 +: VW], v_data[0 +: VW]};
    end else if (v_pop) begin
      v_line[0] <= v_mem[v_read];
      for (int j = 1; j < G; j++) begin
        v_line[j] <= v_line[j-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error: et = sat16(z - rot(r, phf)), e = derot(et, phf)
  // --------------------------------------------------------------------------

  // The tu values last until the next tu, 4 cycles at least, and are handed
  // on before that: r to step 6, zI to step 8, zQ to step 10.
  logic [63:0]        tu_held;
  logic [31:0]        r;
  logic [31:0]        z;
  logic [15:0]        z_q;
  logic signed [15:0] cos_out;
  logic signed [15:0] sin_out;

  always_ff @(posedge clk) begin
    if (tu_take) begin
      tu_held <= {tu_z, tu_r};
    end
    if (step[2]) begin
      r <= tu_held[31:0];
    end
    if (step[4]) begin
      z <= tu_held[63:32];
    end
    if (step[8]) begin
      z_q <= z[15:0];
    end
  end

  pcc_sincos u_sincos (
    .clk     (clk),
    .phase   (tu_phase),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  // The cosine and sine swap every cycle in their register. The rotation
  // takes them at step 2, a copy holds them from step 6, and the
  // derotation takes the copy at step 10.
  logic [31:0] rotation;
  logic [31:0] rotation_copy;
  logic [31:0] derotation;

  always_ff @(posedge clk) begin
    rotation <= step[2] ? {cos_out, sin_out} : {rotation[15:0], rotation[31:16]};
    derotation <= step[10] ? rotation_copy : {derotation[15:0], derotation[31:16]};
    if (step[6]) begin
      rotation_copy <= {rotation[15:0], rotation[31:16]};
    end
  end

  // Refinement borrows the rotation multiplier for the frequency turn
  logic        turn_first;
  logic        turn_second;
  logic [15:0] turn_a;
  logic [15:0] turn_b;
  logic [31:0] rot_product;

  pcc_booth_mult #(
    .AW (16),
    .BW (16)
  ) u_rot_mult (
    .clk (clk),
    .a   ((turn_first | turn_second) ? turn_a : rotation[31:16]),
    .b   ((turn_first | turn_second) ? turn_b : ((step[4] | step[5]) ? r[15:0] : r[31:16])),
    .p   (rot_product)
  );

  // Products at steps 5 to 8: c rI, s rQ, c rQ, s rI. Sums of two products
  // in two stages: steps 6/7 give rI', 8/9 give rQ'. The same adder gives the
  // whole difference of the two turn products.
  logic [31:0]  rot_held;
  logic [32:0]  rot_addend;
  logic         rot_minus;
  logic [17:0]  rot_low;
  logic         rot_carry;
  logic [32:18] rot_high_a;
  logic [32:18] rot_high_b;
  logic [32:18] rot_high;
  logic [15:0]  rotated;
  logic [15:0]  et_i;
  logic [31:0]  et;

  logic turn_ready;

  assign rot_minus = step[6] | turn_ready;
  assign rot_addend = 33'(signed'(rot_product)) ^ {33{rot_minus}};

  always_ff @(posedge clk) begin
    logic        carry;
    logic [32:0] base;
    base = 33'(signed'(rot_held));
    rot_held <= rot_product;
    carry = rot_minus;
    for (int i = 0; i < 18; i++) begin
      rot_low[i] <= base[i] ^ rot_addend[i] ^ carry;
      carry = (base[i] ^ rot_addend[i]) ? carry : base[i];
    end
    rot_carry <= carry;
    rot_high_a <= base[32:18];
    rot_high_b <= rot_addend[32:18];
  end

  // high bits through a prefix adder, the carry in below the LSB
  logic [15:0] rot_high_sum;

  assign rot_high_sum = {rot_high_a, 1'b1} + {rot_high_b, rot_carry};
  assign rot_high = rot_high_sum[15:1];

  always_ff @(posedge clk) begin
    if (step[7] | step[9]) begin
      rotated <= saturate18({rot_high, rot_low[17:15]});
    end
    if (step[8]) begin
      et_i <= saturate17(17'(signed'(z[31:16])) - 17'(signed'(rotated)));
    end
    if (step[10]) begin
      et <= {et_i, saturate17(17'(signed'(z_q)) - 17'(signed'(rotated)))};
    end
  end

  // Derotation products at steps 13 to 16: c etI, s etQ, c etQ, s etI
  logic [31:0]  derot_product;

  pcc_booth_mult #(
    .AW (16),
    .BW (16)
  ) u_derot_mult (
    .clk (clk),
    .a   (derotation[31:16]),
    .b   ((step[12] | step[13]) ? et[15:0] : et[31:16]),
    .p   (derot_product)
  );

  logic [31:0]  derot_held;
  logic [32:0]  derot_addend;
  logic         derot_minus;
  logic [17:15] derot_low;
  logic         derot_carry;
  logic [32:18] derot_high_a;
  logic [32:18] derot_high_b;
  logic [32:18] derot_high;
  logic [15:0]  e_i;
  logic [31:0]  e;

  assign derot_minus = step[16];
  assign derot_addend = 33'(signed'(derot_product)) ^ {33{derot_minus}};

  always_ff @(posedge clk) begin
    logic        carry;
    logic [32:0] base;
    base = 33'(signed'(derot_held));
    derot_held <= derot_product;
    carry = derot_minus;
    for (int i = 0; i < 18; i++) begin
      if (i >= 15) begin
        derot_low[i] <= base[i] ^ derot_addend[i] ^ carry;
      end
      carry = (base[i] ^ derot_addend[i]) ? carry : base[i];
    end
    derot_carry <= carry;
    derot_high_a <= base[32:18];
    derot_high_b <= derot_addend[32:18];
  end

  logic [15:0] derot_high_sum;

  assign derot_high_sum = {derot_high_a, 1'b1} + {derot_high_b, derot_carry};
  assign derot_high = derot_high_sum[15:1];

  always_ff @(posedge clk) begin
    if (step[15]) begin
      e_i <= saturate18({derot_high, derot_low});
    end
    if (step[17]) begin
      e <= {e_i, saturate18({derot_high, derot_low})};
    end
  end

  // --------------------------------------------------------------------------
  // Correlations
  // --------------------------------------------------------------------------

  // Each tap keeps its I and Q sums in a two-register ring that turns every
  // cycle through a two-stage adder (low bits, then high bits with the
  // carry). The bits above the product width only count the carries and
  // signs, a cycle late. The I sum is at the adder input when ring_phase is
  // 0. A sample
  // feeds four products in the order of the ring: with the I sum first
  //   I: aI bI, Q: -aI bQ, I: aQ bQ, Q: aQ bI
  // and with the Q sum first the b parts swap. The first sample of a pass
  // adds to zero instead of the ring.
  logic ring_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_phase <= 1'b0;
    end else begin
      ring_phase <= ~ring_phase;
    end
  end

  // Control one cycle behind the multiplier inputs, then a copy per ring at
  // the products, which keeps the fanout off the adder paths.
  logic far_swap;
  logic echo_swap;
  logic far_minus;
  logic far_clear;
  logic echo_minus;
  logic echo_clear;

  always_ff @(posedge clk) begin
    if (step[FAR_STEP-1]) begin
      far_swap <= ~ring_phase;
    end
    if (step[ECHO_STEP-1]) begin
      echo_swap <= ~ring_phase;
    end
    far_minus <= (step[FAR_STEP+1] & ~far_swap) | (step[FAR_STEP] & far_swap);
    far_clear <= first_far & |step[FAR_STEP+1:FAR_STEP];
    echo_minus <= (step[ECHO_STEP+1] & ~echo_swap) | (step[ECHO_STEP] & echo_swap);
    echo_clear <= first_echo & |step[ECHO_STEP+1:ECHO_STEP];
  end

  // far: a = v part, b = et part
  logic              far_active;
  logic              far_b_q;
  logic              far_a_q;
  logic [15:0]       far_b;
  logic [GW-1:0]     far_y [G];

  assign far_active = |step[FAR_STEP+3:FAR_STEP];
  assign far_b_q = step[FAR_STEP+2] | step[FAR_STEP+3];
  assign far_a_q = (step[FAR_STEP+1] | step[FAR_STEP+2]) ^ far_swap;
  assign far_b = far_b_q ? et[15:0] : et[31:16];

  for (genvar j = 0; j < G; j++) begin : far
    logic [VW-1:0]   a;
    logic [VW+15:0]  product;

    assign a = far_active ? (far_a_q ? v_line[j][VW-1:0] : v_line[j][2*VW-1:VW]) : '0;

    pcc_booth_mult #(
      .AW (VW),
      .BW (16)
    ) u_mult (
      .clk (clk),
      .a   (a),
      .b   (far_b),
      .p   (product)
    );

    // ring: low bits added in two stages, top bits counted up or down
    localparam int W  = GW;
    localparam int PW = VW + 16;
    localparam int AW = PW + 1;
    localparam int L  = AW / 2;

    logic [AW-1:0]   addend;
    logic [AW-1:0]   base_low;
    logic [W-AW-1:0] base_top;
    logic            base_up;
    logic            base_down;
    logic [AW-1:0]   x_low;
    logic [W-AW-1:0] x_top;
    logic [AW-1:L]   pending;
    logic            carry;
    logic [AW-1:0]   y_low;
    logic [W-AW-1:0] y_top;
    logic            y_up;
    logic            y_down;
    logic            minus;
    logic            clear;

    assign addend = AW'(signed'(product)) ^ {AW{minus}};
    assign base_low = clear ? '0 : y_low;
    assign base_top = clear ? '0 : y_top;
    assign base_up = ~clear & y_up;
    assign base_down = ~clear & y_down;
    assign far_y[j] = {y_top, y_low};

    always_ff @(posedge clk) begin
      minus <= far_minus;
      clear <= far_clear;
    end

    always_ff @(posedge clk) begin
      logic c;
      c = minus;
      for (int k = 0; k < L; k++) begin
        x_low[k] <= base_low[k] ^ addend[k] ^ c;
        c = (base_low[k] ^ addend[k]) ? c : base_low[k];
      end
      x_low[AW-1:L] <= base_low[AW-1:L];
      x_top <= base_top + {{(W-AW-1){base_down}}, base_down | base_up};
      carry <= c;
      pending <= addend[AW-1:L];
    end

    always_ff @(posedge clk) begin
      logic c;
      c = carry;
      for (int k = L; k < AW; k++) begin
        y_low[k] <= x_low[k] ^ pending[k] ^ c;
        c = (x_low[k] ^ pending[k]) ? c : x_low[k];
      end
      y_low[L-1:0] <= x_low[L-1:0];
      y_top <= x_top;
      y_up <= c & ~pending[AW-1];
      y_down <= ~c & pending[AW-1];
    end
  end

  // echo: a = e part, b = x part
  logic              echo_active;
  logic              echo_a_q;
  logic              echo_b_q;
  logic [15:0]       echo_a;
  logic [EW-1:0]     echo_y [T];

  assign echo_active = |step[ECHO_STEP+3:ECHO_STEP];
  assign echo_a_q = step[ECHO_STEP+2] | step[ECHO_STEP+3];
  assign echo_b_q = (step[ECHO_STEP+1] | step[ECHO_STEP+2]) ^ echo_swap;
  assign echo_a = echo_a_q ? e[15:0] : e[31:16];

  for (genvar i = 0; i < T; i++) begin : echo
    logic [11:0]     b;
    logic [27:0]     product;

    assign b = echo_active ? (echo_b_q ? x_line[i][11:0] : x_line[i][23:12]) : '0;

    pcc_booth_mult #(
      .AW (16),
      .BW (12)
    ) u_mult (
      .clk (clk),
      .a   (echo_a),
      .b   (b),
      .p   (product)
    );

    // ring: low bits added in two stages, top bits counted up or down
    localparam int W  = EW;
    localparam int PW = 28;
    localparam int AW = PW + 1;
    localparam int L  = AW / 2;

    logic [AW-1:0]   addend;
    logic [AW-1:0]   base_low;
    logic [W-AW-1:0] base_top;
    logic            base_up;
    logic            base_down;
    logic [AW-1:0]   x_low;
    logic [W-AW-1:0] x_top;
    logic [AW-1:L]   pending;
    logic            carry;
    logic [AW-1:0]   y_low;
    logic [W-AW-1:0] y_top;
    logic            y_up;
    logic            y_down;
    logic            minus;
    logic            clear;

    assign addend = AW'(signed'(product)) ^ {AW{minus}};
    assign base_low = clear ? '0 : y_low;
    assign base_top = clear ? '0 : y_top;
    assign base_up = ~clear & y_up;
    assign base_down = ~clear & y_down;
    assign echo_y[i] = {y_top, y_low};

    always_ff @(posedge clk) begin
      minus <= echo_minus;
      clear <= echo_clear;
    end

    always_ff @(posedge clk) begin
      logic c;
      c = minus;
      for (int k = 0; k < L; k++) begin
        x_low[k] <= base_low[k] ^ addend[k] ^ c;
        c = (base_low[k] ^ addend[k]) ? c : base_low[k];
      end
      x_low[AW-1:L] <= base_low[AW-1:L];
      x_top <= base_top + {{(W-AW-1){base_down}}, base_down | base_up};
      carry <= c;
      pending <= addend[AW-1:L];
    end

    always_ff @(posedge clk) begin
      logic c;
      c = carry;
      for (int k = L; k < AW; k++) begin
        y_low[k] <= x_low[k] ^ pending[k] ^ c;
        c = (x_low[k] ^ pending[k]) ? c : x_low[k];
      end
      y_low[L-1:0] <= x_low[L-1:0];
      y_top <= x_top;
      y_up <= c & ~pending[AW-1];
      y_down <= ~c & pending[AW-1];
    end
  end

  // --------------------------------------------------------------------------
  // Refinement
  // --------------------------------------------------------------------------

  // The taps form a ring of 16-bit words that turns once per item, the word
  // in front being the one refined:
  //   g1I g1Q freq g0I g0Q g2I g2Q h0I h0Q h1I h1Q ...
  // Item 0 keeps the old g1I and its step; item 1 feeds the turn products
  // (stepQ g1I and stepI g1Q, old values) to the rotation multiplier; item 2
  // shifts their difference by far_fshift. Every other item reads its sum
  // when the ring holds it at the adder output, shifts it right by mu one bit
  // per cycle, saturates it and adds it with saturation.
  localparam int WORDS = 2 * G + 2 * T + 1;
  localparam int IW    = $clog2(WORDS);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SHIFT,
    UPDATE,
    TURN
  } refine_t;

  refine_t            refine;
  logic [IW-1:0]      item;
  logic [4:0]         shift_left;
  logic [GW-1:0]      shifter;
  logic [15:0]        word [WORDS];
  logic [15:0]        refined_step;
  logic [15:0]        held_word;
  logic [15:0]        held_step;
  logic               refine_go;
  logic               refine_done;
  logic               item_q;
  logic [2:0]         turn_wait;
  logic [GW-1:0]      sum_selected;

  // items 3..6 are g0, g2; 7.. the echo taps; 0, 1 g1
  logic [IW-1:0] echo_item;

  assign echo_item = item - IW'(7);

  always_comb begin
    sum_selected = far_y[1];
    item_q = item[0];
    if (item >= IW'(7)) begin
      item_q = echo_item[0];
      sum_selected = GW'(signed'(echo_y[echo_item[$clog2(T):1]]));
    end else if (item >= IW'(3)) begin
      item_q = ~item[0];
      sum_selected = (item >= IW'(5)) ? far_y[2] : far_y[0];
    end
  end

  logic last_echo_done;

  assign refine_go = step[DONE_STEP] & last_echo_done;
  assign refine_done = (refine == UPDATE) & (item == IW'(WORDS - 1));
  assign turn_first = refine == TURN;
  assign turn_second = (refine == UPDATE) & (item == IW'(1));
  assign turn_a = turn_first ? refined_step : held_step;
  assign turn_b = turn_first ? held_word : word[0];
  assign turn_ready = turn_wait[1];

  // the last sample of the pass leaves the echo rings at step DONE_STEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_echo_done <= 1'b0;
    end else if (start) begin
      last_echo_done <= 1'b0;
    end else if (step[ECHO_STEP] & last_echo) begin
      last_echo_done <= 1'b1;
    end else if (refine_go) begin
      last_echo_done <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine <= IDLE;
      item <= '0;
      shift_left <= '0;
      turn_wait <= '0;
      busy <= 1'b0;
      far_phase <= '0;
    end else begin
      turn_wait <= {turn_wait[1:0], turn_second};
      if (start) begin
        busy <= 1'b1;
      end
      case (refine)
        IDLE: begin
          if (refine_go) begin
            far_phase <= far_phase + {word[2][14:0], 9'd0};
            item <= '0;
            if (frozen) begin
              busy <= 1'b0;
            end else begin
              refine <= LOAD;
            end
          end
        end
        LOAD: begin
          // a sum is read when the ring holds it at the adder output
          if (item == IW'(2)) begin
            if (turn_wait[2]) begin
              refine <= SHIFT;
              shift_left <= far_fshift;
            end
          end else if (ring_phase == item_q) begin
            refine <= SHIFT;
            shift_left <= (item >= IW'(7)) ? mu_echo : mu_far;
          end
        end
        SHIFT: begin
          if (shift_left != '0) begin
            shift_left <= shift_left - 5'd1;
          end else if (item == IW'(1)) begin
            refine <= TURN;
          end else begin
            refine <= UPDATE;
          end
        end
        TURN: begin
          refine <= UPDATE;
        end
        UPDATE: begin
          item <= item + IW'(1);
          refine <= LOAD;
          if (refine_done) begin
            refine <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          refine <= IDLE;
        end
      endcase
    end
  end

  // the ring adder output at LOAD is the sum whose part matches ring_phase
  always_ff @(posedge clk) begin
    if ((refine == LOAD) & (item == IW'(2))) begin
      shifter <= GW'(signed'({rot_high, rot_low}));
    end else if (refine == LOAD) begin
      shifter <= sum_selected;
    end else if ((refine == SHIFT) & (shift_left != '0)) begin
      shifter <= {shifter[GW-1], shifter[GW-1:1]};
    end
  end

  // The step is registered, since the shifter holds still for the cycle
  // before TURN and UPDATE and its sign bit fans out to the whole detect.
  always_ff @(posedge clk) begin
    if (shifter[GW-1:15] != {(GW-15){shifter[15]}}) begin
      refined_step <= {shifter[GW-1], {15{~shifter[GW-1]}}};
    end else begin
      refined_step <= shifter[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if ((refine == UPDATE) & (item == IW'(0))) begin
      held_word <= word[0];
      held_step <= refined_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < WORDS; k++) begin
        word[k] <= '0;
      end
    end else if (refine == UPDATE) begin
      for (int k = 0; k < WORDS - 1; k++) begin
        word[k] <= word[k+1];
      end
      word[WORDS-1] <= saturate17(17'(signed'(word[0])) + 17'(signed'(refined_step)));
    end
  end

  // outputs
  assign far_taps = {word[5], word[6], word[0], word[1], word[3], word[4]};
  assign far_freq = word[2];

  for (genvar i = 0; i < T; i++) begin : pack_h
    assign h_refined[32*i +: 32] = {word[7+2*i], word[8+2*i]};
  end

endmodule
