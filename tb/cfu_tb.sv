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

  // The revision comes from the ID register, read as the register block
  // leaves its reset, and is 0 until that read ends.
  int            revision    = 0;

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
  int            straddle_percent    = 0;
  int            straddled_flits     = 0;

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

  // fused-off controllers, and the values held by a disabled channel's ports
  logic [CHANNELS-1:0] dead = '0;
  longint     held_since       [CHANNELS];
  request_t   held_cmd_data    [CHANNELS];
  half_beat_t held_wr_data     [CHANNELS];
  bit         held_reported    [CHANNELS];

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
      held_since[ch]       = -1;
      held_reported[ch]    = 1'b0;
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
  bit     report_loads         = 1'b1;
  longint rd_ready_rise        = -1;

  // enable load and chN_rd_ready rise after each core reset release
  logic [CHANNELS-1:0] channel_enable = ENABLE_DEFAULT;
  bit     enables_loaded       = 1'b1;
  longint load_edge            = -1;
  longint rd_any_edge          = -1;
  longint rd_all_edge          = -1;
  bit     rd_ready_judged      = 1'b1;
  longint enable_write_edge    = -1;
  realtime reg_release_time    = 0.0;
  realtime load_time           = 0.0;
  realtime enable_ack_time     = -1.0;

  // port records held until CORE_STATUS shows the enables of a load
  bit     enables_deferred     = 1'b0;
  bit     enables_pending      = 1'b0;
  logic [CHANNELS-1:0] pending_rd_ready [$];
  longint pending_edges        [$];
  longint pending_high_edge    [CHANNELS];
  longint pending_change_edge  [CHANNELS];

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
      held_since[ch]    = -1;
    end
    sb.core_reset(edge_count);
    source.disabled = revision >= 2 ? ~channel_enable : '0;
    rx_running      = 0;
    enables_pending = 0;
  endfunction

  localparam int RETURN_BACKLOG = 48;

  function automatic int pending_returns();
    int count;
    count = 0;
    for (int ch = 0; ch < CHANNELS; ch++) count += return_tag[ch].size() + int'(returning[ch]);
    return count;
  endfunction

  function automatic int pick_channel_of(logic [CHANNELS-1:0] mask);
    int candidates [$];
    for (int ch = 0; ch < CHANNELS; ch++)
      if (mask[ch] && source.can_send(1, ch)) candidates.push_back(ch);
    if (candidates.size() == 0) return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  // A write to a disabled channel between two accepted writes of one flit,
  // so that the second write's slots follow the dropped write's.
  function automatic flit straddled_flit();
    int first;
    int middle;
    int last;
    first  = pick_channel_of(~source.disabled);
    middle = pick_channel_of(source.disabled);
    last   = pick_channel_of(~source.disabled);
    if (first < 0 || middle < 0 || last < 0) return null;
    source.write_plan = '{first, middle, last};
    straddled_flits++;
    return source.structured(3, rng.range(0, 4));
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
        if (straddle_percent > 0 && rng.chance(straddle_percent))
          generated = straddled_flit();
        else if (rng.chance(scatter_percent))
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

  // A fused-off controller's outputs hold any value, unknown included, and
  // change at any time.
  function automatic void drive_dead(int ch);
    rd_valid[ch]  = rng.chance(25) ? 1'bx : rng.chance(60);
    rd_data[ch]   = rng.chance(25) ? {64'(rng.next()), 64'bx} : {2{rng.next()}};
    rd_tag[ch]    = rng.chance(25) ? 8'bx : 8'(rng.next());
    cmd_ready[ch] = rng.chance(25) ? 1'bx : rng.chance(50);
    wr_ready[ch]  = rng.chance(25) ? 1'bx : rng.chance(50);
  endfunction

  function automatic void drive_controllers();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (dead[ch]) begin
        drive_dead(ch);
        continue;
      end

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
    // A reset that fell after the last falling edge and is released at this
    // one is taken first, so that the models never miss a reset of one edge.
    if (core_release_request && !rst_core_n && !models_in_reset) begin
      models_in_reset   = 1;
      reset_assert_edge = edge_count;
      reset_models();
    end
    if (core_release_request) begin
      rst_core_n           = 1'b1;
      core_release_request = 0;
      release_edge         = edge_count;
      release_time         = $realtime;
      load_checked         = 0;
      rd_ready_rise        = -1;
      enables_loaded       = 0;
      load_edge            = -1;
      rd_any_edge          = -1;
      rd_all_edge          = -1;
      rd_ready_judged      = 0;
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
        if (dead[ch]) begin
          drive_dead(ch);
          continue;
        end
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

  // The core takes its channel enables in the load that raises d2d_rx_ready.
  function automatic void load_enables();
    if (enables_loaded || !d2d_rx_ready) return;
    enables_loaded = 1;
    load_edge      = edge_count;
    load_time      = $realtime - core_high;

    // A write that met the load may have gone either way, so the port checks
    // wait for settle_enables().
    if (revision >= 2 && enables_deferred) begin
      enables_pending = 1;
      pending_rd_ready.delete();
      pending_edges.delete();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        pending_high_edge[ch]   = -1;
        pending_change_edge[ch] = -1;
      end
      return;
    end

    if (revision >= 2 && release_edge >= 0 && enable_write_edge >= release_edge)
      sb.error("CHANNEL_ENABLE was written between the core reset release and the load, so the bench cannot tell the enables");
    sb.core_enable  = revision >= 2 ? channel_enable : '1;
    source.disabled = ~sb.core_enable;
  endfunction

  // chN_rd_ready rises within three cycles of the release in revision 1, and
  // with d2d_rx_ready in revisions 2 and 3. The ID read at power-on may end after
  // either, so the edges are kept until the revision is known.
  function automatic void track_rd_ready();
    logic [CHANNELS-1:0] high;
    if (release_edge < 0 || rd_ready_judged) return;
    for (int ch = 0; ch < CHANNELS; ch++) high[ch] = rd_ready[ch];
    if (enables_pending) begin
      pending_rd_ready.push_back(high);
      pending_edges.push_back(edge_count);
      return;
    end
    judge_rd_ready(high, edge_count);
  endfunction

  function automatic void judge_rd_ready(logic [CHANNELS-1:0] high, longint edge_number);
    logic [CHANNELS-1:0] expected;
    expected = revision >= 2 ? sb.core_enable : '1;
    if (rd_any_edge < 0 && high != 0) rd_any_edge = edge_number;
    if (rd_all_edge < 0 && (high & expected) == expected && (revision < 2 || enables_loaded)) rd_all_edge = edge_number;

    if (revision == 1) begin
      if (rd_all_edge >= 0) begin
        rd_ready_judged = 1;
        rd_ready_rise   = rd_all_edge - release_edge - 1;
        if (rd_ready_rise > 4 || (test_name == "core_reset" && rd_ready_rise > 2))
          sb.error($sformatf("chN_rd_ready rose %0d cycles after the core reset release, the specification gives three at most",
                             rd_ready_rise));
      end else if (edge_number - release_edge > 8) begin
        rd_ready_judged = 1;
        rd_ready_rise   = 99;
        sb.error("chN_rd_ready did not rise after the core reset release");
      end
    end else if (revision >= 2 && enables_loaded) begin
      if (rd_any_edge >= 0 && rd_any_edge < load_edge) begin
        rd_ready_judged = 1;
        sb.error($sformatf("a chN_rd_ready rose at edge %0d, %0d cycles before d2d_rx_ready and the enable load",
                           rd_any_edge, load_edge - rd_any_edge));
      end else if (rd_all_edge >= 0) begin
        rd_ready_judged = 1;
        rd_ready_rise   = rd_all_edge - release_edge - 1;
        if (rd_all_edge - load_edge > 4)
          sb.error($sformatf("the enabled channels' chN_rd_ready rose %0d cycles after d2d_rx_ready, the specification gives 4 at most",
                             rd_all_edge - load_edge));
      end else if (edge_number - load_edge > 8) begin
        rd_ready_judged = 1;
        rd_ready_rise   = 99;
        sb.error("the enabled channels' chN_rd_ready did not rise after d2d_rx_ready");
      end
    end
  endfunction

  // A disabled channel holds its valid and ready outputs at 0 and its data
  // outputs still, whatever its controller drives.
  function automatic void check_disabled_ports();
    if (enables_pending) begin
      note_pending_ports();
      return;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (sb.core_enable[ch]) begin
        held_since[ch] = -1;
        continue;
      end
      if (cmd_valid[ch] !== 1'b0 || wr_valid[ch] !== 1'b0 || rd_ready[ch] !== 1'b0)
        sb.error($sformatf("disabled channel %0d has cmd_valid %0b, wr_valid %0b, rd_ready %0b",
                           ch, cmd_valid[ch], wr_valid[ch], rd_ready[ch]));
      if (held_since[ch] < 0) begin
        held_since[ch]    = edge_count;
        held_cmd_data[ch] = cmd_data[ch];
        held_wr_data[ch]  = wr_data[ch];
      end else if (!held_reported[ch] && (cmd_data[ch] !== held_cmd_data[ch] || wr_data[ch] !== held_wr_data[ch])) begin
        held_reported[ch] = 1;
        sb.error($sformatf("the data outputs of disabled channel %0d changed at edge %0d, held since edge %0d",
                           ch, edge_count, held_since[ch]));
      end
    end
  endfunction

  // Revision 3 property: the core enables a channel only if its bit was
  // written to CHANNEL_ENABLE after the last register reset that came before
  // the core's last reset. A register reset that falls while the core is
  // held in reset counts as before it.
  logic [CHANNELS-1:0] written_since_reg_reset = '0;
  logic [CHANNELS-1:0] property_allowed        = '0;
  logic [CHANNELS-1:0] property_allowed_before = '0;
  bit                  property_reported       = 1'b0;

  always @(negedge rst_reg_n) begin
    written_since_reg_reset = '0;
    if (!rst_core_n) property_allowed = '0;
  end

  // read ports that have risen, for the fail-safe tests
  logic [CHANNELS-1:0] rd_ready_seen = '0;

  always @(posedge clk_core)
    for (int ch = 0; ch < CHANNELS; ch++)
      if (rd_ready[ch] !== 1'b0) rd_ready_seen[ch] = 1'b1;

  always @(negedge rst_core_n) begin
    property_allowed_before = property_allowed;
    property_allowed        = written_since_reg_reset;
  end

  function automatic void note_enable_write(logic [CHANNELS-1:0] value);
    written_since_reg_reset |= value;
    property_allowed        |= value;
  endfunction

  function automatic void property_error(string what, logic [CHANNELS-1:0] enabled, logic [CHANNELS-1:0] allowed);
    if (property_reported) return;
    property_reported = 1;
    sb.error($sformatf("%s enables %h, but only bits %h were written to CHANNEL_ENABLE after the last register reset before the core's last reset",
                       what, enabled, allowed));
  endfunction

  function automatic void check_enable_property();
    logic [CHANNELS-1:0] active;
    for (int ch = 0; ch < CHANNELS; ch++)
      active[ch] = rd_ready[ch] !== 1'b0 || cmd_valid[ch] !== 1'b0 || wr_valid[ch] !== 1'b0;
    if ((active & ~property_allowed) != 0) property_error("the channel ports show", active, property_allowed);
    if (enables_loaded && !enables_pending && (sb.core_enable & ~property_allowed) != 0)
      property_error("the bench's model", sb.core_enable, property_allowed);
  endfunction

  // A read that met a core reset may show the enables from before it.
  function automatic void check_enable_property_status(register_access access, bit reset_met);
    logic [CHANNELS-1:0] allowed;
    allowed = property_allowed;
    if (reset_met || access.reset_phase != RESET_NONE) allowed |= property_allowed_before;
    if ((access.rdata[19:8] & ~allowed) != 0) property_error("CORE_STATUS", access.rdata[19:8], allowed);
  endfunction

  // Every channel was disabled up to the load, so each one's data outputs
  // are still held from the core reset.
  function automatic void note_pending_ports();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (pending_high_edge[ch] < 0 && (cmd_valid[ch] !== 1'b0 || wr_valid[ch] !== 1'b0 || rd_ready[ch] !== 1'b0))
        pending_high_edge[ch] = edge_count;
      if (pending_change_edge[ch] < 0 && held_since[ch] >= 0 &&
          (cmd_data[ch] !== held_cmd_data[ch] || wr_data[ch] !== held_wr_data[ch]))
        pending_change_edge[ch] = edge_count;
    end
  endfunction

  // A digest of the ports, so that runs on the two revisions can be
  // compared cycle by cycle. chN_rd_ready is left out, because its rise
  // after a core reset differs, and the read beats taken stand for it.
  logic [63:0] port_digest = 64'hCBF29CE484222325;

  function automatic void fold(logic [63:0] value);
    port_digest = (port_digest ^ value) * 64'h100000001B3;
  endfunction

  function automatic void fold_ports();
    fold({62'(edge_count), d2d_rx_ready, d2d_tx_valid});
    for (int i = 0; i < 4; i++) fold(d2d_tx_data[64 * i +: 64]);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      fold({cmd_valid[ch], wr_valid[ch], wr_last[ch], rd_valid[ch] && rd_ready[ch], 12'(ch), cmd_data[ch]});
      fold(wr_data[ch][63:0]);
      fold(wr_data[ch][127:64]);
    end
  endfunction

  function automatic void observe_edge();
    logic [CHANNELS-1:0] rd_mask;
    string               fault;

    rd_mask  = '0;
    rx_moved = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_moved[ch] = 0;
      wr_moved[ch]  = 0;
      rd_moved[ch]  = 0;
    end
    sb.begin_edge(edge_count);
    fold_ports();

    if (!rst_core_n) begin
      // Flip-flops clear at the first rising edge inside a reset. The reset
      // at the start of the run gets two more, for its synchronizer.
      if (edge_count > reset_assert_edge) check_outputs_low("core reset");
      if (revision >= 2 && edge_count > reset_assert_edge) check_disabled_ports();
      sb.end_edge(edge_count, 1'b0, '0);
      return;
    end
    // The release passes a two-stage reset synchronizer, so chN_rd_ready may
    // rise as late as the third edge that samples rst_core_n high.
    if (release_edge >= 0 && edge_count <= release_edge + 1)
      check_outputs_low($sformatf("edge %0d after the core reset release", edge_count - release_edge),
                        edge_count == release_edge);
    load_enables();
    track_rd_ready();
    if (revision >= 2) check_disabled_ports();
    if (revision == 3) check_enable_property();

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
        realtime start;
        load_checked = 1;
        // a core released ahead of the register block waits for its release
        start = release_time > reg_release_time ? release_time : reg_release_time;
        if (report_loads)
          $display("d2d_rx_ready rose %0.1f ns after the core reset release", $realtime - core_period / 2.0 - release_time);
        if ($realtime - core_period / 2.0 - start > CONFIG_LOAD_CYCLES * 20.0 + 2.0 * core_period)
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
  logic [CHANNELS-1:0] snapshot_enable = '0;

  initial for (int i = 0; i < SNAPSHOT_COUNTERS; i++) snapshot[i] = 0;

  // core reset fall, its first edge and the counts before it
  realtime        reset_fall_time     = -1.0;
  realtime        reset_begin_time    = -1.0;
  longint         reset_counts [SNAPSHOT_COUNTERS];
  bit             reset_running       = 1'b0;
  logic [CHANNELS-1:0] reset_enable   = '0;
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
      reset_counts[6]  = sb.drop_disabled;
      reset_running    = rx_running;
      reset_enable     = sb.core_enable;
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
    snapshot[6]       = sb.drop_disabled;
    snapshot_running  = rx_running;
    snapshot_resets   = core_resets;
    snapshot_in_reset = !rst_core_n;
    snapshot_enable   = sb.core_enable;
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
    if (access.write || !is_core_register(access.address, revision) || !access.running_low) return RESET_NONE;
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

  // The first ID read, at power-on, tells the revision. It is the first
  // access after the register reset, so CHANNEL_ENABLE still holds the
  // revision's reset value.
  function automatic void check_id(logic [31:0] value);
    if (revision == 0) begin
      if (value === ID_VALUE) revision = 1;
      if (value === ID_VALUE_REVISION_2) revision = 2;
      if (value === ID_VALUE_REVISION_3) revision = 3;
      if (revision == 0) begin
        sb.error($sformatf("ID reads %h, which is no revision", value));
        return;
      end
      $display("ID reads %h, revision %0d", value, revision);
      sb.revision    = revision;
      channel_enable = enable_reset_value(revision);
      if (revision >= 2 && !enables_loaded) sb.core_enable = '0;
    end
    if (value !== id_value(revision))
      sb.error($sformatf("ID reads %h", value));
  endfunction

  // CORE_STATUS bits 19:8 follow the core's enables, which change only at a
  // core reset and at the load after it.
  function automatic void check_status_enables(register_access access, bit reset_met);
    logic [CHANNELS-1:0] value;
    value = access.rdata[19:8];
    if (access.reset_phase == RESET_LATE) begin
      if (value !== reset_enable)
        sb.error($sformatf("CORE_STATUS shows enables %h after a core reset late in the read, the core used %h before it",
                           value, reset_enable));
    end else if (!reset_met && access.running_low == access.running_high) begin
      if (value !== (access.running_low ? access.enable_low : '0))
        sb.error($sformatf("CORE_STATUS shows enables %h, expected %h", value,
                           access.running_low ? access.enable_low : '0));
    end else if (value !== 0 && value !== access.enable_low && value !== access.enable_high && value !== reset_enable) begin
      sb.error($sformatf("CORE_STATUS shows enables %h across a core reset, the core used %h, then %h", value,
                         access.enable_low, access.enable_high));
    end
  endfunction

  function automatic void check_access(register_access access);
    logic [7:0] word;
    int         limit;
    bit         reset_met;
    word      = {access.address[7:2], 2'b00};
    reset_met = access.resets_low != access.resets_high || access.in_reset_low || access.in_reset_high;
    limit     = word <= ADDR_CREDIT_WAIT || (revision >= 2 && word == ADDR_CHANNEL_ENABLE) ?
                REG_BLOCK_ACK_CYCLES : CORE_ACK_CYCLES;
    access.reset_phase = reset_phase(access);
    if (access.cycles > limit)
      sb.error($sformatf("register %s of %h took %0d cycles, the limit is %0d",
                         access.write ? "write" : "read", access.address, access.cycles, limit));

    if (access.write) begin
      if (access.rdata !== 32'h0)
        sb.error($sformatf("reg_rdata is %h after a write", access.rdata));
      if (word == ADDR_SCRATCH) scratch_value = access.wdata;
      if (word == ADDR_CREDIT_WAIT) new_credit_wait(access.wdata[7:0], reg_edge + CONFIG_LOAD_CYCLES + 1);
      if (revision >= 2 && word == ADDR_CHANNEL_ENABLE) begin
        channel_enable    = access.wdata[CHANNELS-1:0];
        note_enable_write(access.wdata[CHANNELS-1:0]);
        enable_write_edge = edge_count;
        enable_ack_time   = reg_rise_time[0];
      end
      return;
    end

    if (access.reset_phase == RESET_EARLY && access.rdata !== 32'h0)
      sb.error($sformatf("core register %h reads %h after a core reset early in the read", access.address, access.rdata));

    case (word)
      ADDR_ID:          check_id(access.rdata);
      ADDR_INFO:        if (access.rdata !== INFO_VALUE) sb.error($sformatf("INFO reads %h", access.rdata));
      ADDR_SCRATCH:     if (access.rdata !== scratch_value)
                          sb.error($sformatf("SCRATCH reads %h, expected %h", access.rdata, scratch_value));
      ADDR_CREDIT_WAIT: if (access.rdata !== {24'h0, credit_wait_value})
                          sb.error($sformatf("CREDIT_WAIT reads %h, expected %h", access.rdata, credit_wait_value));
      ADDR_CORE_STATUS: begin
        if ((revision >= 2 ? {access.rdata[31:20], access.rdata[7:1]} : access.rdata[31:1]) != 0)
          sb.error($sformatf("CORE_STATUS reads %h", access.rdata));
        else if (access.reset_phase == RESET_LATE && access.rdata[0] !== reset_running)
          sb.error($sformatf("CORE_STATUS reads %0d after a core reset late in the read, the core running state before it was %0d",
                             access.rdata[0], reset_running));
        else if (!reset_met && access.running_low == access.running_high && access.rdata[0] !== access.running_low)
          sb.error($sformatf("CORE_STATUS reads %0d while the core running state was %0d", access.rdata[0], access.running_low));
        else if (access.in_reset_low && access.in_reset_high && access.rdata[0] !== 1'b0)
          sb.error("CORE_STATUS reads 1 during a core reset");
        if (revision >= 2 && !enables_pending) check_status_enables(access, reset_met);
        if (revision == 3) check_enable_property_status(access, reset_met);
      end
      ADDR_CHANNEL_ENABLE: if (revision >= 2 && access.rdata !== 32'(channel_enable))
                             sb.error($sformatf("CHANNEL_ENABLE reads %h, expected %h", access.rdata, channel_enable));
                           else if (revision < 2 && access.rdata !== 32'h0)
                             sb.error($sformatf("unmapped address %h reads %h", access.address, access.rdata));
      ADDR_DROP_DISABLED: if (revision >= 2) check_counter(access, 6, 1);
                          else if (access.rdata !== 32'h0)
                            sb.error($sformatf("unmapped address %h reads %h", access.address, access.rdata));
      ADDR_DROP_FORMAT: check_counter(access, 0, 1);
      ADDR_DROP_CREDIT: check_counter(access, 1, 1);
      ADDR_DROP_SHORT:  check_counter(access, 2, 1);
      ADDR_DROP_ORPHAN: check_counter(access, 3, 1);
      ADDR_FLITS_IN:    check_counter(access, 4, 0);
      ADDR_FLITS_OUT:   check_counter(access, 5, 0);
      default:          if (access.rdata !== 32'h0)
                          sb.error($sformatf("unmapped address %h reads %h", access.address, access.rdata));
    endcase

    if (is_core_register(access.address, revision) && access.in_reset_low && access.in_reset_high && access.rdata !== 32'h0)
      sb.error($sformatf("core register %h reads %h during a core reset", access.address, access.rdata));
  endfunction

  function automatic void register_edge();
    // A reset that began after the last falling edge is taken here first and
    // released at the next one, so the model never misses a short reset.
    if (reg_release_request && (reg_in_reset || rst_reg_n)) begin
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
        reg_state      = REG_IDLE;
        scratch_value  = '0;
        channel_enable = enable_reset_value(revision);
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
      reg_release_time = $realtime;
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
          reg_current.ack_time      = reg_rise_time[0];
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
          reg_current.high[6]       = sb.drop_disabled;
          reg_current.enable_high   = sb.core_enable;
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
      reg_current.enable_low    = snapshot_enable;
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

  function automatic int last_register();
    return revision >= 2 ? ADDR_DROP_DISABLED : ADDR_FLITS_OUT;
  endfunction

  // With all set, the registers of revisions 2 and 3 are read too. The bound is
  // taken at each step, since the first read may wait for the ID read.
  task automatic read_all_registers(bit all = 1'b0);
    logic [31:0] data;
    for (int address = 0; address <= (all ? last_register() : ADDR_FLITS_OUT); address += 4)
      read_register(8'(address), data);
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

  // The ID is read from the first register cycle after the release, and the
  // core is released once it has been read. Revision 3 gets CHANNEL_ENABLE
  // written first (0xFFF, or +enable), unless +unwritten leaves it at its
  // reset value. With +enable, revision 2 gets the same write.
  task automatic reset_all();
    register_access id_read;
    logic [31:0]    enables;
    bit             enables_given;
    bit             unwritten;
    enables_given = $value$plusargs("enable=%h", enables);
    unwritten     = $test$plusargs("unwritten");
    if (enables_given) dead = ~enables[CHANNELS-1:0];
    else if (unwritten) dead = '1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    id_read    = new(1'b0, ADDR_ID, '0);
    register_start(id_read);
    repeat (4) @(posedge clk_reg);
    reg_release_request = 1;
    @(posedge clk_reg);
    register_wait(id_read);
    if (revision == 3 && !unwritten)
      write_register(ADDR_CHANNEL_ENABLE, enables_given ? enables : 32'(ENABLE_DEFAULT));
    else if (revision == 2 && enables_given && !unwritten)
      write_register(ADDR_CHANNEL_ENABLE, enables);
    else if (revision == 1 && (enables_given || unwritten))
      sb.error("+enable and +unwritten need revision 2 or 3");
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
    sb.tx_window     = 1;
    generator        = GENERATE_WORKLOAD;

    // lines held back at first give the outbound port a backlog
    wait_edges(12 * FLIT_BEATS);
    read_return_hold = 0;
    while (generated_flits < flits) @(posedge clk_core);
    generator    = GENERATE_NONE;
    sb.rx_window = 0;

    // Outbound flits of the drain and of the sparse tail are not measured.
    // Their lines trickle in, so an idle gap ahead of a full flit is legal
    // there and would count against the rate.
    sb.tx_window = 0;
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
    wait_edges(600);
    $display("chN_rd_ready rose %0d cycles after the release", rd_ready_rise);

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
    // CHANNEL_ENABLE's reset value, which the revision read from the ID sets:
    // a design whose ID names another revision than its reset value fails here
    read_register(ADDR_CHANNEL_ENABLE, data);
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
    read_all_registers(1);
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
    for (int address = 'h00; address <= last_register(); address += 4) begin
      if (address == ADDR_SCRATCH || address == ADDR_CREDIT_WAIT) continue;
      if (revision >= 2 && address == ADDR_CHANNEL_ENABLE) continue;
      write_register(8'(address), 32'hFFFF_FFFF);
    end
    read_all_registers(1);

    // unmapped addresses
    write_register(8'h2C, 32'hFFFF_FFFF);
    read_register(8'h2C, data);
    read_register(8'h40, data);
    read_register(8'h83, data);
    write_register(8'hFC, 32'h5555_5555);
    read_register(8'hFC, data);
    read_all_registers(1);

    // CREDIT_WAIT sets when credits alone start a flit
    offset = -1;
    check_credit_wait(CREDIT_WAIT_DEFAULT, offset);
    check_credit_wait(0, offset);
    check_credit_wait(3, offset);
    check_credit_wait(100, offset);
    check_credit_wait(255, offset);
    write_register(ADDR_CREDIT_WAIT, 32'(CREDIT_WAIT_DEFAULT));

    // CHANNEL_ENABLE taken by the core at its next reset
    if (revision >= 2) registers_channel_enable(12'h5A7);

    // counters after some traffic
    scatter_percent = 50;
    generator       = GENERATE_RANDOM;
    wait_edges(400);
    drain("after the register traffic");
    read_all_registers(1);
  endtask

  // A written enable value, loaded by a core reset, disables the channels
  // that it leaves out. Their requests are counted in DROP_DISABLED, and the
  // enabled channels carry the traffic. Every channel is enabled again
  // after it.
  task automatic registers_channel_enable(logic [CHANNELS-1:0] enables);
    logic [31:0] data;
    int          lines_before [CHANNELS];
    int          returned_before;
    write_register(ADDR_CHANNEL_ENABLE, 32'hFFFF_F000 | 32'(enables));
    read_register(ADDR_CHANNEL_ENABLE, data);
    if (data !== 32'(enables))
      sb.error($sformatf("CHANNEL_ENABLE reads %h after a write of %h", data, enables));
    drain("before the enable load");
    enable_core_reset(enables);
    expect_enables(enables, "after the core reset for the written enables");

    foreach (lines_before[ch]) lines_before[ch] = lines_written[ch];
    returned_before = lines_returned;
    scatter_percent  = 0;
    straddle_percent = 25;
    generator        = GENERATE_RANDOM;
    wait_edges(1500);
    drain("after the traffic on the written enables");
    expect_register(ADDR_DROP_DISABLED, int'(sb.drop_disabled), "after the traffic on the written enables");
    if (sb.drop_disabled < 20)
      sb.error($sformatf("only %0d requests reached the disabled channels", sb.drop_disabled));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (enables[ch] && lines_written[ch] == lines_before[ch])
        sb.error($sformatf("enabled channel %0d wrote no line", ch));
      if (!enables[ch] && lines_written[ch] != lines_before[ch])
        sb.error($sformatf("disabled channel %0d wrote a line", ch));
    end
    if (lines_returned == returned_before) sb.error("no read line came back on the enabled channels");
    $display("written enables %h: %0d requests dropped for disabled channels, %0d read lines returned",
             enables, sb.drop_disabled, lines_returned - returned_before);

    straddle_percent = 0;
    write_register(ADDR_CHANNEL_ENABLE, 32'(ENABLE_DEFAULT));
    enable_core_reset(ENABLE_DEFAULT);
    expect_enables(ENABLE_DEFAULT, "after the enables are restored");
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
  // Channel enable tests (revisions 2 and 3)
  // ==========================================================================

  task automatic require_revision_2();
    while (revision == 0) @(posedge clk_reg);
    if (revision < 2) begin
      sb.error($sformatf("test %s needs revision 2 or 3, the unit is revision %0d", test_name, revision));
      finish_run();
    end
  endtask

  function automatic logic [CHANNELS-1:0] given_enables();
    logic [31:0] enables;
    if (!$value$plusargs("enable=%h", enables)) return ENABLE_DEFAULT;
    return enables[CHANNELS-1:0];
  endfunction

  task automatic expect_enables(logic [CHANNELS-1:0] enables, string what);
    logic [31:0] data;
    read_register(ADDR_CORE_STATUS, data);
    $display("%s: CORE_STATUS reads %h", what, data);
    if (data !== {12'h0, enables, 8'h01})
      sb.error($sformatf("%s: CORE_STATUS reads %h, expected enables %h with the core running", what, data, enables));
  endtask

  task automatic channel_traffic();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cmd_policy[ch] = READY_RANDOM;
      wr_policy[ch]  = READY_RANDOM;
    end
    cmd_ready_percent = 80;
    wr_ready_percent  = 75;
    tx_policy         = READY_RANDOM;
    tx_ready_percent  = 90;
    tx_burst_percent  = 1;
    read_delay_min    = 0;
    read_delay_max    = 16;
    read_gap_percent  = 15;
    scatter_percent   = 25;
    straddle_percent  = 25;
    beat_gap_percent  = 5;
    flit_gap_max      = 4;
    random_reads_max  = 8;
    generator         = GENERATE_RANDOM;
  endtask

  // Core register reads and CREDIT_WAIT writes, whose loads must leave the
  // enables alone.
  task automatic enable_register_traffic(int cycles);
    longint      finish;
    logic [31:0] data;
    finish = edge_count + cycles;
    while (edge_count < finish) begin
      case (rng.below(4))
        0:       write_register(ADDR_CREDIT_WAIT, 32'(rng.range(0, 48)));
        1:       read_register(ADDR_CORE_STATUS, data);
        2:       read_register(ADDR_DROP_DISABLED, data);
        default: read_register(8'(ADDR_CORE_STATUS + 4 * rng.below(8)), data);
      endcase
    end
  endtask

  // A core reset alone in mid-traffic, released with a CORE_STATUS read and
  // an inbound beat waiting. The controllers that the new enables leave out
  // are fused off from the reset on.
  task automatic enable_core_reset(logic [CHANNELS-1:0] enables);
    register_access after;
    int             waited;
    if (channel_enable !== enables)
      sb.error($sformatf("CHANNEL_ENABLE holds %h ahead of a core reset for %h", channel_enable, enables));
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    core_resets++;
    dead = ~enables;
    $display("core reset at %0.3f ns for enables %h, %0d flits in", $realtime, enables, sb.flits_in);
    repeat (rng.range(2, 5)) @(posedge clk_reg);

    after = new(1'b0, ADDR_CORE_STATUS, '0);
    @(posedge clk_reg);
    #9.0;
    register_start(after);
    core_release_request = 1;
    register_wait(after);
    waited = 0;
    while (!rd_ready_judged && waited < CONFIG_LOAD_CYCLES + 4) begin
      @(posedge clk_reg);
      waited++;
    end
    if (!rx_running) sb.error("d2d_rx_ready did not rise after the core reset");
    $display("d2d_rx_ready rose %0d cycles after the release, chN_rd_ready %0d cycles after it",
             load_edge - release_edge, rd_ready_rise + release_edge + 1 - load_edge);
  endtask

  // The middle write is to a disabled channel and keeps its two data slots,
  // so the last write owns the two after them.
  task automatic straddle_case(int first, int middle, int last, bit in_slot);
    flit      item;
    request_t value;
    item  = source.blank();
    value = source.request(OP_WRITE, first);
    item.put(0, 0, value);
    source.take(value);
    item.put(in_slot ? 1 : 0, 1, source.request(OP_WRITE, middle));
    value = source.request(OP_WRITE, last);
    item.put(in_slot ? 1 : 0, 2, value);
    source.take(value);
    for (int slot = 1 + in_slot; slot <= 6 + in_slot; slot++) item.mark_data(slot, rng.beat());
    send_expect_line(item, last, 5 + in_slot, 6 + in_slot, "write after one to a disabled channel");
  endtask

  // Random traffic to all 12 channels with some disabled, their controllers
  // fused off.
  task automatic test_disabled();
    logic [CHANNELS-1:0] enables;
    int                  cycles;
    int                  first;
    int                  middle;
    int                  last;
    require_revision_2();
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 5000;
    enables = given_enables();
    expect_enables(enables, "after power-on");

    // dropped writes between accepted ones, in the header and in a slot
    first  = pick_channel_of(enables);
    middle = pick_channel_of(~enables);
    last   = pick_channel_of(enables & ~(CHANNELS'(1) << first));
    straddle_case(first, middle, last, 0);
    straddle_case(last, middle, first, 1);
    wait_edges(20);
    expect_register(ADDR_DROP_DISABLED, 2, "two writes to a disabled channel");
    expect_register(ADDR_DROP_ORPHAN, 0, "two writes to a disabled channel");

    // more requests to one disabled channel than it has credits
    send(source.structured(0, 23, middle));
    wait_edges(20);
    expect_register(ADDR_DROP_DISABLED, 25, "a flit of 23 requests to a disabled channel");
    expect_register(ADDR_DROP_CREDIT, 0, "a flit of 23 requests to a disabled channel");

    channel_traffic();
    enable_register_traffic(cycles);
    drain("after the traffic with disabled channels");
    $display("%0d requests dropped for disabled channels, %0d flits with a disabled write between accepted writes",
             sb.drop_disabled, straddled_flits);
    if (sb.drop_disabled < 200 || straddled_flits < 40)
      sb.error("too few requests to disabled channels");
    read_all_registers(1);
  endtask

  // A write to CHANNEL_ENABLE in mid-traffic changes nothing until the next
  // core reset, nor do the loads that later writes send.
  task automatic test_enable_write();
    logic [CHANNELS-1:0] enables;
    logic [CHANNELS-1:0] next;
    logic [31:0]         data;
    require_revision_2();
    enables = given_enables();
    next    = 12'hBEF;
    expect_enables(enables, "after power-on");
    channel_traffic();
    enable_register_traffic(1500);

    write_register(ADDR_CHANNEL_ENABLE, {20'hFFFFF, next});
    read_register(ADDR_CHANNEL_ENABLE, data);
    expect_enables(enables, "after the write");
    enable_register_traffic(1500);
    write_register(ADDR_CREDIT_WAIT, 32'd24);
    repeat (CONFIG_LOAD_CYCLES + 2) @(posedge clk_reg);
    expect_enables(enables, "after a later load");

    enable_core_reset(next);
    expect_enables(next, "after the core reset");
    enable_register_traffic(1500);
    drain("after the new enables");
    read_all_registers(1);
  endtask

  // Core resets alone in mid-traffic that change the enables, with fused-off
  // controllers offering beats from the reset on.
  task automatic test_enable_reset();
    logic [CHANNELS-1:0] next;
    require_revision_2();
    expect_enables(ENABLE_DEFAULT, "after power-on");
    channel_traffic();
    read_gap_percent = 5;
    random_reads_max = 12;
    enable_register_traffic(1200);

    next = 12'h7B7;
    write_register(ADDR_CHANNEL_ENABLE, 32'(next));
    enable_register_traffic(300);
    enable_core_reset(next);
    expect_enables(next, "after the first core reset");
    enable_register_traffic(1200);

    // the same enables again, after short resets
    for (int i = 0; i < 3; i++) begin
      wait_edges(rng.range(80, 240));
      short_core_reset(rng.range(1, 4));
    end
    expect_enables(next, "after the short core resets");
    enable_register_traffic(600);

    next = 12'hFDF;
    write_register(ADDR_CHANNEL_ENABLE, 32'(next));
    enable_core_reset(next);
    expect_enables(next, "after the second core reset");
    enable_register_traffic(1200);
    drain("after the core resets");
    read_all_registers(1);
  endtask

  // A register reset alone returns CHANNEL_ENABLE to its reset value while
  // the core keeps its enables and DROP_DISABLED.
  task automatic test_enable_reg_reset();
    logic [CHANNELS-1:0] enables;
    register_access      abandoned;
    register_access      first;
    logic [31:0]         data;
    require_revision_2();
    enables = given_enables();
    channel_traffic();
    enable_register_traffic(1500);

    abandoned = new(1'b1, ADDR_CHANNEL_ENABLE, 32'h0000_0123);
    register_start(abandoned);
    while (!reg_req) @(posedge clk_reg);
    @(posedge clk_reg);
    #3.0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    first = new(1'b0, ADDR_CHANNEL_ENABLE, '0);
    register_start(first);
    reg_release_request = 1;
    register_wait(first);
    $display("CHANNEL_ENABLE reads %h in the first cycle after the register reset", first.rdata);
    read_register(ADDR_DROP_DISABLED, data);
    repeat (CONFIG_LOAD_CYCLES + 8) @(posedge clk_reg);
    expect_enables(enables, "after the register reset");
    enable_register_traffic(1500);

    write_register(ADDR_CHANNEL_ENABLE, 32'(enables));
    enable_core_reset(enables);
    expect_enables(enables, "after the core reset");
    enable_register_traffic(1000);
    drain("after the register reset");
    read_all_registers(1);
  endtask

  // Both resets together with the core released first: the core waits for
  // the register block, takes 0xFFF and must be reset again. The other order
  // is the power-on of reset_all with +enable.
  task automatic test_power_on();
    logic [CHANNELS-1:0] enables;
    register_access      first;
    int                  waited;
    require_revision_2();
    enables = given_enables();
    expect_enables(enables, "with the register block released first");
    channel_traffic();
    enable_register_traffic(1000);
    drain("before the second power-on");

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    core_resets++;
    dead = '0;
    repeat (4) @(posedge clk_reg);
    core_release_request = 1;
    waited = 0;
    while (waited < 24) begin
      @(posedge clk_reg);
      if (rx_running) sb.error("d2d_rx_ready rose while the register block was in reset");
      waited++;
    end
    first = new(1'b0, ADDR_CORE_STATUS, '0);
    register_start(first);
    reg_release_request = 1;
    register_wait(first);
    while (!rd_ready_judged && waited < 24 + CONFIG_LOAD_CYCLES + 4) begin
      @(posedge clk_reg);
      waited++;
    end
    if (!rx_running) sb.error("d2d_rx_ready did not rise after the register block's release");
    expect_enables(enable_reset_value(revision), "with the core released first");

    // every channel works until the core is reset again
    sparse_traffic(20);
    write_register(ADDR_CHANNEL_ENABLE, 32'(enables));
    expect_enables(enable_reset_value(revision), "after CHANNEL_ENABLE is written");
    channel_traffic();
    enable_register_traffic(300);
    enable_core_reset(enables);
    expect_enables(enables, "after the core is reset again");
    enable_register_traffic(1000);
    drain("after the second power-on");
    read_all_registers(1);
  endtask

  // CHANNEL_ENABLE and CORE_STATUS readback, every enable bit both ways.
  task automatic test_enable_registers();
    logic [31:0]         data;
    logic [CHANNELS-1:0] patterns [3];
    register_access      during;
    require_revision_2();
    read_all_registers(1);
    expect_enables(ENABLE_DEFAULT, "after power-on");

    for (int bit_index = 0; bit_index < CHANNELS; bit_index++) begin
      write_register(ADDR_CHANNEL_ENABLE, ~(32'h1 << bit_index));
      read_register(ADDR_CHANNEL_ENABLE, data);
      write_register(ADDR_CHANNEL_ENABLE, 32'h1 << bit_index);
      read_register(ADDR_CHANNEL_ENABLE, data);
    end
    write_register(ADDR_CHANNEL_ENABLE, 32'hFFFF_F000);
    read_register(ADDR_CHANNEL_ENABLE, data);
    write_register(ADDR_DROP_DISABLED, 32'hFFFF_FFFF);
    write_register(ADDR_CORE_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_CREDIT_WAIT, 32'd20);
    repeat (CONFIG_LOAD_CYCLES + 2) @(posedge clk_reg);
    read_all_registers(1);
    expect_enables(ENABLE_DEFAULT, "after the register writes");

    patterns = '{12'hA5C, 12'h5A3, ENABLE_DEFAULT};
    channel_traffic();
    foreach (patterns[i]) begin
      write_register(ADDR_CHANNEL_ENABLE, 32'(patterns[i]));
      enable_register_traffic(400);
      enable_core_reset(patterns[i]);
      expect_enables(patterns[i], "after the core reset");
      enable_register_traffic(600);
    end

    // core registers read 0 in a core reset
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    core_resets++;
    repeat (3) @(posedge clk_reg);
    during = new(1'b0, ADDR_CORE_STATUS, '0);
    register_start(during);
    register_wait(during);
    read_register(ADDR_DROP_DISABLED, data);
    core_release_request = 1;
    while (!rx_running) @(posedge clk_core);
    expect_enables(ENABLE_DEFAULT, "after a core reset with the default enables");
    drain("after the register checks");
    read_all_registers(1);
  endtask

  // Every channel disabled: nothing reaches a channel port, and
  // DROP_DISABLED saturates.
  task automatic test_all_disabled();
    flit item;
    require_revision_2();
    expect_enables('0, "after power-on");
    channel_traffic();
    straddle_percent = 0;
    scatter_percent  = 50;
    enable_register_traffic(3000);
    drain("after the traffic to disabled channels");
    if (sb.all_lines.size() != 0) sb.error("a read line was taken with every channel disabled");
    foreach (lines_written[ch])
      if (lines_written[ch] != 0) sb.error($sformatf("channel %0d wrote a line while disabled", ch));

    item = source.blank();
    for (int position = 0; position < 32; position++)
      item.put(position / 4, position % 4, source.request(OP_READ, position % CHANNELS));
    for (int i = 0; i < 65536 / 32 + 2; i++) adapter_queue.push_back(item);
    while (adapter_queue.size() > 0 || rx_flit != null) @(posedge clk_core);
    drain("after the saturation flits");
    expect_register(ADDR_DROP_DISABLED, 65535, "after 65536 requests to disabled channels");
    read_all_registers(1);
  endtask

  // ==========================================================================
  // Enable write against the load
  // ==========================================================================

  // Takes the enables that CORE_STATUS shows and judges the ports recorded
  // since the load against them.
  function automatic void settle_enables(logic [CHANNELS-1:0] enables);
    if (!enables_pending) return;
    enables_pending = 0;
    sb.core_enable  = enables;
    source.disabled = ~enables;
    snapshot_enable = enables;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (enables[ch]) begin
        held_since[ch] = -1;
        continue;
      end
      if (pending_high_edge[ch] >= 0)
        sb.error($sformatf("disabled channel %0d had cmd_valid, wr_valid or rd_ready at 1 at edge %0d, after the load",
                           ch, pending_high_edge[ch]));
      if (pending_change_edge[ch] >= 0 && !held_reported[ch]) begin
        held_reported[ch] = 1;
        sb.error($sformatf("the data outputs of disabled channel %0d changed at edge %0d, held since edge %0d",
                           ch, pending_change_edge[ch], held_since[ch]));
      end
    end

    foreach (pending_edges[i])
      if (!rd_ready_judged) judge_rd_ready(pending_rd_ready[i], pending_edges[i]);
    pending_rd_ready.delete();
    pending_edges.delete();
  endfunction

  localparam int ACK_BEFORE = 0;
  localparam int ACK_WINDOW = 1;
  localparam int ACK_AFTER  = 2;

  // A core reset alone in mid-traffic, with a CHANNEL_ENABLE write that
  // starts at the given offset (ns) from the release. The enables are set
  // from CORE_STATUS, which is read before any inbound flit is sent.
  task automatic window_core_reset(real offset, output int place, output bit took_new);
    register_access      write;
    logic [CHANNELS-1:0] previous;
    logic [CHANNELS-1:0] next;
    logic [CHANNELS-1:0] taken;
    logic [31:0]         status;
    real                 release_at;
    real                 write_at;
    int                  waited;
    string               names [3];

    previous = channel_enable;
    do next = CHANNELS'(rng.next()); while (next == previous || next == '0);
    write      = new(1'b1, ADDR_CHANNEL_ENABLE, 32'(next));
    write.hold = rng.below(3);

    // reset
    generator = GENERATE_NONE;
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    core_resets++;
    repeat (2) @(posedge clk_reg);

    // The release falls at a random point of a register cycle, so that the
    // offsets do not all meet the same register edge.
    release_at = real'(rng.range(5, 195)) / 10.0 + (offset < 0.0 ? -offset : 0.0);
    write_at   = release_at + offset;
    @(posedge clk_reg);
    if (write_at < release_at) begin
      #(write_at);
      register_start(write);
      #(release_at - write_at);
      core_release_request = 1;
    end else begin
      #(release_at);
      core_release_request = 1;
      #(write_at - release_at);
      register_start(write);
    end
    register_wait(write);
    waited = 0;
    while (!rx_running && waited < CONFIG_LOAD_CYCLES + 4) begin
      @(posedge clk_reg);
      waited++;
    end
    if (!rx_running) sb.error("d2d_rx_ready did not rise after the core reset");

    // A CREDIT_WAIT write ahead of the read sends a later load, which must
    // leave the enables as the first load set them.
    write_register(ADDR_CREDIT_WAIT, 32'(credit_wait_value));
    repeat (CONFIG_LOAD_CYCLES + 2) @(posedge clk_reg);

    // where reg_ack rose
    if (enable_ack_time < release_time)
      place = ACK_BEFORE;
    else if (enable_ack_time > load_time)
      place = ACK_AFTER;
    else
      place = ACK_WINDOW;

    read_register(ADDR_CORE_STATUS, status);
    taken    = status[8 +: CHANNELS];
    took_new = taken === next;
    names    = '{"before the release", "in the window", "after d2d_rx_ready"};
    $display("CHANNEL_ENABLE %h over %h: reg_ack %0.1f ns after the release, d2d_rx_ready at %0.1f ns, %s; CORE_STATUS %h",
             next, previous, enable_ack_time - release_time, load_time - release_time, names[place], status);
    case (place)
      ACK_BEFORE: if (taken !== next)
                    sb.error($sformatf("CORE_STATUS shows enables %h after a write of %h acknowledged before the release",
                                       taken, next));
      ACK_AFTER:  if (taken !== previous)
                    sb.error($sformatf("CORE_STATUS shows enables %h after a write of %h acknowledged after d2d_rx_ready, the value before it was %h",
                                       taken, next, previous));
      default:    if (taken !== next && taken !== previous)
                    sb.error($sformatf("CORE_STATUS shows enables %h after a write in the window, neither %h before it nor %h written",
                                       taken, previous, next));
    endcase
    settle_enables(taken);
    $display("chN_rd_ready rose %0d cycles after d2d_rx_ready", rd_ready_rise + release_edge + 1 - load_edge);
  endtask

  // CHANNEL_ENABLE writes swept from well before the release to after
  // d2d_rx_ready, with traffic after each reset on the enables shown.
  task automatic test_enable_window();
    int  iterations;
    int  counts [3];
    int  window_old;
    int  window_new;
    int  place;
    bit  took_new;
    real window;
    real offset;
    require_revision_2();
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 16;
    expect_enables(ENABLE_DEFAULT, "after power-on");
    counts     = '{0, 0, 0};
    window_old = 0;
    window_new = 0;
    window     = load_time - release_time;
    enables_deferred = 1;
    channel_traffic();
    enable_register_traffic(600);

    // The sweep runs from 120 ns ahead of the release, so that the first
    // write is acknowledged before it, to 60 ns past the longest window seen.
    for (int i = 0; i < iterations; i++) begin
      offset = -120.0 + real'(i) * (window + 180.0) / real'(iterations - 1);
      window_core_reset(offset, place, took_new);
      counts[place]++;
      if (place == ACK_WINDOW && took_new) window_new++;
      if (place == ACK_WINDOW && !took_new) window_old++;
      if (load_time - release_time > window) window = load_time - release_time;

      channel_traffic();
      enable_register_traffic(rng.range(400, 700));
      expect_enables(sb.core_enable, "before the next core reset");
    end

    $display("enable writes: %0d acknowledged before the release, %0d in the window, %0d after d2d_rx_ready",
             counts[ACK_BEFORE], counts[ACK_WINDOW], counts[ACK_AFTER]);
    $display("in the window the core took the value before the write %0d times, the written value %0d times",
             window_old, window_new);
    $display("FIGURE window_before_release %0d", counts[ACK_BEFORE]);
    $display("FIGURE window_in_window %0d", counts[ACK_WINDOW]);
    $display("FIGURE window_after_ready %0d", counts[ACK_AFTER]);
    if (counts[ACK_WINDOW] == 0)
      sb.error("no CHANNEL_ENABLE write was acknowledged between the core reset release and d2d_rx_ready");
    drain("after the enable writes");
    read_all_registers(1);
  endtask

  // ==========================================================================
  // Fail-safe enable (revision 3)
  // ==========================================================================

  task automatic require_revision_3();
    while (revision == 0) @(posedge clk_reg);
    if (revision != 3) begin
      sb.error($sformatf("test %s needs revision 3, the unit is revision %0d", test_name, revision));
      finish_run();
    end
  endtask

  // Every request dropped, nothing taken from the controllers
  task automatic expect_all_dropped(longint dropped_before, int returned_before, string what);
    logic [31:0] data;
    read_register(ADDR_DROP_DISABLED, data);
    if (data !== 32'(sb.drop_disabled))
      sb.error($sformatf("%s: DROP_DISABLED reads %0d, %0d requests went to disabled channels", what, data, sb.drop_disabled));
    if (sb.drop_disabled - dropped_before < 50)
      sb.error($sformatf("%s: only %0d requests were sent", what, sb.drop_disabled - dropped_before));
    if (sb.all_lines.size() != returned_before)
      sb.error($sformatf("%s: %0d read lines were taken from disabled controllers", what, sb.all_lines.size() - returned_before));
    foreach (lines_written[ch])
      if (lines_written[ch] != 0) sb.error($sformatf("%s: channel %0d wrote a line while disabled", what, ch));
    for (int ch = 0; ch < CHANNELS; ch++)
      if (rd_ready_seen[ch]) sb.error($sformatf("%s: ch%0d_rd_ready rose", what, ch));
  endtask

  // No write at power-on, every controller fused off and driving unknowns
  task automatic test_failsafe_power_on();
    require_revision_3();
    if (!$test$plusargs("unwritten") || dead != '1)
      sb.error("failsafe_power_on needs +unwritten and no +enable");
    rd_ready_seen = '0;
    expect_enables('0, "after power-on with no write");
    expect_register(ADDR_CHANNEL_ENABLE, 0, "after power-on with no write");
    channel_traffic();
    enable_register_traffic(2500);
    drain("with every channel disabled");
    expect_all_dropped(0, 0, "with every channel disabled");
    expect_enables('0, "after the traffic");
    $display("FIGURE failsafe_dropped %0d", sb.drop_disabled);
  endtask

  // Core released before the write, then written, then reset
  task automatic test_failsafe_late_write();
    logic [CHANNELS-1:0] enables;
    require_revision_3();
    enables = given_enables();
    rd_ready_seen = '0;
    expect_enables('0, "after a release with no write");
    channel_traffic();
    enable_register_traffic(1200);
    drain("before the write");
    expect_all_dropped(0, 0, "before the write");

    write_register(ADDR_CHANNEL_ENABLE, 32'(enables));
    channel_traffic();
    enable_register_traffic(800);
    drain("after the write");
    expect_enables('0, "after the write, before the core reset");
    expect_all_dropped(0, 0, "after the write");

    channel_traffic();
    enable_core_reset(enables);
    expect_enables(enables, "after the core reset");
    enable_register_traffic(1500);
    drain("on the written enables");
    if (sb.all_lines.size() == 0) sb.error("no read line came back on the written enables");
    $display("FIGURE failsafe_lines_after_reset %0d", sb.all_lines.size());
  endtask

  // A register reset alone in mid-traffic, then a core reset, with or
  // without a write between them (+rewrite=VALUE)
  task automatic test_failsafe_reg_reset();
    logic [CHANNELS-1:0] enables;
    logic [CHANNELS-1:0] next;
    logic [31:0]         rewrite;
    logic [31:0]         data;
    register_access      first;
    int                  lines_before_reset;
    require_revision_3();
    enables = given_enables();
    next    = $value$plusargs("rewrite=%h", rewrite) ? rewrite[CHANNELS-1:0] : '0;
    expect_enables(enables, "after power-on");
    channel_traffic();
    enable_register_traffic(1000);

    // register reset in mid-traffic
    @(posedge clk_reg);
    #4.0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    first = new(1'b0, ADDR_CHANNEL_ENABLE, '0);
    register_start(first);
    reg_release_request = 1;
    register_wait(first);
    if (first.rdata !== 32'h0) sb.error($sformatf("CHANNEL_ENABLE reads %h after the register reset", first.rdata));
    repeat (CONFIG_LOAD_CYCLES + 8) @(posedge clk_reg);
    expect_enables(enables, "after the register reset alone");
    enable_register_traffic(1000);

    if (next != '0) write_register(ADDR_CHANNEL_ENABLE, 32'(next));
    enable_core_reset(next);
    expect_enables(next, "after the core reset");
    rd_ready_seen      = '0;
    lines_before_reset = sb.all_lines.size();
    enable_register_traffic(1200);
    drain("after the core reset");
    read_register(ADDR_DROP_DISABLED, data);
    if (next == '0 && (sb.all_lines.size() != lines_before_reset || rd_ready_seen != '0))
      sb.error("a read port was used after the core reset with every channel disabled");
    if (next != '0 && sb.all_lines.size() == lines_before_reset)
      sb.error("no read line came back on the written enables");
    $display("FIGURE failsafe_enables_after_reset %h", next);
  endtask

  // Reset values at power-on and after a register reset alone
  task automatic test_failsafe_registers();
    logic [CHANNELS-1:0] enables;
    register_access      first;
    require_revision_3();
    enables = 12'h5A6;
    read_all_registers(1);
    expect_register(ADDR_ID, 32'h4346_5503, "after power-on");
    expect_register(ADDR_CHANNEL_ENABLE, 0, "after power-on");
    expect_enables('0, "after power-on with no write");

    write_register(ADDR_CHANNEL_ENABLE, 32'hFFFF_F000 | 32'(enables));
    expect_register(ADDR_CHANNEL_ENABLE, int'(enables), "after a write");
    enable_core_reset(enables);
    expect_enables(enables, "after the core reset");

    @(posedge clk_reg);
    #7.0;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    first = new(1'b0, ADDR_ID, '0);
    register_start(first);
    reg_release_request = 1;
    register_wait(first);
    if (first.rdata !== 32'h4346_5503) sb.error($sformatf("ID reads %h in the first access after the register reset", first.rdata));
    expect_register(ADDR_CHANNEL_ENABLE, 0, "after the register reset");
    repeat (CONFIG_LOAD_CYCLES + 8) @(posedge clk_reg);
    expect_enables(enables, "after the register reset");
    read_all_registers(1);
    $display("FIGURE failsafe_register_resets 1");
  endtask

  // Register resets just after a core release with no write. The core can
  // then load the register block's reset configuration, which must carry no
  // enable.
  task automatic test_failsafe_load_race();
    int  iterations;
    real offset;
    require_revision_3();
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 12;
    rd_ready_seen = '0;
    expect_enables('0, "after power-on with no write");
    channel_traffic();
    for (int i = 0; i < iterations; i++) begin
      enable_register_traffic(rng.range(100, 300));
      @(posedge clk_core);
      #0.2;
      rst_core_n = 1'b0;
      core_resets++;
      repeat (rng.range(2, 4)) @(posedge clk_reg);
      core_release_request = 1;
      while (!rst_core_n) @(posedge clk_core);
      offset = real'(rng.range(0, 600)) / 10.0;
      #(offset);
      rst_reg_n = 1'b0;
      repeat (rng.range(1, 3)) @(posedge clk_reg);
      reg_release_request = 1;
      repeat (CONFIG_LOAD_CYCLES + 8) @(posedge clk_reg);
      if (!rx_running) sb.error("d2d_rx_ready did not rise after the core reset");
      expect_enables('0, $sformatf("register reset %0.1f ns after the core release", offset));
    end
    drain("after the register resets");
    expect_all_dropped(0, 0, "after the register resets");
    $display("FIGURE failsafe_load_races %0d", iterations);
  endtask

  // ==========================================================================
  // Short core resets against the register crossings
  // ==========================================================================

  // A random point inside a clk_core cycle, in ns from the edge that starts
  // it. It never falls on the clock's other edge, so that the bench's own
  // processes at that edge see a settled rst_core_n.
  function automatic realtime cycle_point();
    int period_ps;
    int point_ps;
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    point_ps  = rng.range(1, period_ps - 2);
    while (point_ps == $rtoi(core_high * 1000.0 + 0.5) || point_ps == $rtoi(core_low * 1000.0 + 0.5)) point_ps++;
    return real'(point_ps) / 1000.0;
  endfunction

  // Asserts rst_core_n now, holds it for the given number of rising clk_core
  // edges and returns at its release, with the time of the first edge.
  task automatic core_reset_pulse(int edges, output realtime first_edge);
    rst_core_n = 1'b0;
    core_resets++;
    @(posedge clk_core);
    first_edge = $realtime;
    repeat (edges - 1) @(posedge clk_core);
    core_release_request = 1;
    @(posedge rst_core_n);
  endtask

  // Cycles from the last core release to the clk_core falling edge that
  // first sees d2d_rx_ready, or -1 if it has not risen within 16 clk_reg
  // cycles.
  task automatic wait_core_load(output int cycles);
    realtime limit;
    limit  = release_time + CONFIG_LOAD_CYCLES * 20.0 + 2.0 * core_period;
    cycles = 0;
    while (d2d_rx_ready !== 1'b1 && $realtime < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (d2d_rx_ready !== 1'b1) cycles = -1;

    // The bench records the load in its own process at the same falling
    // edge, so this waits for it.
    @(posedge clk_core);
  endtask

  function automatic logic [31:0] running_status();
    return revision >= 2 ? {12'h0, sb.core_enable, 8'h01} : 32'h1;
  endfunction

  // Two short core resets, the second falling inside the given cycle after
  // the first release. Returns the cycles from the first release to
  // d2d_rx_ready if it rose before the second reset, or -1, and the same for
  // the second release.
  task automatic reset_near_load(int cycle, int edges, output int first_load, output int load);
    realtime     first_edge;
    realtime     released;
    realtime     fall;
    longint      first_release;
    string       place;
    logic [31:0] status;

    @(posedge clk_core);
    #(cycle_point());
    core_reset_pulse(rng.range(1, 3), first_edge);
    released      = $realtime;
    first_release = release_edge;

    #(cycle * core_period + cycle_point());
    fall       = $realtime;
    first_load = enables_loaded && load_edge > first_release ? int'(load_edge - first_release) : -1;
    if (first_load >= 0)
      place = $sformatf("%0d cycles after d2d_rx_ready rose", cycle - first_load);
    else
      place = "before d2d_rx_ready rose";
    core_reset_pulse(edges, first_edge);

    wait_core_load(load);
    if (sb.verbose)
      $display("core reset of %0d edges in cycle %0d after a release, %s: d2d_rx_ready %0d cycles after its release",
               edges, cycle, place, load);
    if (load < 0) begin
      sb.error($sformatf("d2d_rx_ready did not rise within %0d register cycles of a core release, after a core reset of %0d edges that fell %0.3f ns (cycle %0d) after an earlier release, %s",
                         CONFIG_LOAD_CYCLES, edges, fall - released, cycle, place));
      return;
    end
    read_register(ADDR_CORE_STATUS, status);
    if (status[0] !== 1'b1)
      sb.error($sformatf("CORE_STATUS reads %h after d2d_rx_ready rose, a core reset of %0d edges %0d cycles after an earlier release, %s",
                         status, edges, cycle, place));
  endtask

  // Second core resets swept cycle by cycle across the configuration load
  // that follows a first one, each with every length
  task automatic test_reset_near_load();
    realtime first_edge;
    int      load;
    int      load_max;
    int      last;
    int      first_load;
    int      load_min;
    int      lengths [$];
    int      trials;
    int      late_trials;

    report_loads = 0;

    // undisturbed loads, each well after the last
    load_max = 0;
    repeat (8) begin
      repeat (4) @(posedge clk_reg);
      wait_edges(rng.range(0, 30));
      #(cycle_point());
      core_reset_pulse(rng.range(1, 3), first_edge);
      wait_core_load(load);
      if (load < 0) sb.error("d2d_rx_ready did not rise within 16 register cycles of a lone core reset");
      if (load > load_max) load_max = load;
    end
    $display("d2d_rx_ready rose up to %0d cycles after a lone core reset", load_max);

    // The sweep ends 20 cycles after the latest rise seen so far, first
    // loads of the sweep included.
    trials      = 0;
    late_trials = 0;
    load_min    = load_max;
    for (int cycle = 0; cycle <= load_max + 20; cycle++) begin
      lengths = '{1, 2, 3};
      rng.shuffle(lengths);
      foreach (lengths[i]) begin
        reset_near_load(cycle, lengths[i], first_load, load);
        trials++;
        if (first_load >= 0) late_trials++;
        if (first_load > load_max) load_max = first_load;
        if (load >= 0 && load < load_min) load_min = load;
        if (load > load_max) load_max = load;
      end
      last = cycle;
    end
    $display("second core resets from cycle 0 to %0d after the first release, d2d_rx_ready %0d to %0d cycles after a release",
             last, load_min, load_max);
    $display("FIGURE reload_trials %0d", trials);
    $display("FIGURE reload_trials_after_ready %0d", late_trials);
    if (late_trials == 0) sb.error("no second core reset came after d2d_rx_ready rose");
    report_loads = 1;
  endtask

  // where a core reset falls against a read
  localparam int READ_IN_RESET    = 0;
  localparam int READ_AFTER_RESET = 1;
  localparam int RESET_IN_READ    = 2;
  localparam int RESET_BORDER     = 3;
  localparam int RESET_LAST_TWO   = 4;
  localparam int RESET_AFTER_ACK  = 5;

  // One read of a core register holding the given value, with a core reset
  // whose first clk_core edge is the given number of cycles after the first
  // edge that sees reg_req. Returns where the reset fell and the register
  // cycles that the read took.
  task automatic reset_in_read(logic [7:0] address, logic [31:0] value, int point, int edges,
                               output int place, output int cycles);
    register_access read;
    realtime        request_time;
    realtime        target;
    realtime        fall;
    realtime        first_edge;
    realtime        released;
    realtime        border;
    int             load;
    bit             allowed;
    string          names [6];

    read = new(1'b0, address, '0);
    @(posedge clk_reg);
    request_time = $realtime + 10.0;
    register_start(read);
    @(posedge clk_core);
    target = $realtime + ($ceil((request_time - $realtime) / core_period) + real'(point)) * core_period;
    fall   = target - core_period + cycle_point();
    if (fall > $realtime) #(fall - $realtime);
    core_reset_pulse(edges, first_edge);
    released = $realtime;
    wait_core_load(load);
    if (load < 0)
      sb.error($sformatf("d2d_rx_ready did not rise within %0d register cycles of a core reset in a read of %h",
                         CONFIG_LOAD_CYCLES, address));
    register_wait(read);

    // The last two clk_reg cycles begin two cycles ahead of the reg_ack edge.
    border = read.ack_time - 40.0;
    if (fall <= request_time && released > request_time)
      place = READ_IN_RESET;
    else if (released <= request_time)
      place = READ_AFTER_RESET;
    else if (first_edge < border - core_period)
      place = RESET_IN_READ;
    else if (first_edge <= border + core_period)
      place = RESET_BORDER;
    else if (first_edge < read.ack_time)
      place = RESET_LAST_TWO;
    else
      place = RESET_AFTER_ACK;

    // A read that starts between the release and the load may see the load.
    case (place)
      READ_IN_RESET, RESET_IN_READ: allowed = read.rdata === 32'h0;
      READ_AFTER_RESET:             allowed = read.rdata === 32'h0 || (address == ADDR_CORE_STATUS && read.rdata === value);
      RESET_BORDER:                 allowed = read.rdata === 32'h0 || read.rdata === value;
      default:                      allowed = read.rdata === value;
    endcase
    cycles = read.cycles;
    names  = '{"in the core reset", "after the core reset, before the load", "early in the read", "at the start of the last two register cycles",
               "in the last two register cycles", "after reg_ack"};
    if (sb.verbose)
      $display("register %h reads %h after %0d register cycles, a core reset of %0d edges from %0.3f ns before reg_ack rose, %s",
               address, read.rdata, read.cycles, edges, read.ack_time - first_edge, names[place]);
    if (!allowed)
      sb.error($sformatf("register %h reads %h, holding %h, a core reset of %0d edges from %0.3f ns before reg_ack rose, %s",
                         address, read.rdata, value, edges, read.ack_time - first_edge, names[place]));
  endtask

  // Sends the given number of flits and lets the count settle with the link
  // quiet
  task automatic count_flits(int flits);
    repeat (flits) adapter_queue.push_back(source.blank());
    while (adapter_queue.size() > 0 || rx_flit != null) @(posedge clk_core);
    wait_edges(20);
  endtask

  // Core resets swept cycle by cycle across core register reads, from
  // before reg_req to after reg_ack
  task automatic test_reset_in_read();
    register_access read;
    realtime        request_time;
    int             read_cycles;
    int             first;
    int             last;
    int             window;
    int             shift;
    int             flits;
    int             place;
    int             cycles;
    int             cycles_max;
    logic [31:0]    status;
    int             status_counts [6];
    int             counter_counts [6];

    report_loads = 0;
    foreach (status_counts[i]) begin
      status_counts[i]  = 0;
      counter_counts[i] = 0;
    end

    // undisturbed reads
    status      = running_status();
    read_cycles = 0;
    cycles_max  = 0;
    repeat (6) begin
      read = new(1'b0, ADDR_CORE_STATUS, '0);
      @(posedge clk_reg);
      request_time = $realtime + 10.0;
      register_start(read);
      register_wait(read);
      if (read.rdata !== status) sb.error($sformatf("CORE_STATUS reads %h, expected %h", read.rdata, status));
      if ($rtoi((read.ack_time - request_time) / core_period) > read_cycles)
        read_cycles = $rtoi((read.ack_time - request_time) / core_period);
      wait_edges(rng.range(0, 30));
    end
    first  = -4;
    last   = read_cycles + 4;
    window = $rtoi(60.0 / core_period) + 4;
    shift  = rng.below(3);
    $display("reg_ack rises up to %0d cycles after reg_req, core resets swept from cycle %0d to %0d",
             read_cycles, first, last);

    for (int point = first; point <= last; point++) begin
      reset_in_read(ADDR_CORE_STATUS, status, point, 1 + (point - first + shift) % 3, place, cycles);
      status_counts[place]++;
      if (cycles > cycles_max) cycles_max = cycles;

      // The counter's reads cover the last three register cycles of the read
      // and the cycles after reg_ack.
      if (point > last - window) begin
        flits = rng.range(20, 40);
        count_flits(flits);
        reset_in_read(ADDR_FLITS_IN, 32'(flits), point, 1 + (point - first + shift + 1) % 3, place, cycles);
        counter_counts[place]++;
        if (cycles > cycles_max) cycles_max = cycles;
      end
    end
    $display("FIGURE read_reset_trials %0d", last - first + 1 + window);
    $display("FIGURE read_reset_last_two %0d", status_counts[RESET_LAST_TWO] + counter_counts[RESET_LAST_TWO]);
    $display("CORE_STATUS reads: %0d in the reset, %0d before the load, %0d early, %0d at the border, %0d in the last two cycles, %0d after reg_ack",
             status_counts[0], status_counts[1], status_counts[2], status_counts[3], status_counts[4], status_counts[5]);
    $display("FLITS_IN reads: %0d early, %0d at the border, %0d in the last two cycles, %0d after reg_ack",
             counter_counts[2], counter_counts[3], counter_counts[4], counter_counts[5]);
    $display("core register reads took up to %0d register cycles", cycles_max);
    if (cycles_max > CORE_ACK_CYCLES)
      sb.error($sformatf("a core register read took %0d register cycles, the limit is %0d", cycles_max, CORE_ACK_CYCLES));
    if (status_counts[RESET_LAST_TWO] == 0 || counter_counts[RESET_LAST_TWO] == 0)
      sb.error("no core reset began in the last two register cycles of a read");
    report_loads = 1;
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
    $display("port digest %h", port_digest);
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
      "disabled":         test_disabled();
      "enable_write":     test_enable_write();
      "enable_reset":     test_enable_reset();
      "enable_reg_reset": test_enable_reg_reset();
      "power_on":         test_power_on();
      "enable_registers": test_enable_registers();
      "all_disabled":     test_all_disabled();
      "enable_window":    test_enable_window();
      "failsafe_power_on":  test_failsafe_power_on();
      "failsafe_late_write": test_failsafe_late_write();
      "failsafe_reg_reset": test_failsafe_reg_reset();
      "failsafe_registers": test_failsafe_registers();
      "failsafe_load_race": test_failsafe_load_race();
      "reset_near_load":    test_reset_near_load();
      "reset_in_read":      test_reset_in_read();
      default:        sb.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
