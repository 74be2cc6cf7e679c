// Reset pin to a synchronous active-high reset
module agr_reset_sync (
  input  wire clk,
  input  wire rst_n_pin,
  input  wire test_mode,
  output wire rst
);

  reg stage1_q;
  reg stage2_q;

  // Assertion and release both pass the two flops, so every output changes
  // just after a clock edge.
  always @(posedge clk) begin
    stage1_q <= rst_n_pin;
    stage2_q <= stage1_q;
  end

  // Scan capture drives the reset straight from the pin
  assign rst = test_mode ? ~rst_n_pin : ~stage2_q;

endmodule
