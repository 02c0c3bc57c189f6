// ----------------------------------------------------------------------------
// pcc_ring_node.sv : register ring node, ring clock side
// ----------------------------------------------------------------------------

module pcc_ring_node
  import pcc_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,
  input  logic       scan_mode,

  // ring
  input  logic [7:0] ring_in,
  input  logic       ring_in_sof,
  output logic [7:0] ring_out,
  output logic       ring_out_sof,

  // register bus to the core clock domain
  output logic       bus_req,
  output logic       bus_write,
  output logic [7:0] bus_addr,
  output logic [7:0] bus_wdata,
  input  logic       bus_ack,
  input  logic [7:0] bus_rdata
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_FETCH = 2'b11;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_ARM,
    BUS_REQUEST,
    BUS_RELEASE
  } bus_state_t;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic ring_reset_n;
  logic core_ready;
  logic bus_reset_n;

  pcc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  pcc_reset_sync u_core_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_ready)
  );

  // Either reset clears the handshake side of the node.
  assign bus_reset_n = ring_reset_n & core_ready;

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------

  logic       expect_byte1;
  logic       expect_byte2;
  logic       expect_byte3;
  logic [1:0] frame_op;
  logic       frame_hit;
  logic       at_byte1;
  logic       at_byte2;
  logic       at_byte3;

  assign at_byte1 = expect_byte1 & ~ring_in_sof;
  assign at_byte2 = expect_byte2 & ~ring_in_sof;
  assign at_byte3 = expect_byte3 & ~ring_in_sof;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      expect_byte1 <= 1'b0;
      expect_byte2 <= 1'b0;
      expect_byte3 <= 1'b0;
      frame_op     <= 2'b00;
      frame_hit    <= 1'b0;
    end else begin
      expect_byte1 <= ring_in_sof;
      expect_byte2 <= at_byte1;
      expect_byte3 <= at_byte2;
      if (ring_in_sof) begin
        frame_op  <= ring_in[7:6];
        frame_hit <= ring_in[5:0] == NODE_ID;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  bus_state_t bus_state;
  logic       ack_seen;
  logic       busy;
  logic       claim;
  logic       fetch;
  logic       read_complete;

  // op 01 write and 10 read go to the core
  assign busy          = bus_state != BUS_IDLE;
  assign claim         = at_byte1 & frame_hit & (frame_op[1] ^ frame_op[0]) & ~busy & core_ready;
  assign fetch         = at_byte2 & frame_hit & (frame_op == OP_FETCH);
  assign read_complete = (bus_state == BUS_REQUEST) & ack_seen & ~bus_write;

  // --------------------------------------------------------------------------
  // Four-phase handshake, ring side
  // --------------------------------------------------------------------------

  pcc_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (bus_reset_n),
    .d     (bus_ack),
    .q     (ack_seen)
  );

  // The request rises one cycle after the last field is loaded, so address,
  // data and direction are settled well before the core can see it.
  always_ff @(posedge ring_clk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      bus_state <= BUS_IDLE;
      bus_req   <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (claim) begin
            bus_state <= BUS_DATA;
          end
        end
        BUS_DATA: begin
          if (at_byte2) begin
            bus_state <= BUS_ARM;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
        BUS_ARM: begin
          bus_state <= BUS_REQUEST;
          bus_req   <= 1'b1;
        end
        BUS_REQUEST: begin
          if (ack_seen) begin
            bus_state <= BUS_RELEASE;
            bus_req   <= 1'b0;
          end
        end
        BUS_RELEASE: begin
          if (!ack_seen) begin
            bus_state <= BUS_IDLE;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // request fields, held while bus_req is high
  always_ff @(posedge ring_clk) begin
    if (claim) begin
      bus_addr  <= ring_in;
      bus_write <= frame_op == OP_WRITE;
    end
    if (bus_state == BUS_DATA) begin
      bus_wdata <= ring_in;
    end
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  logic       read_done;
  logic [7:0] read_data;
  logic       read_valid;

  // A core reset clears the handshake asynchronously, so the completion is
  // first registered on its own and the data byte is loaded a cycle later.
  // While the core reset lasts, read_valid is held clear: nothing has been
  // read since it.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      read_done  <= 1'b0;
      read_data  <= 8'h00;
      read_valid <= 1'b0;
    end else begin
      read_done <= read_complete;
      if (read_done) begin
        read_data <= bus_rdata;
      end
      if (!core_ready) begin
        read_valid <= 1'b0;
      end else if (read_done) begin
        read_valid <= 1'b1;
      end else if (fetch || (claim && !frame_op[0])) begin
        read_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status byte
  // --------------------------------------------------------------------------

  logic status_ack;
  logic status_busy;
  logic status_core_reset;
  logic status_read_valid;

  // Flags are taken at bytes 1 and 2 and sent at byte 3, so the output byte
  // never samples a handshake flop while a core reset clears it.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_ack        <= 1'b0;
      status_busy       <= 1'b0;
      status_core_reset <= 1'b0;
      status_read_valid <= 1'b0;
    end else begin
      if (at_byte1) begin
        status_ack        <= claim;
        status_busy       <= busy;
        status_core_reset <= ~core_ready;
      end
      if (at_byte2) begin
        status_ack        <= status_ack & busy;
        status_core_reset <= status_core_reset | ~core_ready;
        status_read_valid <= fetch & read_valid;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring output
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out     <= 8'h00;
      ring_out_sof <= 1'b0;
    end else begin
      ring_out_sof <= ring_in_sof;
      if (fetch) begin
        ring_out <= read_data;
      end else if (at_byte3 && frame_hit) begin
        ring_out <= {status_ack, status_busy, status_core_reset, status_read_valid, 4'b0000};
      end else begin
        ring_out <= ring_in;
      end
    end
  end

endmodule
