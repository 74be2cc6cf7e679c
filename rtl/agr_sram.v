// Single-port SRAM wrapper: macro choice by size, scan bypass
module agr_sram #(
  parameter DEPTH = 256,
  parameter WIDTH = 64,
  parameter ADDR  = 8
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             test_mode,
  input  wire             ce,
  input  wire             we,
  input  wire [ADDR-1:0]  addr,
  input  wire [WIDTH-1:0] wdata,
  output wire [WIDTH-1:0] rdata
);

  wire [WIDTH-1:0] macro_rdata;
  reg  [WIDTH-1:0] bypass_q;

  // The macro is idle during shift
  wire macro_ce = ce & ~scan_en;

  // In test mode the read data comes from the registered write data, so the
  // logic behind the macro is controllable in capture.
  wire bypass_clk;

  // The register also loads on functional writes. A gate held off by
  // test_mode alone would leave these flops with no clock in functional
  // mode, and the scan paths through them unconstrained there.
  wire bypass_load = test_mode | (ce & we);

  agr_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (bypass_load),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always @(posedge bypass_clk) begin
    bypass_q <= wdata;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

  generate
    if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 34) begin : g_256x34
      fakeram7_256x34 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
      );
    end else if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
      );
    end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
      );
    end
  endgenerate

endmodule
