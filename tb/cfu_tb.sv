// ============================================================================
// cfu_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module cfu_tb;

  import cfu_ref_model::*;
  import cfu_tb_traffic::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic [19:0] scan_out;

  logic        d2d_rx_valid = 1'b0;
  logic        d2d_rx_ready;
  beat_t       d2d_rx_data  = '0;
  logic        d2d_tx_valid;
  logic        d2d_tx_ready = 1'b0;
  beat_t       d2d_tx_data;

  logic        cmd_valid [CHANNELS];
  logic        cmd_ready [CHANNELS];
  request_t    cmd_data  [CHANNELS];
  logic        wr_valid  [CHANNELS];
  logic        wr_ready  [CHANNELS];
  half_beat_t  wr_data   [CHANNELS];
  logic        wr_last   [CHANNELS];
  logic        rd_valid  [CHANNELS];
  logic        rd_ready  [CHANNELS];
  half_beat_t  rd_data   [CHANNELS];
  logic [7:0]  rd_tag    [CHANNELS];

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_ready[ch] = 1'b0;
      wr_ready[ch]  = 1'b0;
      rd_valid[ch]  = 1'b0;
      rd_data[ch]   = '0;
      rd_tag[ch]    = '0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  cfu dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out),

    .d2d_rx_valid  (d2d_rx_valid),
    .d2d_rx_ready  (d2d_rx_ready),
    .d2d_rx_data   (d2d_rx_data),
    .d2d_tx_valid  (d2d_tx_valid),
    .d2d_tx_ready  (d2d_tx_ready),
    .d2d_tx_data   (d2d_tx_data),

    .ch0_cmd_valid (cmd_valid[0]),
    .ch0_cmd_ready (cmd_ready[0]),
    .ch0_cmd_data  (cmd_data[0]),
    .ch0_wr_valid  (wr_valid[0]),
    .ch0_wr_ready  (wr_ready[0]),
    .ch0_wr_data   (wr_data[0]),
    .ch0_wr_last   (wr_last[0]),
    .ch0_rd_valid  (rd_valid[0]),
    .ch0_rd_ready  (rd_ready[0]),
    .ch0_rd_data   (rd_data[0]),
    .ch0_rd_tag    (rd_tag[0]),

    .ch1_cmd_valid (cmd_valid[1]),
    .ch1_cmd_ready (cmd_ready[1]),
    .ch1_cmd_data  (cmd_data[1]),
    .ch1_wr_valid  (wr_valid[1]),
    .ch1_wr_ready  (wr_ready[1]),
    .ch1_wr_data   (wr_data[1]),
    .ch1_wr_last   (wr_last[1]),
    .ch1_rd_valid  (rd_valid[1]),
    .ch1_rd_ready  (rd_ready[1]),
    .ch1_rd_data   (rd_data[1]),
    .ch1_rd_tag    (rd_tag[1]),

    .ch2_cmd_valid (cmd_valid[2]),
    .ch2_cmd_ready (cmd_ready[2]),
    .ch2_cmd_data  (cmd_data[2]),
    .ch2_wr_valid  (wr_valid[2]),
    .ch2_wr_ready  (wr_ready[2]),
    .ch2_wr_data   (wr_data[2]),
    .ch2_wr_last   (wr_last[2]),
    .ch2_rd_valid  (rd_valid[2]),
    .ch2_rd_ready  (rd_ready[2]),
    .ch2_rd_data   (rd_data[2]),
    .ch2_rd_tag    (rd_tag[2]),

    .ch3_cmd_valid (cmd_valid[3]),
    .ch3_cmd_ready (cmd_ready[3]),
    .ch3_cmd_data  (cmd_data[3]),
    .ch3_wr_valid  (wr_valid[3]),
    .ch3_wr_ready  (wr_ready[3]),
    .ch3_wr_data   (wr_data[3]),
    .ch3_wr_last   (wr_last[3]),
    .ch3_rd_valid  (rd_valid[3]),
    .ch3_rd_ready  (rd_ready[3]),
    .ch3_rd_data   (rd_data[3]),
    .ch3_rd_tag    (rd_tag[3]),

    .ch4_cmd_valid (cmd_valid[4]),
    .ch4_cmd_ready (cmd_ready[4]),
    .ch4_cmd_data  (cmd_data[4]),
    .ch4_wr_valid  (wr_valid[4]),
    .ch4_wr_ready  (wr_ready[4]),
    .ch4_wr_data   (wr_data[4]),
    .ch4_wr_last   (wr_last[4]),
    .ch4_rd_valid  (rd_valid[4]),
    .ch4_rd_ready  (rd_ready[4]),
    .ch4_rd_data   (rd_data[4]),
    .ch4_rd_tag    (rd_tag[4]),

    .ch5_cmd_valid (cmd_valid[5]),
    .ch5_cmd_ready (cmd_ready[5]),
    .ch5_cmd_data  (cmd_data[5]),
    .ch5_wr_valid  (wr_valid[5]),
    .ch5_wr_ready  (wr_ready[5]),
    .ch5_wr_data   (wr_data[5]),
    .ch5_wr_last   (wr_last[5]),
    .ch5_rd_valid  (rd_valid[5]),
    .ch5_rd_ready  (rd_ready[5]),
    .ch5_rd_data   (rd_data[5]),
    .ch5_rd_tag    (rd_tag[5]),

    .ch6_cmd_valid (cmd_valid[6]),
    .ch6_cmd_ready (cmd_ready[6]),
    .ch6_cmd_data  (cmd_data[6]),
    .ch6_wr_valid  (wr_valid[6]),
    .ch6_wr_ready  (wr_ready[6]),
    .ch6_wr_data   (wr_data[6]),
    .ch6_wr_last   (wr_last[6]),
    .ch6_rd_valid  (rd_valid[6]),
    .ch6_rd_ready  (rd_ready[6]),
    .ch6_rd_data   (rd_data[6]),
    .ch6_rd_tag    (rd_tag[6]),

    .ch7_cmd_valid (cmd_valid[7]),
    .ch7_cmd_ready (cmd_ready[7]),
    .ch7_cmd_data  (cmd_data[7]),
    .ch7_wr_valid  (wr_valid[7]),
    .ch7_wr_ready  (wr_ready[7]),
    .ch7_wr_data   (wr_data[7]),
    .ch7_wr_last   (wr_last[7]),
    .ch7_rd_valid  (rd_valid[7]),
    .ch7_rd_ready  (rd_ready[7]),
    .ch7_rd_data   (rd_data[7]),
    .ch7_rd_tag    (rd_tag[7]),

    .ch8_cmd_valid (cmd_valid[8]),
    .ch8_cmd_ready (cmd_ready[8]),
    .ch8_cmd_data  (cmd_data[8]),
    .ch8_wr_valid  (wr_valid[8]),
    .ch8_wr_ready  (wr_ready[8]),
    .ch8_wr_data   (wr_data[8]),
    .ch8_wr_last   (wr_last[8]),
    .ch8_rd_valid  (rd_valid[8]),
    .ch8_rd_ready  (rd_ready[8]),
    .ch8_rd_data   (rd_data[8]),
    .ch8_rd_tag    (rd_tag[8]),

    .ch9_cmd_valid (cmd_valid[9]),
    .ch9_cmd_ready (cmd_ready[9]),
    .ch9_cmd_data  (cmd_data[9]),
    .ch9_wr_valid  (wr_valid[9]),
    .ch9_wr_ready  (wr_ready[9]),
    .ch9_wr_data   (wr_data[9]),
    .ch9_wr_last   (wr_last[9]),
    .ch9_rd_valid  (rd_valid[9]),
    .ch9_rd_ready  (rd_ready[9]),
    .ch9_rd_data   (rd_data[9]),
    .ch9_rd_tag    (rd_tag[9]),

    .ch10_cmd_valid(cmd_valid[10]),
    .ch10_cmd_ready(cmd_ready[10]),
    .ch10_cmd_data (cmd_data[10]),
    .ch10_wr_valid (wr_valid[10]),
    .ch10_wr_ready (wr_ready[10]),
    .ch10_wr_data  (wr_data[10]),
    .ch10_wr_last  (wr_last[10]),
    .ch10_rd_valid (rd_valid[10]),
    .ch10_rd_ready (rd_ready[10]),
    .ch10_rd_data  (rd_data[10]),
    .ch10_rd_tag   (rd_tag[10]),

    .ch11_cmd_valid(cmd_valid[11]),
    .ch11_cmd_ready(cmd_ready[11]),
    .ch11_cmd_data (cmd_data[11]),
    .ch11_wr_valid (wr_valid[11]),
    .ch11_wr_ready (wr_ready[11]),
    .ch11_wr_data  (wr_data[11]),
    .ch11_wr_last  (wr_last[11]),
    .ch11_rd_valid (rd_valid[11]),
    .ch11_rd_ready (rd_ready[11]),
    .ch11_rd_data  (rd_data[11]),
    .ch11_rd_tag   (rd_tag[11]),

    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string         test_name;
  int            seed        = 1;
  int            max_errors  = 5;
  real           core_period = 0.889;
  real           core_high   = 0.444;
  real           core_low    = 0.445;
  random_source  rng         = null;
  flit_source    source      = null;
  cfu_scoreboard sb          = null;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 5;
    return_tag = new[CHANNELS];
    return_due = new[CHANNELS];
    rng        = new(longint'(seed));
    source     = new(rng);
    sb         = new();
    sb.verbose = $test$plusargs("verbose");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core period comes from +period_ns, split into whole picoseconds.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.889;
    core_high = real'($rtoi(core_period * 500.0)) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low);
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #10.0;
      clk_reg = ~clk_reg;
    end
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 150.0;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: the run is still going after %0.1f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Adapter and controller behaviour
  // ==========================================================================

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HOLD,
    READY_AFTER_WRITE_DATA,
    READY_AFTER_WRITE_COMMAND
  } ready_policy_t;

  typedef enum int {
    GENERATE_NONE,
    GENERATE_WORKLOAD,
    GENERATE_RANDOM
  } generator_t;

  ready_policy_t cmd_policy [CHANNELS];
  ready_policy_t wr_policy  [CHANNELS];
  ready_policy_t tx_policy           = READY_ALWAYS;
  int            cmd_ready_percent   = 100;
  int            wr_ready_percent    = 100;
  int            tx_ready_percent    = 100;
  int            tx_burst_percent    = 0;
  int            tx_burst_left       = 0;
  int            read_delay_min      = 1;
  int            read_delay_max      = 4;
  int            read_gap_percent    = 0;
  bit            read_return_hold    = 1'b0;
  bit            read_one_at_a_time  = 1'b0;
  bit            inject_line         = 1'b0;

  generator_t    generator           = GENERATE_NONE;
  int            generate_limit      = 0;
  int            generated_flits     = 0;
  int            scatter_percent     = 0;
  int            beat_gap_percent    = 0;
  int            flit_gap_max        = 0;
  int            random_writes_max   = 3;
  int            random_reads_max    = 6;

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_policy[ch] = READY_ALWAYS;
      wr_policy[ch]  = READY_ALWAYS;
    end
  end

  // adapter state
  flit    adapter_queue [$];
  flit    rx_flit  = null;
  int     rx_beat  = 0;
  int     rx_idle  = 0;
  bit     rx_moved = 1'b0;

  // controller state
  int         writes_commanded [CHANNELS];
  int         writes_received  [CHANNELS];
  logic [7:0] return_tag       [][$];
  longint     return_due       [][$];
  bit         returning        [CHANNELS];
  int         return_beat      [CHANNELS];
  int         return_gap       [CHANNELS];
  line_t      return_line      [CHANNELS];
  logic [7:0] return_line_tag  [CHANNELS];
  bit         cmd_moved        [CHANNELS];
  request_t   cmd_moved_data   [CHANNELS];
  bit         wr_moved         [CHANNELS];
  bit         wr_moved_last    [CHANNELS];
  bit         rd_moved         [CHANNELS];
  int         lines_returned   = 0;
  longint     last_rd_edge     = 0;
  longint     last_tx_edge     = 0;
  int         held_write_edges [CHANNELS];
  int         queue_peak       [CHANNELS];
  line_t      written_line     [CHANNELS];
  int         written_beats    [CHANNELS];
  int         lines_written    [CHANNELS];

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      writes_commanded[ch] = 0;
      writes_received[ch]  = 0;
      returning[ch]        = 1'b0;
      return_beat[ch]      = 0;
      return_gap[ch]       = 0;
      return_line[ch]      = '0;
      return_line_tag[ch]  = '0;
      cmd_moved[ch]        = 1'b0;
      cmd_moved_data[ch]   = '0;
      wr_moved[ch]         = 1'b0;
      wr_moved_last[ch]    = 1'b0;
      rd_moved[ch]         = 1'b0;
      held_write_edges[ch] = 0;
      queue_peak[ch]       = 0;
      written_line[ch]     = '0;
      written_beats[ch]    = 0;
      lines_written[ch]    = 0;
    end
  end

  // core reset state
  longint edge_count           = 0;
  bit     core_release_request = 1'b0;
  bit     models_in_reset      = 1'b1;
  longint reset_assert_edge    = 3;
  longint release_edge         = -1;
  realtime release_time        = 0.0;
  int     core_resets          = 0;
  bit     rx_running           = 1'b0;
  bit     load_checked         = 1'b1;
  longint rd_ready_rise        = -1;

  // ==========================================================================
  // Core clock: drive, then observe
  // ==========================================================================

  // Inputs change at the falling edge and every port is sampled there, so
  // the transfers found here take place at the next rising edge, which gets
  // the same edge number.
  always @(negedge clk_core) begin
    if (sb != null) begin
      edge_count++;
      drive_edge();
      observe_edge();
      if (sb.errors >= max_errors) begin
        $display("BENCH FAIL: %0d errors by edge %0d", sb.errors, edge_count);
        $finish;
      end
    end
  end

  function automatic bit ready_value(ready_policy_t policy, int percent);
    case (policy)
      READY_RANDOM: return rng.chance(percent);
      READY_HOLD:   return 1'b0;
      default:      return 1'b1;
    endcase
  endfunction

  function automatic void reset_models();
    rx_flit = null;
    rx_beat = 0;
    rx_idle = 0;
    rx_moved = 0;
    adapter_queue.delete();
    source.restore_credits();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      writes_commanded[ch] = 0;
      writes_received[ch]  = 0;
      return_tag[ch].delete();
      return_due[ch].delete();
      returning[ch]     = 0;
      return_beat[ch]   = 0;
      return_gap[ch]    = 0;
      cmd_moved[ch]     = 0;
      wr_moved[ch]      = 0;
      rd_moved[ch]      = 0;
      written_beats[ch] = 0;
    end
    sb.core_reset(edge_count);
    rx_running = 0;
  endfunction

  localparam int RETURN_BACKLOG = 48;

  function automatic int pending_returns();
    int count;
    count = 0;
    for (int ch = 0; ch < CHANNELS; ch++) count += return_tag[ch].size() + int'(returning[ch]);
    return count;
  endfunction

  function automatic void generate_flit();
    flit generated;
    generated = null;
    case (generator)
      GENERATE_WORKLOAD: begin
        if (generated_flits < generate_limit) generated = source.structured(3, 3);
      end
      GENERATE_RANDOM: begin
        // reads wait while the controllers hold many lines to return, so
        // that the backlog drains at the end of the run
        if (rng.chance(scatter_percent))
          generated = source.scattered(30, 30, pending_returns() > RETURN_BACKLOG ? 100 : 40, 6);
        else
          generated = source.structured(rng.range(0, random_writes_max),
                                        pending_returns() > RETURN_BACKLOG ? 0 : rng.range(0, random_reads_max));
      end
      default: ;
    endcase
    if (generated == null) return;
    generated_flits++;
    generated.idle_before[0] = rng.range(0, flit_gap_max);
    for (int beat = 1; beat < FLIT_BEATS; beat++)
      if (rng.chance(beat_gap_percent)) generated.idle_before[beat] = rng.range(1, 3);
    adapter_queue.push_back(generated);
  endfunction

  function automatic void drive_adapter();
    if (rx_moved) begin
      rx_beat++;
      if (rx_beat == FLIT_BEATS)
        rx_flit = null;
      else
        rx_idle = rx_flit.idle_before[rx_beat];
    end
    if (rx_flit == null) begin
      if (adapter_queue.size() == 0) generate_flit();
      if (adapter_queue.size() > 0) begin
        rx_flit = adapter_queue.pop_front();
        rx_beat = 0;
        rx_idle = edge_count == release_edge ? 0 : rx_flit.idle_before[0];
      end
    end
    if (rx_flit != null && rx_idle == 0) begin
      d2d_rx_valid = 1'b1;
      d2d_rx_data  = rx_flit.beat[rx_beat];
    end else begin
      if (rx_idle > 0) rx_idle--;
      d2d_rx_valid = 1'b0;
      d2d_rx_data  = {4{rng.next()}};
    end
  endfunction

  function automatic bit any_returning();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (returning[ch]) return 1;
    return 0;
  endfunction

  function automatic void drive_controllers();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      // commands and lines taken at the last edge
      if (cmd_moved[ch]) begin
        if (request_opcode(cmd_moved_data[ch]) == OP_READ) begin
          return_tag[ch].push_back(request_tag(cmd_moved_data[ch]));
          return_due[ch].push_back(edge_count + rng.range(read_delay_min, read_delay_max));
        end else if (request_opcode(cmd_moved_data[ch]) == OP_WRITE) begin
          writes_commanded[ch]++;
        end
      end
      if (wr_moved[ch] && wr_moved_last[ch]) writes_received[ch]++;

      // read return
      if (rd_moved[ch]) begin
        return_beat[ch]++;
        if (return_beat[ch] == 4)
          returning[ch] = 0;
        else if (rng.chance(read_gap_percent))
          return_gap[ch] = rng.range(1, 3);
      end
      if (!returning[ch] && !read_return_hold && return_tag[ch].size() > 0 &&
          return_due[ch][0] <= edge_count && !(read_one_at_a_time && any_returning())) begin
        returning[ch]       = 1;
        return_beat[ch]     = 0;
        return_gap[ch]      = 0;
        return_line[ch]     = rng.line();
        return_line_tag[ch] = return_tag[ch].pop_front();
        void'(return_due[ch].pop_front());
      end
      if (returning[ch] && return_gap[ch] == 0) begin
        rd_valid[ch] = 1'b1;
        rd_data[ch]  = return_line[ch][128 * return_beat[ch] +: 128];
        // the tag of beats 1 to 3 differs from the line's, since it is ignored
        rd_tag[ch]   = return_beat[ch] == 0 ? return_line_tag[ch] : ~return_line_tag[ch] ^ 8'(return_beat[ch]);
      end else begin
        if (return_gap[ch] > 0) return_gap[ch]--;
        rd_valid[ch] = 1'b0;
        rd_data[ch]  = {2{rng.next()}};
        rd_tag[ch]   = 8'(rng.next());
      end

      // command and write readiness
      case (cmd_policy[ch])
        READY_AFTER_WRITE_DATA:
          cmd_ready[ch] = !(cmd_valid[ch] && request_opcode(cmd_data[ch]) == OP_WRITE &&
                            writes_received[ch] <= writes_commanded[ch]);
        default:
          cmd_ready[ch] = ready_value(cmd_policy[ch], cmd_ready_percent);
      endcase
      case (wr_policy[ch])
        READY_AFTER_WRITE_COMMAND:
          wr_ready[ch] = writes_commanded[ch] > writes_received[ch];
        default:
          wr_ready[ch] = ready_value(wr_policy[ch], wr_ready_percent);
      endcase
    end
  endfunction

  function automatic void drive_tx_ready();
    case (tx_policy)
      READY_HOLD: d2d_tx_ready = 1'b0;
      READY_RANDOM: begin
        if (tx_burst_left > 0) begin
          tx_burst_left--;
          d2d_tx_ready = 1'b0;
        end else if (rng.chance(tx_burst_percent)) begin
          tx_burst_left = rng.range(10, 60);
          d2d_tx_ready  = 1'b0;
        end else begin
          d2d_tx_ready = rng.chance(tx_ready_percent);
        end
      end
      default: d2d_tx_ready = 1'b1;
    endcase
  endfunction

  function automatic void drive_edge();
    if (core_release_request) begin
      rst_core_n           = 1'b1;
      core_release_request = 0;
      release_edge         = edge_count;
      release_time         = $realtime;
      load_checked         = 0;
      rd_ready_rise        = -1;
    end

    // the adapter and the controllers share the core reset
    if (!rst_core_n) begin
      if (!models_in_reset) begin
        models_in_reset   = 1;
        reset_assert_edge = edge_count;
        reset_models();
      end
      d2d_rx_valid = 1'b0;
      d2d_tx_ready = 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        cmd_ready[ch] = 1'b0;
        wr_ready[ch]  = 1'b0;
        rd_valid[ch]  = 1'b0;
      end
      return;
    end
    if (models_in_reset && inject_line) begin
      // an unrequested line, offered from the release on
      return_tag[0].push_back(8'h5A);
      return_due[0].push_back(edge_count);
      inject_line = 0;
    end
    models_in_reset = 0;

    drive_adapter();
    drive_controllers();
    drive_tx_ready();
  endfunction

  function automatic void check_outputs_low(string when, bit with_rd_ready = 1'b1);
    bit high;
    high = d2d_rx_ready || d2d_tx_valid;
    for (int ch = 0; ch < CHANNELS; ch++)
      high = high || cmd_valid[ch] || wr_valid[ch] || (with_rd_ready && rd_ready[ch]);
    if (high)
      sb.error($sformatf("%s: d2d_rx_ready %0b, d2d_tx_valid %0b or a channel valid or rd_ready is 1",
                         when, d2d_rx_ready, d2d_tx_valid));
  endfunction

  function automatic void observe_edge();
    logic [CHANNELS-1:0] rd_mask;
    bit                  all_rd_ready;
    string               fault;

    rd_mask  = '0;
    rx_moved = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_moved[ch] = 0;
      wr_moved[ch]  = 0;
      rd_moved[ch]  = 0;
    end
    sb.begin_edge(edge_count);

    if (!rst_core_n) begin
      // Flip-flops clear at the first rising edge inside a reset. The reset
      // at the start of the run gets two more, for its synchronizer.
      if (edge_count > reset_assert_edge) check_outputs_low("core reset");
      sb.end_edge(edge_count, 1'b0, '0);
      return;
    end
    // The release passes a two-stage reset synchronizer, so chN_rd_ready may
    // rise as late as the third edge that samples rst_core_n high.
    if (release_edge >= 0 && edge_count <= release_edge + 1)
      check_outputs_low($sformatf("edge %0d after the core reset release", edge_count - release_edge),
                        edge_count == release_edge);
    all_rd_ready = 1;
    for (int ch = 0; ch < CHANNELS; ch++) all_rd_ready = all_rd_ready && rd_ready[ch];
    if (release_edge >= 0 && rd_ready_rise < 0) begin
      if (all_rd_ready) begin
        rd_ready_rise = edge_count - release_edge - 1;
        if (rd_ready_rise > 4 || (test_name == "core_reset" && rd_ready_rise > 2))
          sb.error($sformatf("chN_rd_ready rose %0d cycles after the core reset release, the specification gives three at most",
                             rd_ready_rise));
      end else if (edge_count - release_edge > 8) begin
        sb.error("chN_rd_ready did not rise after the core reset release");
        rd_ready_rise = 99;
      end
    end

    // channel outputs first, so that a transfer frees its credit before a
    // request arriving at the same edge is checked
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (cmd_valid[ch] && !cmd_ready[ch] && request_opcode(cmd_data[ch]) == OP_WRITE) held_write_edges[ch]++;
      if (sb.cmd_expected[ch].size() > queue_peak[ch]) queue_peak[ch] = sb.cmd_expected[ch].size();
      sb.cmd_observe(edge_count, ch, cmd_valid[ch], cmd_data[ch], cmd_ready[ch]);
      cmd_moved[ch]      = cmd_valid[ch] && cmd_ready[ch];
      cmd_moved_data[ch] = cmd_data[ch];
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      sb.wr_observe(edge_count, ch, wr_valid[ch], wr_data[ch], wr_last[ch], wr_ready[ch]);
      wr_moved[ch]      = wr_valid[ch] && wr_ready[ch];
      wr_moved_last[ch] = wr_last[ch];
      if (wr_moved[ch]) begin
        written_line[ch][128 * written_beats[ch] +: 128] = wr_data[ch];
        written_beats[ch] = (written_beats[ch] + 1) % 4;
        if (written_beats[ch] == 0) lines_written[ch]++;
      end
    end

    if (d2d_rx_valid && d2d_rx_ready) begin
      sb.rx_beat(edge_count, d2d_rx_data);
      rx_moved = 1;
    end

    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rd_valid[ch] && rd_ready[ch]) begin
        sb.rd_transfer(edge_count, ch, rd_data[ch], rd_tag[ch]);
        rd_moved[ch] = 1;
        rd_mask[ch]  = 1'b1;
        last_rd_edge = edge_count;
        if (return_beat[ch] == 3) lines_returned++;
      end
    end

    if (d2d_tx_valid && d2d_tx_ready) last_tx_edge = edge_count;
    sb.tx_observe(edge_count, d2d_tx_valid, d2d_tx_data, d2d_tx_ready);
    // The adapter takes the returned counts before their fields wrap, so
    // that it is back in step after short writes beyond its credits.
    if (sb.trailer_seen) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        fault = source.give_back(ch, sb.trailer_cmd_credits[ch], sb.trailer_line_credits[ch]);
        if (fault != "") sb.error(fault);
      end
    end
    sb.end_edge(edge_count, d2d_tx_ready, rd_mask);

    // inbound readiness
    if (d2d_rx_ready && !rx_running) begin
      rx_running = 1;
      if (!load_checked) begin
        load_checked = 1;
        $display("d2d_rx_ready rose %0.1f ns after the core reset release", $realtime - core_period / 2.0 - release_time);
        if ($realtime - core_period / 2.0 - release_time > CONFIG_LOAD_CYCLES * 20.0 + 2.0 * core_period)
          sb.error($sformatf("d2d_rx_ready rose %0.1f ns after the core reset release",
                             $realtime - core_period / 2.0 - release_time));
      end
    end else if (!d2d_rx_ready && rx_running) begin
      rx_running = 0;
      sb.error("d2d_rx_ready fell while the core was running");
    end
  endfunction

  // ==========================================================================
  // Register port host
  // ==========================================================================

  localparam int REG_IDLE     = 0;
  localparam int REG_WAIT_ACK = 1;
  localparam int REG_HOLD     = 2;
  localparam int REG_WAIT_LOW = 3;

  register_access reg_queue [$];
  register_access reg_current         = null;
  int             reg_state           = REG_IDLE;
  longint         reg_edge            = 0;
  bit             reg_release_request = 1'b0;
  bit             reg_in_reset        = 1'b1;
  longint         reg_reset_edge      = 2;
  longint         reg_release_edge    = -1;
  longint         settle_edge         = -1;
  int             reg_waited          = 0;
  logic [31:0]    scratch_value       = '0;
  logic [7:0]     credit_wait_value   = 8'(CREDIT_WAIT_DEFAULT);
  longint         snapshot [SNAPSHOT_COUNTERS];
  bit             snapshot_running    = 1'b0;
  int             snapshot_resets     = 0;
  bit             snapshot_in_reset   = 1'b1;

  initial for (int i = 0; i < SNAPSHOT_COUNTERS; i++) snapshot[i] = 0;

  // core reset fall, its first edge and the counts before it
  realtime        reset_fall_time     = -1.0;
  realtime        reset_begin_time    = -1.0;
  longint         reset_counts [SNAPSHOT_COUNTERS];
  bit             reset_running       = 1'b0;
  realtime        reg_rise_time [3]   = '{-1.0, -1.0, -1.0};

  always @(posedge clk_reg) begin
    reg_rise_time[2] = reg_rise_time[1];
    reg_rise_time[1] = reg_rise_time[0];
    reg_rise_time[0] = $realtime;
  end

  always @(negedge rst_core_n) begin
    if (sb != null) begin
      reset_fall_time  = $realtime;
      reset_counts[0]  = sb.drop_format;
      reset_counts[1]  = sb.drop_credit;
      reset_counts[2]  = sb.drop_short;
      reset_counts[3]  = sb.drop_orphan;
      reset_counts[4]  = sb.flits_in;
      reset_counts[5]  = sb.flits_out;
      reset_running    = rx_running;
      @(posedge clk_core);
      reset_begin_time = $realtime;
    end
  end

  always @(negedge clk_reg) begin
    if (sb != null) begin
      reg_edge++;
      register_edge();
    end
  end

  function automatic void take_snapshot();
    snapshot[0]       = sb.drop_format;
    snapshot[1]       = sb.drop_credit;
    snapshot[2]       = sb.drop_short;
    snapshot[3]       = sb.drop_orphan;
    snapshot[4]       = sb.flits_in;
    snapshot[5]       = sb.flits_out;
    snapshot_running  = rx_running;
    snapshot_resets   = core_resets;
    snapshot_in_reset = !rst_core_n;
  endfunction

  // The core takes a new CREDIT_WAIT within 16 register cycles, so until
  // then either value may apply.
  function automatic void new_credit_wait(logic [7:0] value, longint settle);
    credit_wait_value = value;
    if (int'(value) < sb.credit_wait_min) sb.credit_wait_min = int'(value);
    if (int'(value) > sb.credit_wait_max) sb.credit_wait_max = int'(value);
    settle_edge = settle;
  endfunction

  // Called in the cycle that sees reg_ack, so reg_rise_time[0] is the edge
  // at which it rose. A reset whose first edge has not come yet began after
  // that edge.
  function automatic int reset_phase(register_access access);
    realtime border;
    realtime begin_time;
    if (access.write || !is_core_register(access.address) || !access.running_low) return RESET_NONE;
    if (access.resets_high - access.resets_low != 1) return RESET_NONE;
    begin_time = reset_begin_time < reset_fall_time ? $realtime : reset_begin_time;
    border     = reg_rise_time[2];
    if (begin_time > border + core_period) return RESET_LATE;
    if (begin_time < border - core_period) return RESET_EARLY;
    return RESET_NONE;
  endfunction

  function automatic void check_counter(register_access access, int index, bit saturating);
    longint low;
    longint high;
    longint value;
    string  span;
    low   = access.low[index];
    high  = access.reset_phase == RESET_LATE ? reset_counts[index] : access.high[index];
    value = longint'(access.rdata);
    span  = access.reset_phase == RESET_LATE ? "from the read to the core reset" : "during the read";
    if (access.reset_phase != RESET_LATE &&
        (access.resets_low != access.resets_high || access.in_reset_low || access.in_reset_high)) begin
      // a core reset met the handshake, so a cleared count is allowed too
      if (access.rdata[31:16] != 0) sb.error($sformatf("register %h read %h across a core reset", access.address, access.rdata));
      return;
    end
    if (saturating) begin
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
      if (access.rdata[31:16] != 0 || value < low || value > high)
        sb.error($sformatf("register %h read %0d, the count was %0d to %0d %s",
                           access.address, value, low, high, span));
    end else begin
      if (access.rdata[31:16] != 0 || ((value - low) % 65536 + 65536) % 65536 > high - low)
        sb.error($sformatf("register %h read %0d, the count was %0d to %0d (modulo 65536) %s",
                           access.address, value, low, high, span));
    end
  endfunction

  function automatic void check_access(register_access access);
    logic [7:0] word;
    int         limit;
    bit         reset_met;
    word      = {access.address[7:2], 2'b00};
    reset_met = access.resets_low != access.resets_high || access.in_reset_low || access.in_reset_high;
    limit     = word <= ADDR_CREDIT_WAIT ? REG_BLOCK_ACK_CYCLES : CORE_ACK_CYCLES;
    access.reset_phase = reset_phase(access);
    if (access.cycles > limit)
      sb.error($sformatf("register %s of %h took %0d cycles, the limit is %0d",
                         access.write ? "write" : "read", access.address, access.cycles, limit));

    if (access.write) begin
      if (access.rdata !== 32'h0)
        sb.error($sformatf("reg_rdata is %h after a write", access.rdata));
      if (word == ADDR_SCRATCH) scratch_value = access.wdata;
      if (word == ADDR_CREDIT_WAIT) new_credit_wait(access.wdata[7:0], reg_edge + CONFIG_LOAD_CYCLES + 1);
      return;
    end

    if (access.reset_phase == RESET_EARLY && access.rdata !== 32'h0)
      sb.error($sformatf("core register %h reads %h after a core reset early in the read", access.address, access.rdata));

    case (word)
      ADDR_ID:          if (access.rdata !== ID_VALUE) sb.error($sformatf("ID reads %h", access.rdata));
      ADDR_INFO:        if (access.rdata !== INFO_VALUE) sb.error($sformatf("INFO reads %h", access.rdata));
      ADDR_SCRATCH:     if (access.rdata !== scratch_value)
                          sb.error($sformatf("SCRATCH reads %h, expected %h", access.rdata, scratch_value));
      ADDR_CREDIT_WAIT: if (access.rdata !== {24'h0, credit_wait_value})
                          sb.error($sformatf("CREDIT_WAIT reads %h, expected %h", access.rdata, credit_wait_value));
      ADDR_CORE_STATUS: begin
        if (access.rdata[31:1] != 0)
          sb.error($sformatf("CORE_STATUS reads %h", access.rdata));
        else if (access.reset_phase == RESET_LATE && access.rdata[0] !== reset_running)
          sb.error($sformatf("CORE_STATUS reads %0d after a core reset late in the read, the core running state before it was %0d",
                             access.rdata[0], reset_running));
        else if (!reset_met && access.running_low == access.running_high && access.rdata[0] !== access.running_low)
          sb.error($sformatf("CORE_STATUS reads %0d while the core running state was %0d", access.rdata[0], access.running_low));
        else if (access.in_reset_low && access.in_reset_high && access.rdata[0] !== 1'b0)
          sb.error("CORE_STATUS reads 1 during a core reset");
      end
      ADDR_DROP_FORMAT: check_counter(access, 0, 1);
      ADDR_DROP_CREDIT: check_counter(access, 1, 1);
      ADDR_DROP_SHORT:  check_counter(access, 2, 1);
      ADDR_DROP_ORPHAN: check_counter(access, 3, 1);
      ADDR_FLITS_IN:    check_counter(access, 4, 0);
      ADDR_FLITS_OUT:   check_counter(access, 5, 0);
      default:          if (access.rdata !== 32'h0)
                          sb.error($sformatf("unmapped address %h reads %h", access.address, access.rdata));
    endcase

    if (is_core_register(access.address) && access.in_reset_low && access.in_reset_high && access.rdata !== 32'h0)
      sb.error($sformatf("core register %h reads %h during a core reset", access.address, access.rdata));
  endfunction

  function automatic void register_edge();
    if (reg_release_request) begin
      rst_reg_n           = 1'b1;
      reg_release_request = 0;
    end

    if (!rst_reg_n) begin
      if (!reg_in_reset) begin
        reg_in_reset   = 1;
        reg_reset_edge = reg_edge;
        if (reg_current != null) begin
          reg_current.abandoned = 1;
          reg_current.done      = 1;
          reg_current           = null;
        end
        reg_state     = REG_IDLE;
        scratch_value = '0;
        new_credit_wait(8'(CREDIT_WAIT_DEFAULT), -1);
      end else if (reg_ack && reg_edge > reg_reset_edge) begin
        sb.error("reg_ack is 1 during the register reset");
      end
      reg_req = 1'b0;
      take_snapshot();
      return;
    end
    if (reg_in_reset) begin
      reg_in_reset     = 0;
      reg_release_edge = reg_edge;
      settle_edge      = reg_edge + CONFIG_LOAD_CYCLES + 4;
    end
    if (reg_edge <= reg_release_edge + 1 && reg_ack)
      sb.error("reg_ack is 1 in the cycle after the register reset release");

    if (reg_edge == settle_edge) begin
      sb.credit_wait_min = int'(credit_wait_value);
      sb.credit_wait_max = int'(credit_wait_value);
    end

    case (reg_state)
      REG_IDLE: begin
        if (reg_ack) sb.error("reg_ack is 1 with no request");
      end
      REG_WAIT_ACK: begin
        reg_waited++;
        if (reg_ack) begin
          reg_current.rdata         = reg_rdata;
          reg_current.cycles        = reg_waited;
          reg_current.running_high  = rx_running;
          reg_current.resets_high   = core_resets;
          reg_current.in_reset_high = !rst_core_n;
          reg_current.high[0]       = sb.drop_format;
          reg_current.high[1]       = sb.drop_credit;
          reg_current.high[2]       = sb.drop_short;
          reg_current.high[3]       = sb.drop_orphan;
          reg_current.high[4]       = sb.flits_in;
          reg_current.high[5]       = sb.flits_out;
          check_access(reg_current);
          if (reg_current.hold > 0) begin
            reg_state = REG_HOLD;
          end else begin
            reg_req   = 1'b0;
            reg_state = REG_WAIT_LOW;
          end
          reg_waited = 0;
        end else if (reg_waited > 40) begin
          sb.error($sformatf("no reg_ack for the access to %h", reg_current.address));
          reg_req           = 1'b0;
          reg_current.done  = 1;
          reg_current       = null;
          reg_state         = REG_WAIT_LOW;
        end
      end
      REG_HOLD: begin
        if (!reg_ack) sb.error("reg_ack fell while reg_req was still 1");
        reg_current.hold--;
        if (reg_current.hold == 0) begin
          reg_req   = 1'b0;
          reg_state = REG_WAIT_LOW;
        end
      end
      REG_WAIT_LOW: begin
        reg_waited++;
        if (!reg_ack) begin
          if (reg_current != null) reg_current.done = 1;
          reg_current = null;
          reg_state   = REG_IDLE;
        end else if (reg_waited > 20) begin
          sb.error("reg_ack stays 1 after reg_req fell");
          reg_waited = 0;
        end
      end
      default: ;
    endcase

    // next access, in this cycle if the port is free
    if (reg_state == REG_IDLE && reg_queue.size() > 0) begin
      reg_current               = reg_queue.pop_front();
      reg_current.low           = snapshot;
      reg_current.running_low   = snapshot_running;
      reg_current.resets_low    = snapshot_resets;
      reg_current.in_reset_low  = snapshot_in_reset;
      reg_req                   = 1'b1;
      reg_write                 = reg_current.write;
      reg_addr                  = reg_current.address;
      reg_wdata                 = reg_current.wdata;
      reg_waited                = 0;
      reg_state                 = REG_WAIT_ACK;
    end
    take_snapshot();
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic register_start(register_access access);
    reg_queue.push_back(access);
  endtask

  task automatic register_wait(register_access access);
    while (!access.done) @(posedge clk_reg);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    register_access access;
    access      = new(1'b1, address, data);
    access.hold = rng.below(3);
    register_start(access);
    register_wait(access);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    register_access access;
    access      = new(1'b0, address, '0);
    access.hold = rng.below(3);
    register_start(access);
    register_wait(access);
    data = access.rdata;
  endtask

  task automatic read_all_registers();
    logic [31:0] data;
    for (int address = 0; address <= 'h28; address += 4) read_register(8'(address), data);
  endtask

  task automatic send(flit item);
    adapter_queue.push_back(item);
    while (adapter_queue.size() > 0 || rx_flit != null) @(posedge clk_core);
  endtask

  function automatic bit quiet();
    if (adapter_queue.size() > 0 || rx_flit != null) return 0;
    if (sb.outstanding() > 0 || sb.tx_index != 0) return 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (return_tag[ch].size() > 0 || returning[ch]) return 0;
    return source.credits_full();
  endfunction

  task automatic wait_quiet(int limit, string what);
    int count;
    count = 0;
    while (!quiet() && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    if (!quiet()) begin
      sb.error($sformatf("%s: traffic did not drain in %0d cycles", what, limit));
      sb.report_outstanding();
      $display("  d2d_tx_valid %0b, outbound beat %0d, last outbound beat at edge %0d, last read beat at edge %0d",
               d2d_tx_valid, sb.tx_index, last_tx_edge, last_rd_edge);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (returning[ch] || rd_valid[ch])
          $display("  channel %0d offers beat %0d of a line, rd_ready %0b", ch, return_beat[ch], rd_ready[ch]);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (source.cmd_credit[ch] != QUEUE_DEPTH || source.line_credit[ch] != LINES_PER_CHANNEL)
          $display("  adapter holds %0d command and %0d line credits for channel %0d",
                   source.cmd_credit[ch], source.line_credit[ch], ch);
    end
  endtask

  task automatic wait_quiet_outbound();
    int pending;
    do begin
      @(posedge clk_core);
      pending = 0;
      for (int ch = 0; ch < CHANNELS; ch++) pending += sb.cmd_events[ch].size() + sb.line_events[ch].size();
    end while (pending > 0 || sb.tx_index != 0 || d2d_tx_valid);
  endtask

  task automatic set_all_ready();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_policy[ch] = READY_ALWAYS;
      wr_policy[ch]  = READY_ALWAYS;
    end
    tx_policy        = READY_ALWAYS;
    read_return_hold = 0;
    read_gap_percent = 0;
  endtask

  task automatic drain(string what);
    generator = GENERATE_NONE;
    set_all_ready();
    wait_quiet(3000 + 4 * int'(credit_wait_value), what);
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (4) @(posedge clk_reg);
    reg_release_request = 1;
    @(posedge clk_reg);
    core_release_request = 1;
    while (!rx_running && $realtime < 2000.0) @(posedge clk_core);
    if (!rx_running) sb.error("d2d_rx_ready never rose after reset");
  endtask

  // Sends one write to an idle unit and returns the edges from its first
  // credit event to the header of the credit-only flit that follows.
  task automatic credit_flit_delay(int ch, output int delay);
    int     flits;
    int     count;
    longint first;
    drain("before the credit-wait measurement");
    flits = sb.tx_flit_count;
    send(source.structured(1, 0, ch));
    count = 0;
    while (sb.tx_flit_count == flits && count < 1000) begin
      @(posedge clk_core);
      count++;
    end
    if (sb.tx_flit_count == flits) begin
      sb.error("no credit-only flit followed a lone write");
      delay = -1;
      return;
    end
    first = sb.last_cmd_event[ch] < sb.last_line_event[ch] ? sb.last_cmd_event[ch] : sb.last_line_event[ch];
    delay = int'(sb.tx_header_edges[flits] - first);
    if (sb.tx_flit_lines[flits] != 0) sb.error("the flit after a lone write carries a line");
    drain("after the credit-wait measurement");
  endtask

  // Sends a flit and checks the next line on a channel's write port against
  // two of the flit's data slots.
  task automatic send_expect_line(flit item, int ch, int first_slot, int second_slot, string what);
    int    count;
    int    waited;
    line_t expected;
    count    = lines_written[ch];
    expected = {item.beat[second_slot], item.beat[first_slot]};
    send(item);
    waited = 0;
    while (lines_written[ch] == count && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (lines_written[ch] == count)
      sb.error($sformatf("%s: no line reached channel %0d", what, ch));
    else if (written_line[ch] !== expected)
      sb.error($sformatf("%s: channel %0d wrote %h, expected slots %0d and %0d, %h",
                         what, ch, written_line[ch], first_slot, second_slot, expected));
  endtask

  task automatic expect_register(logic [7:0] address, int expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== 32'(expected))
      sb.error($sformatf("%s: register %h reads %0d, expected %0d", what, address, data, expected));
  endtask

  task automatic check_credit_wait(int wait_cycles, ref int offset);
    int delay;
    int channel;
    channel = rng.below(CHANNELS);
    write_register(ADDR_CREDIT_WAIT, 32'(wait_cycles));
    repeat (CONFIG_LOAD_CYCLES + 2) @(posedge clk_reg);
    credit_flit_delay(channel, delay);
    $display("CREDIT_WAIT %0d: credit-only flit header %0d edges after the credit on channel %0d",
             wait_cycles, delay, channel);
    if (delay < wait_cycles || delay > wait_cycles + CREDIT_SLACK - 7)
      sb.error($sformatf("with CREDIT_WAIT %0d the credit-only flit started %0d edges after its credit",
                         wait_cycles, delay));
    if (offset >= 0 && delay - wait_cycles != offset)
      sb.error($sformatf("with CREDIT_WAIT %0d the flit started %0d edges after the wait, %0d with another value",
                         wait_cycles, delay - wait_cycles, offset));
    offset = delay - wait_cycles;
  endtask

  // Register traffic for a number of core cycles: counter reads, and now
  // and then a new CREDIT_WAIT while credits are waiting.
  task automatic register_traffic(int cycles);
    longint      finish;
    logic [31:0] data;
    finish = edge_count + cycles;
    while (edge_count < finish) begin
      if (rng.chance(25))
        write_register(ADDR_CREDIT_WAIT, 32'(rng.range(0, 48)));
      else
        read_register(8'(ADDR_CORE_STATUS + 4 * rng.below(7)), data);
    end
  endtask

  // Sparse requests that meet empty queues and an idle outbound port.
  task automatic sparse_traffic(int flits);
    read_delay_min = 0;
    read_delay_max = 16;
    for (int i = 0; i < flits; i++) begin
      flit item;
      item = source.structured(rng.chance(30) ? 1 : 0, rng.range(1, 3));
      send(item);
      wait_edges(rng.range(10, 40));
    end
  endtask

  // Every command port is held while each channel gets the given number of
  // reads, one to a slot, so that requests keep arriving behind the ones
  // that wait. The channel of a position moves from slot to slot.
  task automatic fill_held_queues(int count);
    flit      item;
    request_t value;
    int       target;

    drain("before the held command queues");
    for (int ch = 0; ch < CHANNELS; ch++) cmd_policy[ch] = READY_HOLD;
    for (int group = 0; group < CHANNELS / 4; group++) begin
      item = source.blank();
      for (int slot = 0; slot < count; slot++) begin
        for (int position = 0; position < 4; position++) begin
          target = 4 * group + (position + slot) % 4;
          value  = source.request(OP_READ, target);
          item.put(slot, position, value);
          source.take(value);
        end
      end
      send(item);
    end
    wait_edges(40);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (sb.cmd_expected[ch].size() != count)
        sb.error($sformatf("channel %0d holds %0d of %0d requests behind a held command port",
                           ch, sb.cmd_expected[ch].size(), count));

    // release at random, then drain
    for (int ch = 0; ch < CHANNELS; ch++) cmd_policy[ch] = READY_RANDOM;
    cmd_ready_percent = 50;
    wait_edges(20);
    drain("after the held command queues");
  endtask

  // The write ports of a few channels are held until every line of theirs
  // waits in the unit, then released together. Two ports can deliver four
  // lines every 8 cycles, so the rate of three applies from two ports up.
  // The window ends when the first port runs dry, while all still had lines.
  task automatic release_held_writes(int channels [], int flits_each);
    int     sent;
    int     held;
    int     waiting;
    int     delivered;
    bit     all_busy;
    longint start;
    real    rate;
    string  names;

    drain("before the held write ports");
    names = "";
    foreach (channels[i]) begin
      wr_policy[channels[i]] = READY_HOLD;
      names = {names, i == 0 ? "" : ", ", $sformatf("%0d", channels[i])};
    end
    foreach (channels[i]) begin
      sent = 0;
      while (sent < 3 * flits_each) begin
        while (source.cmd_credit[channels[i]] == 0) @(posedge clk_core);
        held = source.line_credit[channels[i]];
        send(source.structured(3, 0, channels[i]));
        sent += held - source.line_credit[channels[i]];
      end
    end
    wait_edges(40);

    waiting = 0;
    foreach (channels[i]) waiting += sb.wr_expected[channels[i]].size();
    foreach (channels[i]) wr_policy[channels[i]] = READY_ALWAYS;
    start = edge_count;
    do begin
      @(posedge clk_core);
      all_busy = 1;
      foreach (channels[i]) all_busy = all_busy && sb.wr_expected[channels[i]].size() > 0;
    end while (all_busy && edge_count - start < 2000);
    delivered = waiting;
    foreach (channels[i]) delivered -= sb.wr_expected[channels[i]].size();
    rate = 8.0 * real'(delivered) / real'(edge_count - start);
    $display("write ports %s released with %0d lines waiting: %0d lines in %0d cycles, %0.2f per 8 cycles",
             names, waiting, delivered, edge_count - start, rate);
    if (rate < 3.0)
      sb.error($sformatf("released write ports %s delivered %0.2f lines per 8 cycles", names, rate));

    // again, released at random
    foreach (channels[i]) wr_policy[channels[i]] = READY_HOLD;
    foreach (channels[i]) send(source.structured(3, 0, channels[i]));
    wait_edges(40);
    foreach (channels[i]) wr_policy[channels[i]] = READY_RANDOM;
    wr_ready_percent = 50;
    wait_edges(60);
    drain("after the held write ports");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int flits;
    if (!$value$plusargs("flits=%d", flits)) flits = 300;
    read_delay_min   = 1;
    read_delay_max   = 4;
    read_return_hold = 1;
    generate_limit   = flits;
    sb.rx_window     = 1;
    generator        = GENERATE_WORKLOAD;

    // lines held back at first give the outbound port a backlog
    wait_edges(12 * FLIT_BEATS);
    read_return_hold = 0;
    while (generated_flits < flits) @(posedge clk_core);
    generator    = GENERATE_NONE;
    sb.rx_window = 0;
    while (rx_flit != null) @(posedge clk_core);
    if (source.shortfall > 0)
      $display("NOTE %0d requests of the workload waited for credits", source.shortfall);

    // sparse tail for the read-line latency
    wait_quiet(3000, "after the workload");
    sparse_traffic(30);
  endtask

  task automatic test_random();
    int cycles;
    int credit_wait;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if ($value$plusargs("credit_wait=%d", credit_wait)) write_register(ADDR_CREDIT_WAIT, 32'(credit_wait));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_policy[ch] = READY_RANDOM;
      wr_policy[ch]  = READY_RANDOM;
    end
    cmd_ready_percent = 85;
    wr_ready_percent  = 80;
    tx_policy         = READY_RANDOM;
    tx_ready_percent  = 92;
    tx_burst_percent  = 1;
    read_delay_min    = 0;
    read_delay_max    = 24;
    read_gap_percent  = 15;
    scatter_percent   = 30;
    beat_gap_percent  = 8;
    flit_gap_max      = 6;
    random_reads_max  = 8;
    generator         = GENERATE_RANDOM;
    register_traffic(cycles);
  endtask

  task automatic test_latency();
    for (int ch = 0; ch < CHANNELS; ch++) cmd_policy[ch] = READY_RANDOM;
    cmd_ready_percent = 70;
    sparse_traffic(150);
  endtask

  task automatic test_core_reset();
    register_access in_flight;
    register_access during;
    register_access after;
    int             delay;

    // two writes, so that a toggled update is back at its reset level
    write_register(ADDR_CREDIT_WAIT, 32'd70);
    write_register(ADDR_CREDIT_WAIT, 32'd40);
    write_register(ADDR_SCRATCH, 32'h1234_5678);
    repeat (CONFIG_LOAD_CYCLES + 2) @(posedge clk_reg);

    // traffic with every kind of item in flight
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_policy[ch] = READY_RANDOM;
      wr_policy[ch]  = READY_RANDOM;
    end
    cmd_policy[1]     = READY_HOLD;
    wr_policy[2]      = READY_HOLD;
    cmd_ready_percent = 80;
    wr_ready_percent  = 70;
    tx_policy         = READY_RANDOM;
    tx_ready_percent  = 85;
    read_delay_min    = 0;
    read_delay_max    = 12;
    read_gap_percent  = 30;
    beat_gap_percent  = 10;
    flit_gap_max      = 3;
    scatter_percent   = 10;
    generator         = GENERATE_RANDOM;
    wait_edges(700);

    // a core register read crossing when the reset comes
    in_flight = new(1'b0, ADDR_FLITS_IN, '0);
    register_start(in_flight);
    while (!reg_req) @(posedge clk_core);
    repeat (2) @(posedge clk_reg);
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    core_resets++;
    $display("core reset asserted at %0.3f ns with %0d flits in, a flit %0s",
             $realtime, sb.flits_in, rx_flit != null ? "in progress" : "between flits");

    // a core register read inside the reset returns 0 at once
    repeat (3) @(posedge clk_reg);
    during = new(1'b0, ADDR_DROP_SHORT, '0);
    register_start(during);
    register_wait(during);
    register_wait(in_flight);
    $display("a core register read took %0d register cycles during the core reset", during.cycles);
    if (during.cycles > REG_BLOCK_ACK_CYCLES)
      sb.error($sformatf("a core register read during the core reset waited %0d cycles", during.cycles));
    repeat (4) @(posedge clk_reg);

    // release just before a register cycle, with a read and a beat waiting
    cmd_policy[1] = READY_ALWAYS;
    wr_policy[2]  = READY_ALWAYS;
    inject_line   = 1;
    after         = new(1'b0, ADDR_FLITS_IN, '0);
    @(posedge clk_reg);
    #9.0;
    register_start(after);
    core_release_request = 1;
    register_wait(after);
    while (!rx_running) @(posedge clk_core);
    $display("chN_rd_ready rose %0d cycles after the release", rd_ready_rise);
    wait_edges(600);

    // exactly 6 command credits after the reset
    drain("after the core reset");
    cmd_policy[5] = READY_HOLD;
    send(source.structured(0, QUEUE_DEPTH, 5));
    wait_edges(40);
    begin
      flit item;
      item = source.blank();
      item.put(0, 0, source.request(OP_READ, 5));
      send(item);
    end
    wait_edges(20);
    if (sb.drop_credit != 1)
      sb.error($sformatf("the seventh read to a full queue gave %0d credit drops", sb.drop_credit));
    cmd_policy[5] = READY_ALWAYS;

    // the programmed CREDIT_WAIT is loaded again
    credit_flit_delay(rng.below(CHANNELS), delay);
    $display("after the core reset a credit-only flit started %0d edges after its credit", delay);
    if (delay < 40 || delay > 40 + CREDIT_SLACK - 7)
      sb.error($sformatf("after the core reset the credit-only flit started %0d edges after its credit, CREDIT_WAIT is 40",
                         delay));

    // core resets shorter than a register cycle, in traffic
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_policy[ch] = READY_RANDOM;
      wr_policy[ch]  = READY_RANDOM;
    end
    tx_policy         = READY_RANDOM;
    read_gap_percent  = 20;
    beat_gap_percent  = 10;
    generator         = GENERATE_RANDOM;

    // core resets late in core register reads
    wait_edges(300);
    late_read_reset(ADDR_FLITS_IN);
    wait_edges(300);
    late_read_reset(ADDR_CORE_STATUS);

    for (int i = 0; i < 6; i++) begin
      wait_edges(rng.range(80, 240));
      short_core_reset(rng.range(1, 4));
    end
    wait_edges(300);
    drain("after the short core resets");
  endtask

  // The reset falls two core edges after the third register edge of the
  // read, once the core has taken the value, and is held past reg_ack.
  task automatic late_read_reset(logic [7:0] address);
    register_access late;
    int             waited;
    late = new(1'b0, address, '0);
    register_start(late);
    while (!reg_req) @(posedge clk_core);
    repeat (3) @(posedge clk_reg);
    repeat (2) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    core_resets++;
    register_wait(late);
    $display("register %h read %0d with a core reset late in the read", address, late.rdata);
    if (late.reset_phase != RESET_LATE)
      sb.error($sformatf("the core reset missed the last two register cycles of the read of %h", address));

    repeat (2) @(posedge clk_reg);
    core_release_request = 1;
    waited = 0;
    while (!rx_running && waited < CONFIG_LOAD_CYCLES + 2) begin
      @(posedge clk_reg);
      waited++;
    end
    if (!rx_running) sb.error("d2d_rx_ready did not rise after the core reset late in a register read");
  endtask

  // The reset is asserted after a rising edge and held for the given number
  // of rising edges, so that the register side may never sample it.
  task automatic short_core_reset(int edges);
    register_access after;
    int             waited;
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    core_resets++;
    repeat (edges) @(posedge clk_core);
    after = new(1'b0, ADDR_CORE_STATUS, '0);
    register_start(after);
    core_release_request = 1;
    waited = 0;
    while (!rx_running && waited < CONFIG_LOAD_CYCLES + 2) begin
      @(posedge clk_reg);
      waited++;
    end
    if (!rx_running)
      sb.error($sformatf("d2d_rx_ready did not rise within %0d register cycles of a core reset of %0d edges",
                         CONFIG_LOAD_CYCLES + 2, edges));
    register_wait(after);
  endtask

  task automatic test_reg_reset();
    register_access abandoned;
    register_access first;
    logic [31:0]    data;
    int             delay;

    write_register(ADDR_CREDIT_WAIT, 32'd60);
    write_register(ADDR_CREDIT_WAIT, 32'd100);
    write_register(ADDR_SCRATCH, 32'hCAFE_F00D);
    repeat (CONFIG_LOAD_CYCLES + 2) @(posedge clk_reg);

    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_policy[ch] = READY_RANDOM;
      wr_policy[ch]  = READY_RANDOM;
    end
    cmd_ready_percent = 85;
    wr_ready_percent  = 80;
    read_delay_min    = 0;
    read_delay_max    = 12;
    read_gap_percent  = 20;
    beat_gap_percent  = 5;
    flit_gap_max      = 4;
    scatter_percent   = 10;
    generator         = GENERATE_RANDOM;
    wait_edges(500);

    // register reset in the middle of an access
    abandoned = new(1'b1, ADDR_SCRATCH, 32'h1111_1111);
    register_start(abandoned);
    while (!reg_req) @(posedge clk_reg);
    @(posedge clk_reg);
    #3.0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    if (!abandoned.abandoned && !abandoned.done) sb.error("the access cut by the register reset is still open");

    // release with a read in the first cycle
    first = new(1'b0, ADDR_CREDIT_WAIT, '0);
    register_start(first);
    reg_release_request = 1;
    register_wait(first);
    read_register(ADDR_SCRATCH, data);
    repeat (CONFIG_LOAD_CYCLES + 8) @(posedge clk_reg);

    // counters kept, traffic going on
    read_register(ADDR_FLITS_IN, data);
    read_register(ADDR_FLITS_OUT, data);
    wait_edges(500);

    // the core runs on the default CREDIT_WAIT
    credit_flit_delay(rng.below(CHANNELS), delay);
    $display("after the register reset a credit-only flit started %0d edges after its credit", delay);
    if (delay < CREDIT_WAIT_DEFAULT || delay > CREDIT_WAIT_DEFAULT + CREDIT_SLACK - 7)
      sb.error($sformatf("after the register reset the credit-only flit started %0d edges after its credit", delay));
  endtask

  task automatic test_malformed();
    flit         item;
    request_t    value;
    int          expect_format;
    int          expect_credit;
    int          expect_short;
    int          expect_orphan;
    int          sent;
    int          saturate;
    int          flits;
    int          waited;

    expect_format = 0;
    expect_credit = 0;
    expect_short  = 0;
    expect_orphan = 0;

    // reserved opcode and channels 12 to 15, the write's slots left orphan
    item = source.blank();
    item.put(0, 0, source.request(OP_RESERVED, 2));
    item.put(0, 1, source.request(OP_READ, 13));
    item.put(0, 2, source.request(OP_WRITE, 15));
    value = source.request(OP_READ, 1);
    item.put(0, 3, value);
    source.take(value);
    item.mark_data(1, rng.beat());
    item.mark_data(2, rng.beat());
    item.put(3, 1, source.request(OP_RESERVED, 11));
    value = source.request(OP_READ, 0);
    item.put(3, 2, value);
    source.take(value);
    item.put(4, 0, source.request(OP_RESERVED, 15));
    send(item);
    expect_format += 5;
    expect_orphan += 2;

    // short writes: the second header write finds one slot, the write in
    // the last slot finds none
    item = source.blank();
    value = source.request(OP_WRITE, 4);
    item.put(0, 0, value);
    source.take(value);
    value = source.request(OP_WRITE, 5);
    item.put(0, 1, value);
    source.take(value);
    item.mark_data(1, rng.beat());
    item.mark_data(2, rng.beat());
    item.mark_data(3, rng.beat());
    value = source.request(OP_WRITE, 7);
    item.put(7, 3, value);
    source.take(value);
    send(item);
    expect_short  += 2;
    expect_orphan += 1;

    // a write with one data slot after its own and one before it
    item = source.blank();
    item.mark_data(3, rng.beat());
    value = source.request(OP_WRITE, 6);
    item.put(5, 0, value);
    source.take(value);
    item.mark_data(6, rng.beat());
    send(item);
    expect_short  += 1;
    expect_orphan += 2;

    // a data slot ahead of the write is not its own, and a data slot that
    // looks like requests carries none
    item = source.blank();
    item.mark_data(1, rng.beat());
    value = source.request(OP_WRITE, 8);
    item.put(2, 2, value);
    source.take(value);
    item.mark_data(3, rng.beat());
    item.put(3, 0, source.request(OP_READ, 0));
    item.put(3, 1, source.request(OP_WRITE, 1));
    item.mark_data(4, rng.beat());
    send(item);
    expect_orphan += 1;

    // a dropped write claims no slot, so the next write takes them
    item = source.blank();
    item.put(0, 0, source.request(OP_WRITE, 14));
    value = source.request(OP_WRITE, 9);
    item.put(0, 1, value);
    source.take(value);
    value = source.request(OP_WRITE, 10);
    item.put(0, 2, value);
    source.take(value);
    for (int slot = 1; slot <= 4; slot++) item.mark_data(slot, rng.beat());
    value = source.request(OP_READ, 11);
    item.put(6, 1, value);
    source.take(value);
    send(item);
    expect_format += 1;

    // orphans as the third and fourth data slots, then a write that owns
    // the last two
    item = source.blank();
    value = source.request(OP_WRITE, 5);
    item.put(0, 0, value);
    source.take(value);
    for (int slot = 1; slot <= 4; slot++) item.mark_data(slot, rng.beat());
    value = source.request(OP_WRITE, 6);
    item.put(5, 2, value);
    source.take(value);
    item.mark_data(6, rng.beat());
    item.mark_data(7, rng.beat());
    send(item);
    expect_orphan += 2;

    // four orphans ahead of the write's own slot
    item = source.blank();
    for (int slot = 1; slot <= 4; slot++) item.mark_data(slot, rng.beat());
    value = source.request(OP_WRITE, 11);
    item.put(5, 0, value);
    source.take(value);
    item.mark_data(6, rng.beat());
    item.mark_data(7, rng.beat());
    send(item);
    expect_orphan += 4;

    // a data slot with no write at all, next to a well-formed write
    item = source.structured(1, 1);
    for (int slot = 1; slot < FLIT_BEATS; slot++) begin
      bit empty;
      empty = !item.is_data(slot);
      for (int position = 0; position < 4; position++)
        if (request_opcode(item.beat[slot][48 * position +: 48]) != OP_NONE) empty = 0;
      if (empty) begin
        item.mark_data(slot, rng.beat());
        expect_orphan++;
        break;
      end
    end
    send(item);

    // command credits: a seventh request to a queue that cannot drain
    drain("before the command credit case");
    cmd_policy[2] = READY_HOLD;
    send(source.structured(0, QUEUE_DEPTH, 2));
    wait_edges(40);
    item = source.blank();
    item.put(0, 0, source.request(OP_READ, 2));
    item.put(0, 1, source.request(OP_WRITE, 2));
    value = source.request(OP_READ, 3);
    item.put(0, 2, value);
    source.take(value);
    item.mark_data(1, rng.beat());
    item.mark_data(2, rng.beat());
    send(item);
    expect_credit += 2;
    expect_orphan += 2;

    // The write after one dropped for its credits claims the dropped
    // write's slots, so the slots that the adapter filled for it are orphans.
    item = source.blank();
    item.put(0, 0, source.request(OP_WRITE, 2));
    value = source.request(OP_WRITE, 4);
    item.put(0, 1, value);
    source.take(value);
    for (int slot = 1; slot <= 4; slot++) item.mark_data(slot, rng.beat());
    send_expect_line(item, 4, 1, 2, "write after a credit drop");
    expect_credit += 1;
    expect_orphan += 2;
    wait_edges(20);
    expect_register(ADDR_DROP_CREDIT, expect_credit, "write after a credit drop");
    expect_register(ADDR_DROP_ORPHAN, expect_orphan, "write after a credit drop");

    // a write in a later command slot takes them too
    item = source.blank();
    item.put(0, 0, source.request(OP_READ, 2));
    item.put(0, 1, source.request(OP_WRITE, 2));
    value = source.request(OP_WRITE, 4);
    item.put(1, 3, value);
    source.take(value);
    item.mark_data(2, rng.beat());
    item.mark_data(3, rng.beat());
    send_expect_line(item, 4, 2, 3, "write in slot 1 after a credit drop");
    expect_credit += 2;

    // but not the slots ahead of its own
    item = source.blank();
    item.put(0, 0, source.request(OP_WRITE, 2));
    item.mark_data(1, rng.beat());
    item.mark_data(2, rng.beat());
    value = source.request(OP_WRITE, 6);
    item.put(3, 2, value);
    source.take(value);
    item.mark_data(4, rng.beat());
    item.mark_data(5, rng.beat());
    send_expect_line(item, 6, 4, 5, "write in slot 3 after a credit drop");
    expect_credit += 1;
    expect_orphan += 2;
    wait_edges(20);
    cmd_policy[2] = READY_ALWAYS;

    // the same with a write to channel 13 in place of the credit drop
    item = source.blank();
    item.put(0, 0, source.request(OP_WRITE, 13));
    value = source.request(OP_WRITE, 4);
    item.put(0, 1, value);
    source.take(value);
    for (int slot = 1; slot <= 4; slot++) item.mark_data(slot, rng.beat());
    send_expect_line(item, 4, 1, 2, "write after a format drop");
    expect_format += 1;
    expect_orphan += 2;
    wait_edges(20);
    expect_register(ADDR_DROP_FORMAT, expect_format, "write after a format drop");
    expect_register(ADDR_DROP_CREDIT, expect_credit, "write after a format drop");
    expect_register(ADDR_DROP_ORPHAN, expect_orphan, "write after a format drop");

    // line credits: a 33rd write to a channel whose write port is held
    drain("before the line credit case");
    wr_policy[9] = READY_HOLD;
    sent = 0;
    while (sent < LINES_PER_CHANNEL) begin
      int held;
      while (source.cmd_credit[9] == 0) @(posedge clk_core);
      held = source.line_credit[9];
      send(source.structured(LINES_PER_CHANNEL - sent < 3 ? LINES_PER_CHANNEL - sent : 3, 0, 9));
      sent += held - source.line_credit[9];
    end
    while (source.cmd_credit[9] != QUEUE_DEPTH) @(posedge clk_core);
    wait_edges(20);
    item = source.blank();
    item.put(0, 0, source.request(OP_WRITE, 9));
    value = source.request(OP_READ, 4);
    item.put(0, 1, value);
    source.take(value);
    item.mark_data(1, rng.beat());
    item.mark_data(2, rng.beat());
    send(item);
    expect_credit += 1;
    expect_orphan += 2;
    wait_edges(20);

    // all 32 line credits in one trailer
    wait_quiet_outbound();
    tx_policy    = READY_HOLD;
    wr_policy[9] = READY_ALWAYS;
    while (sb.wr_expected[9].size() > 0) @(posedge clk_core);
    flits = sb.tx_flit_count;
    tx_policy = READY_ALWAYS;
    while (sb.tx_flit_count == flits) @(posedge clk_core);
    if (sb.trailer_line_credits[9] != LINES_PER_CHANNEL)
      sb.error($sformatf("the first trailer after 32 lines returns %0d line credits", sb.trailer_line_credits[9]));

    // 32 short writes to channel 5 from an adapter that ignores its credits.
    // Each returns a command and a line credit, so the 4-bit command field
    // wraps to 0.
    drain("before the short writes beyond the credits");
    write_register(ADDR_CREDIT_WAIT, 32'd255);
    repeat (CONFIG_LOAD_CYCLES + 2) @(posedge clk_reg);
    wait_quiet_outbound();
    item = source.blank();
    for (int position = 0; position < 32; position++) begin
      value = source.request(OP_WRITE, 5);
      item.put(position / 4, position % 4, value);
      source.take(value);
    end
    flits = sb.tx_flit_count;
    send(item);
    expect_short += 32;
    waited = 0;
    while (sb.tx_flit_count == flits && waited < 600) begin
      @(posedge clk_core);
      waited++;
    end
    if (sb.tx_flit_count == flits)
      sb.error("no trailer followed 32 short writes");
    else if (sb.trailer_cmd_fields[5] != 0 || sb.trailer_line_fields[5] != LINES_PER_CHANNEL ||
             sb.trailer_cmd_credits[5] != 32)
      sb.error($sformatf("after 32 short writes the trailer fields of channel 5 are %0d and %0d (%0d returned), expected 0 and 32",
                         sb.trailer_cmd_fields[5], sb.trailer_line_fields[5], sb.trailer_cmd_credits[5]));
    expect_register(ADDR_DROP_SHORT, expect_short, "32 short writes");
    write_register(ADDR_CREDIT_WAIT, 32'(CREDIT_WAIT_DEFAULT));
    repeat (CONFIG_LOAD_CYCLES + 2) @(posedge clk_reg);

    drain("after the malformed flits");
    read_all_registers();
    if (sb.drop_format != expect_format || sb.drop_credit != expect_credit ||
        sb.drop_short != expect_short || sb.drop_orphan != expect_orphan)
      sb.error($sformatf("model counts %0d format, %0d credit, %0d short, %0d orphan drops, the cases make %0d, %0d, %0d, %0d",
                         sb.drop_format, sb.drop_credit, sb.drop_short, sb.drop_orphan,
                         expect_format, expect_credit, expect_short, expect_orphan));

    // DROP_FORMAT saturates after 65535 requests of 32 a flit
    if ($value$plusargs("saturate=%d", saturate) && saturate != 0) begin
      item = source.blank();
      for (int position = 0; position < 32; position++)
        item.put(position / 4, position % 4, source.request(OP_RESERVED, position % 16));
      for (int i = 0; i < 65536 / 32 + 2; i++) adapter_queue.push_back(item);
      while (adapter_queue.size() > 0 || rx_flit != null) @(posedge clk_core);
      drain("after the saturation flits");
      read_all_registers();
    end
  endtask

  task automatic test_backpressure();
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 5000;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_policy[ch] = READY_RANDOM;
      wr_policy[ch]  = READY_RANDOM;
    end
    cmd_ready_percent = 50;
    wr_ready_percent  = 40;
    tx_policy         = READY_RANDOM;
    tx_ready_percent  = 50;
    tx_burst_percent  = 3;
    read_delay_min    = 0;
    read_delay_max    = 30;
    read_gap_percent  = 40;
    beat_gap_percent  = 20;
    flit_gap_max      = 2;
    random_reads_max  = 10;
    scatter_percent   = 0;
    generator         = GENERATE_RANDOM;
    register_traffic(cycles);

    // write ports held with their buffers full
    release_held_writes('{6, 1, 10}, 4);
    release_held_writes('{6, 3}, 4);
    release_held_writes('{0, 11}, 4);
    release_held_writes('{1, 10}, 4);
    release_held_writes('{2, 9}, 4);
    release_held_writes('{4, 7}, 4);
    release_held_writes('{5, 8}, 4);
  endtask

  task automatic test_cmd_hold();
    int   cycles;
    real  rate;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    cmd_policy[3]         = READY_AFTER_WRITE_DATA;
    cmd_policy[7]         = READY_AFTER_WRITE_DATA;
    cmd_policy[10]        = READY_AFTER_WRITE_DATA;
    wr_policy[3]          = READY_RANDOM;
    wr_ready_percent      = 20;
    wr_policy[1]          = READY_AFTER_WRITE_COMMAND;
    wr_policy[8]          = READY_AFTER_WRITE_COMMAND;
    source.favour_channel = 3;
    source.favour_percent = 50;
    read_delay_min        = 0;
    read_delay_max        = 8;
    generate_limit        = cycles / FLIT_BEATS;
    sb.rx_window          = 1;
    generator             = GENERATE_WORKLOAD;
    while (generated_flits < generate_limit) @(posedge clk_core);
    generator    = GENERATE_NONE;
    sb.rx_window = 0;
    rate = sb.write_lines_per_8_cycles();
    $display("channel 3 held a write command for %0d edges, its queue reached %0d", held_write_edges[3], queue_peak[3]);
    if (queue_peak[3] < QUEUE_DEPTH) sb.error("the held channel never filled its command queue");
    $display("held write commands: %0.2f cycles a flit, %0.2f write lines per 8 cycles",
             sb.rx_cycles_per_flit(), rate);
    if (sb.rx_cycles_per_flit() > 8.0) sb.error("the inbound link slowed while a controller held its commands");
    if (rate < 2.5) sb.error("write lines slowed while a controller held its commands");
    source.favour_channel = -1;

    // queues filled behind held ports, full and nearly full
    fill_held_queues(QUEUE_DEPTH);
    fill_held_queues(QUEUE_DEPTH - 1);
    fill_held_queues(QUEUE_DEPTH);
    fill_held_queues(QUEUE_DEPTH - 2);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int          offset;

    // defaults
    read_all_registers();
    for (int address = 'h01; address <= 'h03; address++) read_register(8'(address), data);

    // read-write registers
    write_register(ADDR_SCRATCH, 32'hFFFF_FFFF);
    read_register(ADDR_SCRATCH, data);
    write_register(ADDR_SCRATCH, 32'hA5A5_5A5A);
    read_register(ADDR_SCRATCH, data);
    write_register(8'h0B, 32'h0F1E_2D3C);
    read_register(ADDR_SCRATCH, data);
    write_register(ADDR_CREDIT_WAIT, 32'hFFFF_FF9C);
    read_register(ADDR_CREDIT_WAIT, data);
    write_register(ADDR_CREDIT_WAIT, 32'h0000_0010);
    read_register(ADDR_CREDIT_WAIT, data);

    // read-only registers ignore writes
    for (int address = 'h00; address <= 'h28; address += 4) begin
      if (address == ADDR_SCRATCH || address == ADDR_CREDIT_WAIT) continue;
      write_register(8'(address), 32'hFFFF_FFFF);
    end
    read_all_registers();

    // unmapped addresses
    write_register(8'h2C, 32'hFFFF_FFFF);
    read_register(8'h2C, data);
    read_register(8'h40, data);
    read_register(8'h83, data);
    write_register(8'hFC, 32'h5555_5555);
    read_register(8'hFC, data);
    read_all_registers();

    // CREDIT_WAIT sets when credits alone start a flit
    offset = -1;
    check_credit_wait(CREDIT_WAIT_DEFAULT, offset);
    check_credit_wait(0, offset);
    check_credit_wait(3, offset);
    check_credit_wait(100, offset);
    check_credit_wait(255, offset);
    write_register(ADDR_CREDIT_WAIT, 32'(CREDIT_WAIT_DEFAULT));

    // counters after some traffic
    scatter_percent = 50;
    generator       = GENERATE_RANDOM;
    wait_edges(400);
    drain("after the register traffic");
    read_all_registers();
  endtask

  task automatic test_repack_full();
    int cycles;
    int flits;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;

    // fill every line slot while the outbound port is held
    tx_policy          = READY_HOLD;
    read_one_at_a_time = 1;
    read_delay_min     = 0;
    read_delay_max     = 2;
    send(source.structured(0, 32));
    send(source.structured(0, 32));
    send(source.structured(0, CHANNELS * QUEUE_DEPTH - 64));
    last_rd_edge = edge_count;
    while (edge_count - last_rd_edge < 100) @(posedge clk_core);
    $display("%0d read lines taken while d2d_tx_ready was held low", lines_returned);
    if (lines_returned < REPACK_LINES)
      sb.error($sformatf("only %0d lines taken with the outbound port held, the repack buffer has %0d line slots",
                         lines_returned, REPACK_LINES));

    // the first trailer returns all 72 command credits
    flits     = sb.tx_flit_count;
    tx_policy = READY_ALWAYS;
    while (sb.tx_flit_count == flits) @(posedge clk_core);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (sb.trailer_cmd_credits[ch] != QUEUE_DEPTH)
        sb.error($sformatf("the first trailer after the stall returns %0d command credits to channel %0d",
                           sb.trailer_cmd_credits[ch], ch));

    // release, and reuse the slots while flits are in progress
    read_one_at_a_time = 0;
    tx_policy          = READY_RANDOM;
    tx_ready_percent   = 70;
    tx_burst_percent   = 1;
    read_delay_max     = 10;
    read_gap_percent   = 10;
    random_reads_max   = 12;
    generator          = GENERATE_RANDOM;
    wait_edges(cycles);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    real tx_cycles;
    real read_rate;
    int  full_flits;

    drain("at the end of the run");
    read_all_registers();
    sb.measure_read_latency();

    if (test_name == "workload") begin
      sb.tx_rates(tx_cycles, read_rate, full_flits);
      $display("FIGURE rx_cycles_per_flit %0.3f", sb.rx_cycles_per_flit());
      $display("FIGURE tx_cycles_per_flit %0.3f", tx_cycles);
      $display("FIGURE write_lines_per_8_cycles %0.3f", sb.write_lines_per_8_cycles());
      $display("FIGURE read_lines_per_8_cycles %0.3f", read_rate);
      $display("full outbound flits in runs: %0d, inbound flits: %0d", full_flits, sb.rx_header_edges.size());
      if (full_flits < 100) sb.error($sformatf("only %0d outbound flits ran full and back to back", full_flits));
      if (sb.rx_cycles_per_flit() > 8.0) sb.error("inbound flits took more than 8 cycles");
      if (tx_cycles > 8.0) sb.error("full outbound flits took more than 8 cycles");
      if (sb.write_lines_per_8_cycles() < 3.0) sb.error("fewer than 3 write lines per 8 cycles");
      if (read_rate < 3.0) sb.error("fewer than 3 read lines per 8 cycles");
    end
    if (test_name == "workload" || test_name == "latency") begin
      $display("FIGURE cmd_latency_max %0d", sb.cmd_latency_max);
      $display("FIGURE read_latency_max %0d", sb.read_latency_max);
    end
    $display("qualifying requests %0d, qualifying lines %0d (%0d into a flit in progress, %0d at 5 cycles, %0d at 6)",
             sb.cmd_qualified, sb.read_qualified, sb.read_in_flit, sb.read_latency_count[5], sb.read_latency_count[6]);
    if (test_name == "latency" && (sb.cmd_qualified < 100 || sb.read_qualified < 30))
      sb.error("too few requests or lines qualified for the latency check");
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d flits in, %0d flits out, %0d lines returned, %0d errors",
             sb.flits_in, sb.flits_out, sb.all_lines.size(), sb.errors);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", sb.errors);
    $finish;
  endtask

  initial begin
    wait (sb != null);
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    reset_all();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "latency":      test_latency();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "malformed":    test_malformed();
      "backpressure": test_backpressure();
      "cmd_hold":     test_cmd_hold();
      "registers":    test_registers();
      "repack_full":  test_repack_full();
      default:        sb.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
