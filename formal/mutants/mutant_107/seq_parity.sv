// ----------------------------------------------------------------------------
// seq_parity.sv : second passes never take descriptor entry 3
// ----------------------------------------------------------------------------

module seq_parity (
  input logic       clk,
  input logic       rst_n,
  input logic       fw_launch,
  input logic       next_second,
  input logic       p1_first,
  input logic       fw_running,
  input logic [2:0] fw_pass
);

  // start in reset, as core_rst_n does after power-up
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the only state in which mutant 107 acts
  always_comb begin
    assert (!(fw_launch && next_second && fw_pass[1:0] == 2'd3));
  end

  // Pass order P1(0), P1(1), P2(0), P1(2), P2(1) and so on: a first pass
  // other than P1(0) starts on an odd pass number, a second pass on an even
  // one. These make the check above 1-inductive.
  always_comb begin
    if (started && rst_n) begin
      assert (!p1_first || (fw_pass == 3'd0 && !fw_running && !next_second));
      assert (!next_second || (fw_pass[0] == fw_running));
      assert (!(!next_second && !p1_first && !fw_running) || fw_pass[0]);
      assert (!(!next_second && fw_running) || !fw_pass[0]);
    end
  end

endmodule

bind pcc_sequencer seq_parity u_parity (.*);
