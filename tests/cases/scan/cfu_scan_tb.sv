// ============================================================================
// cfu_scan_tb.sv : shift test of the 20 scan chains
// ============================================================================

`timescale 1ns/1ps

module cfu_scan_tb;

  localparam int  CHAINS = 20;
  localparam real PERIOD = 10.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core     = 1'b0;
  logic         clk_reg      = 1'b0;
  logic         scan_clk     = 1'b0;
  logic         rst_core_n   = 1'b1;
  logic         rst_reg_n    = 1'b1;
  logic         scan_mode    = 1'b1;
  logic         scan_en      = 1'b1;
  logic [19:0]  scan_in      = '0;
  logic [19:0]  scan_out;

  logic         d2d_rx_valid = 1'b0;
  logic         d2d_rx_ready;
  logic [255:0] d2d_rx_data  = '0;
  logic         d2d_tx_valid;
  logic         d2d_tx_ready = 1'b0;
  logic [255:0] d2d_tx_data;

  logic         reg_req      = 1'b0;
  logic         reg_write    = 1'b0;
  logic [7:0]   reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

`define CFU_CHANNEL(n) \
  logic         ch``n``_cmd_valid; \
  logic         ch``n``_cmd_ready = 1'b0; \
  logic [47:0]  ch``n``_cmd_data; \
  logic         ch``n``_wr_valid; \
  logic         ch``n``_wr_ready  = 1'b0; \
  logic [127:0] ch``n``_wr_data; \
  logic         ch``n``_wr_last; \
  logic         ch``n``_rd_valid  = 1'b0; \
  logic         ch``n``_rd_ready; \
  logic [127:0] ch``n``_rd_data   = '0; \
  logic [7:0]   ch``n``_rd_tag    = '0;

  `CFU_CHANNEL(0)
  `CFU_CHANNEL(1)
  `CFU_CHANNEL(2)
  `CFU_CHANNEL(3)
  `CFU_CHANNEL(4)
  `CFU_CHANNEL(5)
  `CFU_CHANNEL(6)
  `CFU_CHANNEL(7)
  `CFU_CHANNEL(8)
  `CFU_CHANNEL(9)
  `CFU_CHANNEL(10)
  `CFU_CHANNEL(11)

`undef CFU_CHANNEL

  cfu dut (.*);

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  // +length0=N to +length19=N, counted from the chain file of the layout
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) length[chain] = 0;
      if (length[chain] <= 0) $error("no length for chain %0d", chain);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own pseudo-random bit stream, so that a chain that
  // is swapped with another or shortened gives back the wrong bits.
  function automatic bit pattern(int chain, int index);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B) ^ (32'(index) * 32'hC2B2_AE35);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Every flop of the chain stores the inverse of its predecessor, since the
  // scan flops have only QN, so a chain of odd length inverts the stream.
  int checked    [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
    end
    #(PERIOD / 2.0);

    // cycle k drives bit k while the clock is low and expects bit k - length
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        bit expected;
        index = cycle - length[chain];
        if (index >= 0 && index < length[chain]) begin
          expected = pattern(chain, index) ^ bit'(length[chain] & 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: bit %0d of the pattern came out as %b, expected %b",
                       chain, index, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 2.0);
      scan_clk = 1'b1;
      #(PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %4d bits checked, %4d wrong", chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != length[chain] || length[chain] <= 0) failed++;
    end
    if (failed == 0) $display("SCAN PASS");
    else $error("SCAN FAIL: %0d of %0d chains did not give back their pattern", failed, CHAINS);
    $finish;
  end

endmodule
