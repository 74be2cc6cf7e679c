// Four-state check of the agr control outputs after reset
`timescale 1ns/1ps
module xprop_sim_tb;

  reg eng_clk = 1'b0;
  reg hclk = 1'b0;
  reg eng_rst_n = 1'b0;
  reg hresetn = 1'b0;

  reg [11:0] haddr = 12'd0;
  reg [1:0]  htrans = 2'd0;
  reg        hsel = 1'b0;
  reg        hwrite = 1'b0;
  reg [2:0]  hsize = 3'd0;

  wire [3:0]  arr_ready;
  wire        req_valid;
  wire        rel_valid;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire [15:0] scan_out;
  wire [255:0] req_data;
  wire [31:0]  rel_data;

  // Single-slave bus: hready follows hreadyout, and an unknown reads as 1 so
  // that the input stays known while the check reports the output.
  wire hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  agr dut (
    .eng_clk    (eng_clk),
    .eng_rst_n  (eng_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .arr0_valid (1'b0),
    .arr0_ready (arr_ready[0]),
    .arr0_data  (128'd0),
    .arr1_valid (1'b0),
    .arr1_ready (arr_ready[1]),
    .arr1_data  (128'd0),
    .arr2_valid (1'b0),
    .arr2_ready (arr_ready[2]),
    .arr2_data  (128'd0),
    .arr3_valid (1'b0),
    .arr3_ready (arr_ready[3]),
    .arr3_data  (128'd0),
    .req_valid  (req_valid),
    .req_ready  (1'b0),
    .req_data   (req_data),
    .rel_valid  (rel_valid),
    .rel_ready  (1'b0),
    .rel_data   (rel_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (32'd0),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq)
  );

  // Clocks, asynchronous to each other
  always #0.625 eng_clk = ~eng_clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // Checks after each synchronizer has released its domain
  reg     eng_released = 1'b0;
  reg     fab_released = 1'b0;
  integer eng_checked = 0;
  integer fab_checked = 0;
  integer misses = 0;

  always @(negedge eng_clk) begin
    if (dut.eng_rst === 1'b0) begin
      eng_released = 1'b1;
    end
    if (eng_released) begin
      eng_checked = eng_checked + 1;
      if ((^{arr_ready, req_valid, rel_valid}) === 1'bx) begin
        misses = misses + 1;
        if (misses <= 10) begin
          $display("MISS %0.3f ns: arr_ready %b req_valid %b rel_valid %b", $realtime, arr_ready, req_valid,
                   rel_valid);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (dut.fab_rst === 1'b0) begin
      fab_released = 1'b1;
    end
    if (fab_released) begin
      fab_checked = fab_checked + 1;
      if ((^{hreadyout, hresp, irq}) === 1'bx) begin
        misses = misses + 1;
        if (misses <= 10) begin
          $display("MISS %0.3f ns: hreadyout %b hresp %b irq %b", $realtime, hreadyout, hresp, irq);
        end
      end
    end
  end

  // One read of ID
  localparam [31:0] ID_VALUE = 32'h41475201;

  reg [31:0] read_data;
  reg        read_error;
  integer    wait_cycles;

  task ahb_read;
    input [11:0] address;
    begin
      @(negedge hclk);
      hsel   = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize  = 3'b010;
      haddr  = address;
      @(negedge hclk);
      while (hreadyout !== 1'b1) begin
        @(negedge hclk);
      end
      hsel   = 1'b0;
      htrans = 2'b00;
      @(negedge hclk);
      wait_cycles = 0;
      while (hreadyout !== 1'b1 && wait_cycles < 200) begin
        wait_cycles = wait_cycles + 1;
        @(negedge hclk);
      end
      read_data  = hrdata;
      read_error = hresp;
    end
  endtask

  initial begin
    // Both resets for ten hclk cycles, released apart and off the clock edges
    #25.1;
    eng_rst_n = 1'b1;
    #3.3;
    hresetn = 1'b1;

    // Past the crossing handshake, which takes at most 16 hclk cycles
    repeat (40) @(negedge hclk);
    ahb_read(12'h000);
    if (wait_cycles >= 200) begin
      misses = misses + 1;
      $display("MISS read of ID never completed");
    end else if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
      misses = misses + 1;
      $display("MISS read of ID gave %h with hresp %b", read_data, read_error);
    end else begin
      $display("read of ID gave %h, OKAY", read_data);
    end

    repeat (100) @(negedge hclk);
    if (!eng_released || !fab_released) begin
      misses = misses + 1;
      $display("MISS a reset synchronizer never released (engine %b, fabric %b)", eng_released, fab_released);
    end
    $display("checked %0d eng_clk and %0d hclk cycles after release", eng_checked, fab_checked);
    if (misses == 0) begin
      $display("xprop_sim: PASS");
    end else begin
      $display("xprop_sim: FAIL, %0d misses", misses);
    end
    $finish;
  end

endmodule
