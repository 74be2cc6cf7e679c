// Scan shift testbench for the agr netlist
`timescale 1ns/1ps
module scan_shift_sim_tb;

  // Chain lengths and output parity, written from the flow's chain list
  `include "chains.vh"

  localparam int CYCLES = 2 * MAX_LENGTH + 16;

  logic        eng_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  agr dut (
    .eng_clk    (eng_clk),
    .eng_rst_n  (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .arr0_valid (1'b0),
    .arr0_data  (128'd0),
    .arr1_valid (1'b0),
    .arr1_data  (128'd0),
    .arr2_valid (1'b0),
    .arr2_data  (128'd0),
    .arr3_valid (1'b0),
    .arr3_data  (128'd0),
    .req_ready  (1'b0),
    .rel_ready  (1'b0),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1)
  );

  // Both clock pins carry the 100 MHz tester clock in phase
  always #5 eng_clk = ~eng_clk;
  always #5 hclk = ~hclk;

  bit          pattern [CHAINS][CYCLES + 1];
  int          compared [CHAINS];
  int          misses [CHAINS];
  int          total_misses;
  logic [31:0] state;
  bit          expected;

  // Pattern from a fixed xorshift sequence, so every run shifts the same bits
  initial begin
    state = 32'h2545f491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      compared[chain] = 0;
      misses[chain] = 0;
    end
  end

  // Bit t enters at rising edge t and leaves chain c after edge t + length - 1
  initial begin
    @(negedge eng_clk);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge eng_clk);
      @(negedge eng_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain] + 1] ^ CHAIN_OUT_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (misses[chain] <= 3) begin
              $display("MISS chain %0d cycle %0d: scan_out %b, expected %b (bit shifted in at cycle %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - CHAIN_LENGTH[chain] + 1);
            end
          end
        end
      end
    end

    // Summary
    total_misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  bits compared %4d  misses %4d", chain, CHAIN_LENGTH[chain],
               compared[chain], misses[chain]);
      total_misses += misses[chain];
      if (compared[chain] < CHAIN_LENGTH[chain]) begin
        $display("MISS chain %0d: only %0d bits compared", chain, compared[chain]);
        total_misses++;
      end
    end
    if (total_misses == 0) begin
      $display("scan_shift_sim: PASS, %0d chains, %0d shift cycles", CHAINS, CYCLES);
      $finish;
    end else begin
      $display("scan_shift_sim: FAIL, %0d misses", total_misses);
      $fatal(1, "scan shift misses");
    end
  end

endmodule
