// ----------------------------------------------------------------------------
// pcc_booth_mult.sv : pipelined radix-4 Booth Dadda multiplier
// ----------------------------------------------------------------------------

module pcc_booth_mult #(
  parameter int AW = 16,
  parameter int BW = 16
) (
  input  logic                    clk,
  input  logic signed [AW-1:0]    a,
  input  logic signed [BW-1:0]    b,
  output logic signed [AW+BW-1:0] p,
  // The carry-propagate sum that p takes at the next edge
  output logic signed [AW+BW-1:0] p_early
);

  localparam int W     = AW + BW;
  localparam int ROWS  = (BW + 1) / 2;
  localparam int DEPTH = ROWS + 1;

  // ---------------------------------------------------------------------------
  // Bit matrix geometry
  // ---------------------------------------------------------------------------

  // Rows carry the sign-extension constant folded in: row 0 ends in {~s, s, s}
  // and every other row in {1, ~s}, so no row needs sign extension.
  function automatic int row_last(int row);
    return (row == 0) ? AW + 2 : 2 * row + AW + 1;
  endfunction

  function automatic bit covers(int row, int column);
    return column >= 2 * row && column <= row_last(row) && column < W;
  endfunction

  // Position of a row's bit within its column, rows first, negate bit last
  function automatic int slot(int row, int column);
    int count;
    count = 0;
    for (int r = 0; r < row; r++) begin
      if (covers(r, column)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit has_negate(int column);
    return column % 2 == 0 && column / 2 < ROWS;
  endfunction

  function automatic int initial_height(int column);
    return slot(ROWS, column) + int'(has_negate(column));
  endfunction

  // ---------------------------------------------------------------------------
  // Dadda reduction plan
  // ---------------------------------------------------------------------------

  function automatic int level_count();
    int tallest;
    int target;
    int levels;
    tallest = 0;
    for (int c = 0; c < W; c++) begin
      if (initial_height(c) > tallest) begin
        tallest = initial_height(c);
      end
    end
    target = 2;
    levels = 1;
    while (target * 3 / 2 < tallest) begin
      target = target * 3 / 2;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Column height allowed after a level: 2, 3, 4, 6, 9, 13 ... counted from the end
  function automatic int target(int level);
    int height;
    height = 2;
    for (int k = 0; k < LEVELS - 1 - level; k++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  typedef enum int {HEIGHT, FULLS, HALVES, CARRIES} plan_item_t;
  typedef int plan_t [LEVELS*W];

  // Per level and column (index level * W + column): height entering, adders
  // placed and carries arriving
  function automatic plan_t plan(plan_item_t item);
    plan_t result;
    int height [W];
    int fulls;
    int halves;
    int carries;
    int pending;
    for (int c = 0; c < W; c++) begin
      height[c] = initial_height(c);
    end
    for (int s = 0; s < LEVELS; s++) begin
      carries = 0;
      for (int c = 0; c < W; c++) begin
        pending = height[c] + carries;
        fulls = 0;
        halves = 0;
        if (pending > target(s)) begin
          fulls = (pending - target(s)) / 2;
          halves = (pending - target(s)) % 2;
        end
        case (item)
          FULLS:   result[s*W+c] = fulls;
          HALVES:  result[s*W+c] = halves;
          CARRIES: result[s*W+c] = carries;
          default: result[s*W+c] = height[c];
        endcase
        carries = fulls + halves;
        height[c] = pending - 2 * fulls - halves;
      end
    end
    return result;
  endfunction

  localparam plan_t HEIGHTS      = plan(HEIGHT);
  localparam plan_t FULL_ADDERS  = plan(FULLS);
  localparam plan_t HALF_ADDERS  = plan(HALVES);
  localparam plan_t CARRIES_IN   = plan(CARRIES);

  // ---------------------------------------------------------------------------
  // Booth recoding and partial products
  // ---------------------------------------------------------------------------

  logic signed [2*ROWS:0] recode;
  logic        [AW+1:0]   multiplicand;
  logic        [ROWS-1:0] one;
  logic        [ROWS-1:0] two;
  logic        [ROWS-1:0] negate;
  logic        [AW:0]     partial [ROWS];
  logic        [AW+2:0]   row_bits [ROWS];

  assign recode = (2*ROWS+1)'(signed'({b, 1'b0}));
  assign multiplicand = {a[AW-1], a, 1'b0};

  for (genvar j = 0; j < ROWS; j++) begin : booth
    logic [2:0] digit;

    assign digit = recode[2*j +: 3];
    assign one[j] = digit[1] ^ digit[0];
    assign two[j] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign negate[j] = digit[2];

    for (genvar i = 0; i <= AW; i++) begin : select
      assign partial[j][i] = ((one[j] & multiplicand[i+1]) | (two[j] & multiplicand[i])) ^ negate[j];
    end

    if (j == 0) begin : first
      assign row_bits[j] = {~partial[j][AW], partial[j][AW], partial[j]};
    end else begin : other
      assign row_bits[j] = {1'b0, 1'b1, ~partial[j][AW], partial[j][AW-1:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save reduction
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] matrix [W];

  for (genvar c = 0; c < W; c++) begin : fill
    for (genvar k = 0; k < DEPTH; k++) begin : slots
      if (has_negate(c) && k == slot(ROWS, c)) begin : negate_bit
        assign matrix[c][k] = negate[c/2];
      end else if (k >= initial_height(c)) begin : empty
        assign matrix[c][k] = 1'b0;
      end
    end
    for (genvar j = 0; j < ROWS; j++) begin : rows
      if (covers(j, c)) begin : used
        assign matrix[c][slot(j, c)] = row_bits[j][c-2*j];
      end
    end
  end

  for (genvar s = 0; s < LEVELS; s++) begin : level
    logic [DEPTH-1:0] column  [W];
    logic [DEPTH-1:0] sum     [W];
    logic [DEPTH-1:0] carry   [W];
    logic [DEPTH-1:0] reduced [W];

    if (s == 0) begin : first
      assign column = matrix;
    end else begin : next
      assign column = level[s-1].reduced;
    end

    for (genvar c = 0; c < W; c++) begin : bits
      localparam int FULL  = FULL_ADDERS[s*W+c];
      localparam int HALF  = HALF_ADDERS[s*W+c];
      localparam int PASS  = HEIGHTS[s*W+c] - 3 * FULL - 2 * HALF;
      localparam int CARRY = CARRIES_IN[s*W+c];

      // compressors
      for (genvar k = 0; k < DEPTH; k++) begin : adders
        if (k < FULL) begin : full
          logic x, y, z;
          assign x = column[c][3*k];
          assign y = column[c][3*k+1];
          assign z = column[c][3*k+2];
          assign sum[c][k] = x ^ y ^ z;
          assign carry[c][k] = (x & y) | (x & z) | (y & z);
        end else if (k < FULL + HALF) begin : half
          logic x, y;
          assign x = column[c][3*FULL+2*(k-FULL)];
          assign y = column[c][3*FULL+2*(k-FULL)+1];
          assign sum[c][k] = x ^ y;
          assign carry[c][k] = x & y;
        end else begin : none
          assign sum[c][k] = 1'b0;
          assign carry[c][k] = 1'b0;
        end
      end

      // sums, untouched bits, then carries from the column below
      for (genvar k = 0; k < DEPTH; k++) begin : slots
        if (k < FULL + HALF) begin : adder
          assign reduced[c][k] = sum[c][k];
        end else if (k < FULL + HALF + PASS) begin : pass
          assign reduced[c][k] = column[c][k+2*FULL+HALF];
        end else if (k < FULL + HALF + PASS + CARRY) begin : carried
          assign reduced[c][k] = carry[c-1][k-FULL-HALF-PASS];
        end else begin : empty
          assign reduced[c][k] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: two rows
  // ---------------------------------------------------------------------------

  logic [W-1:0] row_sum;
  logic [W-1:0] row_carry;
  logic [W-1:0] row_sum_q;
  logic [W-1:0] row_carry_q;

  for (genvar c = 0; c < W; c++) begin : rows
    assign row_sum[c] = level[LEVELS-1].reduced[c][0];
    assign row_carry[c] = level[LEVELS-1].reduced[c][1];
  end

  always_ff @(posedge clk) begin
    row_sum_q <= row_sum;
    row_carry_q <= row_carry;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry-propagate add
  // ---------------------------------------------------------------------------

  assign p_early = row_sum_q + row_carry_q;

  always_ff @(posedge clk) begin
    p <= p_early;
  end

endmodule
