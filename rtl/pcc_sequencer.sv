// ----------------------------------------------------------------------------
// pcc_sequencer.sv : block schedule, bank ownership and stream control
// ----------------------------------------------------------------------------

module pcc_sequencer
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration and register events
  input  logic        run,
  input  logic [15:0] soft_margin,
  input  logic [7:0]  wait_limit,
  output logic        commit_apply,
  output logic        event_late,
  output logic        event_drop,
  output logic        event_block_done,

  // composite and reference streams
  input  logic        comp_valid,
  input  logic [23:0] comp_data,
  output logic        comp_ready,
  input  logic        ref_valid,
  input  logic [23:0] ref_data,
  output logic        ref_ready,

  // frame-bank writer
  output logic        wr_en,
  output logic [1:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic [23:0] wr_comp,
  output logic [23:0] wr_ref,

  // frame-bank forward reads
  output logic        fw_rd_en,
  output logic        fw_rd_zero,
  output logic [1:0]  fw_rd_bank,
  output logic [8:0]  fw_rd_addr,
  input  logic [23:0] fw_rd_comp,
  input  logic [23:0] fw_rd_ref,

  // forward engine
  output logic        fw_pass_start,
  output logic        fw_pass_second,
  output logic [8:0]  fw_sym_count,
  output logic        smp_valid,
  output logic        smp_hist,
  output logic [23:0] smp_comp,
  output logic [23:0] smp_ref,
  input  logic        fw_pass_done,
  input  logic        fw_busy,
  output logic        fw_state_bank,
  output logic        fw_soft_bank,
  output logic        tap_capture,
  output logic        tap_capture_set,

  // soft-symbol stream and soft-bank writer
  input  logic        soft_valid,
  input  logic [23:0] soft_data,
  output logic        soft_ready,
  output logic        soft_wr_en,
  output logic        soft_wr_bank,
  output logic [7:0]  soft_wr_addr,
  output logic [31:0] soft_wr_data,

  // smoother
  output logic        sm_start,
  output logic        sm_bank,
  input  logic        sm_done,
  input  logic        sm_busy,

  // subtractor
  output logic        sb_start,
  output logic        sb_second,
  output logic [1:0]  sb_tag,
  output logic        sb_state_bank,
  output logic [1:0]  sb_frame_bank,
  output logic [1:0]  sb_hist_bank,
  output logic        sb_hist_zero,
  output logic        sb_tap_set,
  input  logic        sb_done,
  input  logic        sb_busy,
  input  logic [8:0]  sb_st_progress,
  input  logic [9:0]  sb_fb_progress,

  // cancelled stream as seen at the port
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic        out_last,
  input  logic        out_pass,
  input  logic        out_parity,

  // frame strobes and status
  output logic        frm_p1_start,
  output logic        frm_p2_start,
  output logic        sts_late,
  output logic        sts_drop,
  output logic        sts_stall,
  output logic        sts_active,

  // clock-gate enables
  output logic        fw_clock_en,
  output logic        sm_clock_en,
  output logic        sb_clock_en
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int         HIST_COUNT = ECHO_TAPS - 1;
  localparam logic [8:0] HIST_BASE  = 9'(512 - HIST_COUNT);
  localparam logic [8:0] READ_FIRST = FORWARD_HISTORY ? HIST_BASE : 9'd0;

  // block k is held in frame bank k mod 3
  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    return (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  function automatic logic [1:0] previous_bank(input logic [1:0] bank);
    return (bank == 2'd0) ? 2'd2 : bank - 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // writer
  logic        accept_ready;
  logic        transfer;
  logic        word_free;
  logic [8:0]  write_index;
  logic [1:0]  write_bank;
  logic [1:0]  write_tag;
  logic [1:0]  write_blocks;
  logic [2:0]  old_pass;
  logic [2:0]  tail_pass;
  logic [2:0]  old_diff;
  logic [2:0]  tail_diff;
  logic        old_free;
  logic        tail_free;

  // subtractor tracking
  logic [2:0]  sb_count;
  logic        sb_running;
  logic [1:0]  sb_settle;
  logic        sb_progress_ok;
  logic [8:0]  sb_st_seen;
  logic [9:0]  sb_fb_seen;
  logic        sb_launch;

  // smoother tracking
  logic [2:0]  sm_count;
  logic        sm_running;
  logic        sm_launch;
  logic [2:0]  sm_sub_diff;

  // forward tracking
  logic [2:0]  fw_done_count;
  logic [2:0]  fw_pass;
  logic        fw_running;
  logic        fw_in_history;
  logic [8:0]  fw_read_addr;
  logic [1:0]  fw_gap;
  logic        fw_cur_second;
  logic [1:0]  fw_cur_tag;
  logic [1:0]  fw_cur_bank;
  logic        fw_cur_hist_zero;
  logic [2:0]  fw_sub_diff;
  logic        fw_sample_written;
  logic        fw_state_free;
  logic        fw_issue;
  logic        fw_last_issue;
  logic        fw_launch;
  logic        fw_launch_p1;
  logic        fw_launch_p2;
  logic        fw_start_stage;
  logic        fw_start_late;
  logic        fw_capture_stage;
  logic        rd_pipe_valid1;
  logic        rd_pipe_valid2;
  logic        rd_pipe_hist1;
  logic        rd_pipe_hist2;
  logic        fw_rd_hist;

  // next passes of each kind
  logic        next_second;
  logic [1:0]  p1_bank;
  logic [1:0]  p1_tag;
  logic        p1_first;
  logic [1:0]  p2_bank;
  logic [1:0]  p2_tag;
  logic        p2_first;
  logic        epoch;
  logic [1:0]  p2_p1_diff;
  logic        p2_p1_done;

  // pass descriptors, indexed by pass number mod 4
  logic        desc_second    [4];
  logic [1:0]  desc_tag       [4];
  logic [1:0]  desc_bank      [4];
  logic        desc_hist_zero [4];
  logic        desc_epoch     [4];

  // soft wait
  logic [8:0]  soft_count [2];
  logic        soft_closed [2];
  logic [16:0] deadline_timer [2];
  logic        deadline_armed [2];
  logic        deadline_zero [2];
  logic        soft_full;
  logic        soft_shut;
  logic        deadline_hit;
  logic        limit_hit;
  logic        soft_wait_over;
  logic        launch_symbols;
  logic        launch_end;
  logic        sweep_wait;
  logic        sweep_full;
  logic        sweep_end;
  logic        sweep_late;
  logic [9:0]  sweep_need;
  logic        sweep_symbol;
  logic        sweep_held;

  // soft writer
  logic        soft_accepting;
  logic        soft_take;
  logic [23:0] soft_word;
  logic [1:0]  soft_block_tag;
  logic [1:0]  open_base;
  logic [1:0]  open_started;
  logic        open_oldest;
  logic        open_next;
  logic        soft_flag;
  logic        soft_open;
  logic        soft_close;
  logic        soft_store;
  logic        soft_reject;
  logic [8:0]  soft_block_count;

  // cancelled stream at the port
  logic        out_fire;
  logic        out_fire_last;
  logic        out_fire_pass;
  logic        out_fire_parity;
  logic        out_burst_open;
  logic [1:0]  p1_out_count;
  logic [1:0]  p1_end_count;

  // --------------------------------------------------------------------------
  // Pair acceptance
  // --------------------------------------------------------------------------

  // Ready is raised for one cycle after both valids are seen with the word
  // free, then dropped for at least one cycle, so the pair never splits.
  assign transfer = accept_ready & comp_valid & ref_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_ready <= 1'b0;
    end else begin
      accept_ready <= comp_valid & ref_valid & ~accept_ready & word_free & run;
    end
  end

  assign comp_ready = accept_ready;
  assign ref_ready  = accept_ready;

  // --------------------------------------------------------------------------
  // Frame-bank writer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept_ready) begin
      wr_comp <= comp_data;
      wr_ref  <= ref_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en        <= 1'b0;
      wr_bank      <= 2'd0;
      wr_addr      <= 9'd0;
      write_index  <= 9'd0;
      write_bank   <= 2'd0;
      write_tag    <= 2'd0;
      write_blocks <= 2'd0;
    end else begin
      wr_en <= transfer;
      if (transfer) begin
        wr_bank     <= write_bank;
        wr_addr     <= write_index;
        write_index <= write_index + 9'd1;
        if (write_index == 9'd511) begin
          write_bank <= next_bank(write_bank);
          write_tag  <= write_tag + 2'd1;
          if (write_blocks != 2'd3) begin
            write_blocks <= write_blocks + 2'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writer gating
  // --------------------------------------------------------------------------

  // Block j overwrites block j-3. Sample a waits until the P2(j-3) subtraction
  // has read it, and the last ECHO_TAPS-1 samples also wait until the P2(j-2)
  // subtraction has read them as history (its sample 0 read). P2(k) is pass
  // 2k+2 in engine order, and pass numbers are compared mod 8.
  assign old_pass  = {write_tag, 1'b0} + 3'd4;
  assign tail_pass = {write_tag, 1'b0} + 3'd6;
  assign old_diff  = sb_count - old_pass;
  assign tail_diff = sb_count - tail_pass;

  assign old_free  = (~old_diff[2] & (old_diff != 3'd0))
                   | ((old_diff == 3'd0) & sb_progress_ok & (sb_fb_seen > {1'b0, write_index}));
  assign tail_free = (write_index < HIST_BASE)
                   | (~tail_diff[2] & (tail_diff != 3'd0))
                   | ((tail_diff == 3'd0) & sb_progress_ok & (sb_fb_seen != 10'd0));
  assign word_free = (write_blocks != 2'd3) | (old_free & tail_free);

  // --------------------------------------------------------------------------
  // Subtractor status
  // --------------------------------------------------------------------------

  // Progress is registered here, and ignored until three cycles after the
  // start pulse so that the previous pass's final count is never taken as
  // the new pass's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_st_seen <= 9'd0;
      sb_fb_seen <= 10'd0;
    end else begin
      sb_st_seen <= sb_st_progress;
      sb_fb_seen <= sb_fb_progress;
    end
  end

  assign sb_progress_ok = sb_running & (sb_settle == 2'd0);

  // --------------------------------------------------------------------------
  // Back-engine queue
  // --------------------------------------------------------------------------

  // Each start pulse follows its condition by one cycle, and a done pulse is
  // counted one cycle after it arrives.
  // smoother(m) after forward(m) is done and subtractor(m-2) is done
  assign sm_sub_diff = sm_count - sb_count;
  assign sm_launch   = ~sm_running & (fw_done_count != sm_count) & (sm_sub_diff[2:1] == 2'd0);

  // subtractor(m) after smoother(m) and subtractor(m-1) are done
  assign sb_launch = ~sb_running & (sm_count != sb_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_done_count <= 3'd0;
      sm_count      <= 3'd0;
      sm_running    <= 1'b0;
      sm_start      <= 1'b0;
      sm_bank       <= 1'b0;
      sb_count      <= 3'd0;
      sb_running    <= 1'b0;
      sb_settle     <= 2'd0;
      sb_start      <= 1'b0;
    end else begin
      if (fw_pass_done) begin
        fw_done_count <= fw_done_count + 3'd1;
      end

      sm_start <= sm_launch;
      if (sm_launch) begin
        sm_running <= 1'b1;
        sm_bank    <= sm_count[0];
      end else if (sm_done) begin
        sm_running <= 1'b0;
        sm_count   <= sm_count + 3'd1;
      end

      sb_start <= sb_launch;
      if (sb_launch) begin
        sb_running <= 1'b1;
        sb_settle  <= 2'd3;
      end else begin
        if (sb_settle != 2'd0) begin
          sb_settle <= sb_settle - 2'd1;
        end
        if (sb_done) begin
          sb_running <= 1'b0;
          sb_count   <= sb_count + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_second     <= 1'b0;
      sb_tag        <= 2'd0;
      sb_state_bank <= 1'b0;
      sb_frame_bank <= 2'd0;
      sb_hist_bank  <= 2'd0;
      sb_hist_zero  <= 1'b1;
      sb_tap_set    <= 1'b0;
    end else if (sb_launch) begin
      sb_second     <= desc_second[sb_count[1:0]];
      sb_tag        <= desc_tag[sb_count[1:0]];
      sb_state_bank <= sb_count[0];
      sb_frame_bank <= desc_bank[sb_count[1:0]];
      sb_hist_bank  <= previous_bank(desc_bank[sb_count[1:0]]);
      sb_hist_zero  <= desc_hist_zero[sb_count[1:0]];
      sb_tap_set    <= desc_epoch[sb_count[1:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Forward read issue
  // --------------------------------------------------------------------------

  // A first pass reads sample n one cycle after its write was issued at the
  // earliest. The writer is on block k or k+1 during P1(k).
  assign fw_sample_written = fw_cur_second
                           | (write_tag != fw_cur_tag)
                           | (write_index > fw_read_addr);

  // Forward(m) overwrites state bank m%2, last read by subtractor(m-2). Sample
  // n is issued once that subtraction has read symbols 0 to (n>>1)+2, which
  // keeps the state write of symbol n>>1 behind the reader.
  assign fw_sub_diff   = fw_pass - sb_count;
  assign fw_state_free = (fw_sub_diff[2:1] == 2'd0)
                       | (sb_progress_ok & ({1'b0, sb_st_seen} >= {2'b0, fw_read_addr[8:1]} + 10'd3));

  // A second pass whose soft wait goes on trails the soft-symbol writer:
  // sample n is issued once symbol (n>>1)+5, the one that the regenerator
  // fetches for it, has been counted, which is at least 8 cycles before that
  // fetch. Counts only rise while the wait goes on.
  assign sweep_need   = {2'b0, fw_read_addr[8:1]} + 10'd5;
  assign sweep_symbol = {1'b0, soft_count[fw_soft_bank]} > sweep_need;
  assign sweep_held   = fw_running & fw_cur_second & sweep_wait & (fw_gap == 2'd0) & ~fw_in_history
                      & fw_sample_written & fw_state_free & ~sweep_symbol;

  // one request per 4 cycles
  assign fw_issue      = fw_running & (fw_gap == 2'd0)
                       & (fw_in_history | (fw_sample_written & fw_state_free
                                           & (~(fw_cur_second & sweep_wait) | sweep_symbol)));
  assign fw_last_issue = fw_issue & ~fw_in_history & (fw_read_addr == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_rd_en       <= 1'b0;
      fw_rd_hist     <= 1'b0;
      fw_rd_zero     <= 1'b0;
      fw_rd_bank     <= 2'd0;
      fw_rd_addr     <= 9'd0;
      rd_pipe_valid1 <= 1'b0;
      rd_pipe_valid2 <= 1'b0;
      rd_pipe_hist1  <= 1'b0;
      rd_pipe_hist2  <= 1'b0;
      smp_valid      <= 1'b0;
      smp_hist       <= 1'b0;
    end else begin
      fw_rd_en <= fw_issue;
      if (fw_issue) begin
        fw_rd_hist <= fw_in_history;
        fw_rd_zero <= fw_in_history & fw_cur_hist_zero;
        fw_rd_bank <= fw_in_history ? previous_bank(fw_cur_bank) : fw_cur_bank;
        fw_rd_addr <= fw_read_addr;
      end
      rd_pipe_valid1 <= fw_rd_en;
      rd_pipe_hist1  <= fw_rd_hist;
      rd_pipe_valid2 <= rd_pipe_valid1;
      rd_pipe_hist2  <= rd_pipe_hist1;
      smp_valid      <= rd_pipe_valid2;
      smp_hist       <= rd_pipe_hist2;
    end
  end

  // read data valid two cycles after the request, strobe one cycle later
  always_ff @(posedge clk) begin
    if (rd_pipe_valid2) begin
      smp_comp <= fw_rd_comp;
      smp_ref  <= fw_rd_ref;
    end
  end

  // --------------------------------------------------------------------------
  // Pass start
  // --------------------------------------------------------------------------

  // P2(k) also needs the last P1(k) sample transferred at the canc port, so
  // that a stalled output cannot let the second pass overtake the first
  // pass's output. Both counters run mod 4 and the P1 count leads by at most
  // two blocks.
  assign p2_p1_diff = p1_end_count - p2_tag;
  assign p2_p1_done = (p2_p1_diff == 2'd1) | (p2_p1_diff == 2'd2);

  // Soft wait of the next second pass (block p2_tag). It needs symbols 0 to
  // 5 to start, which the regenerator reads first. The wait ends with all
  // 256 symbols, a closed reception or the deadline; the writer at or beyond
  // WAIT_LIMIT ends it only where it holds the pass for a symbol.
  assign soft_full      = soft_count[p2_tag[0]] == 9'd256;
  assign soft_shut      = soft_closed[p2_tag[0]];
  assign deadline_hit   = deadline_armed[p2_tag[0]] & deadline_zero[p2_tag[0]];
  assign soft_wait_over = soft_full | soft_shut | deadline_hit;
  assign launch_symbols = soft_count[p2_tag[0]] >= 9'd6;

  // The engine counts as free once the last request of its pass is issued,
  // so pass_start can arrive while it still drains that pass. The decision
  // is taken two cycles before pass_start, with commit_apply in between so
  // that the committed values are stable at pass_start. With fw_gap at most
  // 1 the pulse lands after the last strobe of the previous pass (request
  // plus 3) and the first request of the new pass can share its cycle, so
  // requests stay 4 cycles apart across passes.
  assign fw_launch    = ~fw_running & (fw_gap[1] == 1'b0)
                      & (~next_second | (p2_p1_done & (launch_symbols | soft_wait_over | limit_hit)));
  assign fw_launch_p1 = fw_launch & ~next_second;
  assign fw_launch_p2 = fw_launch & next_second;

  // The wait ends at the launch by its events, or by WAIT_LIMIT with the
  // launch held for symbols 0 to 5; otherwise it goes on during the sweep
  // (block fw_cur_tag in soft bank fw_soft_bank) and ends there.
  assign launch_end = fw_launch_p2 & (soft_wait_over | ~launch_symbols);
  assign sweep_full = soft_count[fw_soft_bank] == 9'd256;
  assign sweep_end  = sweep_wait
                    & (sweep_full | soft_closed[fw_soft_bank]
                       | (deadline_armed[fw_soft_bank] & deadline_zero[fw_soft_bank])
                       | (sweep_held & limit_hit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_running       <= 1'b0;
      fw_in_history    <= 1'b0;
      fw_read_addr     <= 9'd0;
      fw_gap           <= 2'd0;
      fw_pass          <= 3'd0;
      fw_cur_second    <= 1'b0;
      fw_cur_tag       <= 2'd0;
      fw_cur_bank      <= 2'd0;
      fw_cur_hist_zero <= 1'b1;
      next_second      <= 1'b0;
      p1_bank          <= 2'd0;
      p1_tag           <= 2'd0;
      p1_first         <= 1'b1;
      p2_bank          <= 2'd0;
      p2_tag           <= 2'd0;
      p2_first         <= 1'b1;
      epoch            <= 1'b0;
      fw_start_stage   <= 1'b0;
      fw_start_late    <= 1'b0;
      sweep_wait       <= 1'b0;
      sweep_late       <= 1'b0;
      fw_sym_count     <= 9'd0;
      fw_soft_bank     <= 1'b0;
      commit_apply     <= 1'b0;
    end else begin
      commit_apply   <= fw_launch_p1;
      fw_start_stage <= fw_launch;

      // request pacing
      if (fw_issue) begin
        fw_gap <= 2'd3;
      end else if (fw_gap != 2'd0) begin
        fw_gap <= fw_gap - 2'd1;
      end

      // address sequence: history tail, then samples 0..511
      if (fw_issue) begin
        fw_read_addr <= fw_read_addr + 9'd1;
        if (fw_read_addr == 9'd511) begin
          fw_in_history <= 1'b0;
        end
      end
      if (fw_last_issue) begin
        fw_running <= 1'b0;
        fw_pass    <= fw_pass + 3'd1;
      end

      if (fw_launch) begin
        fw_running      <= 1'b1;
        fw_in_history   <= FORWARD_HISTORY;
        fw_read_addr    <= READ_FIRST;
        fw_cur_second   <= next_second;
        fw_start_late   <= launch_end & ~soft_full;
      end

      // The regenerator reads symbols below fw_sym_count: the live count
      // while the wait goes on, the count at its end after that.
      sweep_late <= sweep_end & ~sweep_full;
      if (sweep_end) begin
        sweep_wait <= 1'b0;
      end
      if (sweep_wait) begin
        fw_sym_count <= soft_count[fw_soft_bank];
      end

      if (fw_launch_p1) begin
        fw_cur_tag       <= p1_tag;
        fw_cur_bank      <= p1_bank;
        fw_cur_hist_zero <= p1_first;
        p1_bank          <= next_bank(p1_bank);
        p1_tag           <= p1_tag + 2'd1;
        p1_first         <= 1'b0;
        next_second      <= ~p1_first;
      end

      if (fw_launch_p2) begin
        fw_cur_tag       <= p2_tag;
        fw_cur_bank      <= p2_bank;
        fw_cur_hist_zero <= p2_first;
        fw_sym_count     <= soft_count[p2_tag[0]];
        fw_soft_bank     <= p2_tag[0];
        sweep_wait       <= ~launch_end;
        p2_bank          <= next_bank(p2_bank);
        p2_tag           <= p2_tag + 2'd1;
        p2_first         <= 1'b0;
        epoch            <= ~epoch;
        next_second      <= 1'b0;
      end
    end
  end

  // pass descriptors for the back engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        desc_second[i]    <= 1'b0;
        desc_tag[i]       <= 2'd0;
        desc_bank[i]      <= 2'd0;
        desc_hist_zero[i] <= 1'b1;
        desc_epoch[i]     <= 1'b0;
      end
    end else if (fw_launch) begin
      desc_second[fw_pass[1:0]] <= next_second;
      if (next_second) begin
        desc_tag[fw_pass[1:0]]       <= p2_tag;
        desc_bank[fw_pass[1:0]]      <= p2_bank;
        desc_hist_zero[fw_pass[1:0]] <= p2_first;
        desc_epoch[fw_pass[1:0]]     <= ~epoch;
      end else begin
        desc_tag[fw_pass[1:0]]       <= p1_tag;
        desc_bank[fw_pass[1:0]]      <= p1_bank;
        desc_hist_zero[fw_pass[1:0]] <= p1_first;
        desc_epoch[fw_pass[1:0]]     <= epoch;
      end
    end
  end

  // start pulses, late flag and tap capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_pass_start    <= 1'b0;
      fw_pass_second   <= 1'b0;
      frm_p1_start     <= 1'b0;
      frm_p2_start     <= 1'b0;
      sts_late         <= 1'b0;
      fw_capture_stage <= 1'b0;
      tap_capture      <= 1'b0;
      tap_capture_set  <= 1'b0;
    end else begin
      fw_pass_start <= fw_start_stage;
      frm_p1_start  <= fw_start_stage & ~fw_cur_second;
      frm_p2_start  <= fw_start_stage & fw_cur_second;
      sts_late      <= (fw_start_stage & fw_start_late) | sweep_late;
      if (fw_start_stage) begin
        fw_pass_second <= fw_cur_second;
      end

      // pass_taps is taken two cycles after pass_start
      fw_capture_stage <= fw_pass_start;
      tap_capture      <= fw_capture_stage;
      if (fw_capture_stage) begin
        tap_capture_set <= epoch;
      end
    end
  end

  assign event_late = sts_late;

  // The forward state writes of pass m end before pass_done(m), and those of
  // pass m+1 start after it, so the write bank follows the done count.
  assign fw_state_bank = fw_done_count[0];

  // --------------------------------------------------------------------------
  // Cancelled stream events
  // --------------------------------------------------------------------------

  // transfers at the port, seen one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_fire         <= 1'b0;
      out_fire_last    <= 1'b0;
      out_fire_pass    <= 1'b0;
      out_fire_parity  <= 1'b0;
      out_burst_open   <= 1'b0;
      p1_out_count     <= 2'd0;
      p1_end_count     <= 2'd0;
      event_block_done <= 1'b0;
    end else begin
      out_fire         <= out_valid & out_ready;
      out_fire_last    <= out_last;
      out_fire_pass    <= out_pass;
      out_fire_parity  <= out_parity;
      event_block_done <= out_fire & out_fire_last & out_fire_pass;
      if (out_fire) begin
        out_burst_open <= ~out_fire_last;
        if (!out_burst_open && !out_fire_pass) begin
          p1_out_count <= p1_out_count + 2'd1;
        end
        if (out_fire_last && !out_fire_pass) begin
          p1_end_count <= p1_end_count + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Soft deadline and wait limit
  // --------------------------------------------------------------------------

  // The writer's position is compared a cycle ahead, to keep the compare off
  // the launch and soft-count paths; the writer moves one sample per 2
  // cycles at most.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_hit <= 1'b0;
    end else begin
      limit_hit <= write_index >= {1'b0, wait_limit};
    end
  end

  // The timer is loaded one cycle after the last P1 transfer, so 2046 plus the
  // margin makes it expire exactly 2048 + SOFT_MARGIN cycles after it. Its
  // zero flag is kept in a register because the launch decision cannot wait
  // for a 17-bit compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        deadline_timer[i] <= 17'd0;
        deadline_armed[i] <= 1'b0;
        deadline_zero[i]  <= 1'b1;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (out_fire && out_fire_last && !out_fire_pass && out_fire_parity == i[0]) begin
          deadline_timer[i] <= 17'd2046 + {1'b0, soft_margin};
          deadline_armed[i] <= 1'b1;
          deadline_zero[i]  <= 1'b0;
        end else begin
          if (deadline_timer[i] != 17'd0) begin
            deadline_timer[i] <= deadline_timer[i] - 17'd1;
            deadline_zero[i]  <= deadline_timer[i] == 17'd1;
          end
          if ((launch_end && p2_tag[0] == i[0]) || (sweep_end && fw_soft_bank == i[0])) begin
            deadline_armed[i] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Soft-symbol writer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_ready <= 1'b0;
      soft_take  <= 1'b0;
    end else begin
      soft_ready <= run;
      soft_take  <= soft_valid & soft_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid && soft_ready) begin
      soft_word <= soft_data;
    end
  end

  // A flag opens either block awaiting its second pass whose first-pass
  // output has started. There are at most two, the oldest first, and a P2
  // launch in this cycle already removes the oldest.
  assign open_base    = fw_launch_p2 ? p2_tag + 2'd1 : p2_tag;
  assign open_started = p1_out_count - open_base;
  assign open_oldest  = (soft_word[1:0] == open_base) & ((open_started == 2'd1) | (open_started == 2'd2));
  assign open_next    = (soft_word[1:0] == open_base + 2'd1) & (open_started == 2'd2);

  assign soft_flag        = soft_word[7];
  assign soft_block_count = soft_count[soft_block_tag[0]];
  assign soft_open        = soft_take & soft_flag & (open_oldest | open_next);
  assign soft_reject      = soft_take & soft_flag & ~soft_open;

  // a flag for another block ends the open block's reception
  assign soft_close = soft_take & soft_flag & soft_accepting
                    & ~(soft_open & (soft_word[1:0] == soft_block_tag));

  // Symbols of a block whose wait ends in this cycle are already discarded.
  assign soft_store = soft_take & ~soft_flag & soft_accepting
                    & ~(launch_end & (p2_tag == soft_block_tag))
                    & ~(sweep_end & (fw_cur_tag == soft_block_tag))
                    & (soft_block_count != 9'd256);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_accepting <= 1'b0;
      soft_block_tag <= 2'd0;
      soft_count[0]  <= 9'd0;
      soft_count[1]  <= 9'd0;
      soft_closed[0] <= 1'b0;
      soft_closed[1] <= 1'b0;
      soft_wr_en     <= 1'b0;
      soft_wr_bank   <= 1'b0;
      soft_wr_addr   <= 8'd0;
      sts_drop       <= 1'b0;
    end else begin
      soft_wr_en <= soft_open | soft_store;
      sts_drop   <= soft_reject;

      if (soft_close) begin
        soft_closed[soft_block_tag[0]] <= 1'b1;
      end

      // the bank is cleared for its next block once the wait has ended
      if (launch_end) begin
        soft_count[p2_tag[0]]  <= 9'd0;
        soft_closed[p2_tag[0]] <= 1'b0;
        if (soft_block_tag == p2_tag) begin
          soft_accepting <= 1'b0;
        end
      end
      if (sweep_end) begin
        soft_count[fw_soft_bank]  <= 9'd0;
        soft_closed[fw_soft_bank] <= 1'b0;
        if (soft_block_tag == fw_cur_tag) begin
          soft_accepting <= 1'b0;
        end
      end

      if (soft_open) begin
        soft_accepting               <= 1'b1;
        soft_block_tag               <= soft_word[1:0];
        soft_count[soft_word[0]]     <= 9'd1;
        soft_closed[soft_word[0]]    <= 1'b0;
        soft_wr_bank                 <= soft_word[0];
        soft_wr_addr                 <= 8'd0;
      end else if (soft_reject) begin
        soft_accepting <= 1'b0;
      end else if (soft_store) begin
        soft_count[soft_block_tag[0]] <= soft_block_count + 9'd1;
        soft_wr_bank                  <= soft_block_tag[0];
        soft_wr_addr                  <= soft_block_count[7:0];
      end
    end
  end

  // A symbol taken in cycle t is counted and written in cycle t+2. The flagged
  // symbol carries the tag in its reliability field and no weight.
  always_ff @(posedge clk) begin
    if (soft_open || soft_store) begin
      soft_wr_data <= {8'h00, soft_word[23:7], soft_flag ? 7'd0 : soft_word[6:0]};
    end
  end

  assign event_drop = sts_drop;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_stall  <= 1'b0;
      sts_active <= 1'b0;
    end else begin
      sts_stall  <= comp_valid & ref_valid & run & ~word_free;
      sts_active <= run;
    end
  end

  // --------------------------------------------------------------------------
  // Clock-gate enables
  // --------------------------------------------------------------------------

  // The done pulse is included so that a unit which drops busy with its done
  // pulse still gets the edge that clears it.
  assign fw_clock_en = fw_busy | fw_pass_start | fw_pass_done;
  assign sm_clock_en = sm_busy | sm_start | sm_done;
  assign sb_clock_en = sb_busy | sb_start | sb_done;

endmodule
