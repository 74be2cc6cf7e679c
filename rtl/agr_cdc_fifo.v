// Asynchronous FIFO with Gray pointers
//
// Only the Gray pointer registers cross, through agr_sync, and an entry is
// read only after its write pointer has crossed, so the storage read is a
// bounded data crossing. A hold stops one side without touching its pointers
// and a clear zeroes its pointers and synchronizer (see agr_link_reset).
module agr_cdc_fifo #(
  parameter WIDTH = 32,
  parameter ADDR  = 3
) (
  input  wire             scan_en,

  input  wire             wr_clk,
  input  wire             wr_clear,
  input  wire             wr_hold,
  input  wire             wr_valid,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_full,
  output wire             wr_almost_full,

  input  wire             rd_clk,
  input  wire             rd_clear,
  input  wire             rd_hold,
  output wire             rd_valid,
  input  wire             rd_pop,
  output wire [WIDTH-1:0] rd_data
);

  localparam DEPTH = 1 << ADDR;

  // Full when the pointers differ in their two top Gray bits only
  localparam [ADDR:0] FULL_FLIP = 3 << (ADDR - 1);

  function [ADDR:0] gray_to_binary;
    input [ADDR:0] gray;
    integer i;
    begin
      gray_to_binary[ADDR] = gray[ADDR];
      for (i = ADDR - 1; i >= 0; i = i - 1) begin
        gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
      end
    end
  endfunction

  reg  [ADDR:0] wr_binary_q;
  reg  [ADDR:0] wr_gray_q;
  wire [ADDR:0] rd_gray_sync;
  reg  [ADDR:0] rd_binary_q;
  reg  [ADDR:0] rd_gray_q;
  wire [ADDR:0] wr_gray_sync;

  // Write side
  wire          push = wr_valid & ~wr_full;
  wire [ADDR:0] wr_binary_next = wr_binary_q + 1'b1;

  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary_q <= {(ADDR + 1){1'b0}};
      wr_gray_q   <= {(ADDR + 1){1'b0}};
    end else if (push) begin
      wr_binary_q <= wr_binary_next;
      wr_gray_q   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  agr_sync #(
    .WIDTH (ADDR + 1)
  ) u_rd_pointer_sync (
    .clk (wr_clk),
    .rst (wr_clear),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  wire [ADDR:0] wr_used = wr_binary_q - gray_to_binary(rd_gray_sync);

  // A held side reports full, so nothing is pushed into it
  assign wr_full        = wr_hold | (wr_gray_q == (rd_gray_sync ^ FULL_FLIP));
  assign wr_almost_full = wr_hold | (wr_used >= DEPTH - 1);

  // Storage
  wire [WIDTH-1:0] entries [0:DEPTH-1];

  genvar n;
  generate
    for (n = 0; n < DEPTH; n = n + 1) begin : g_entry
      wire entry_clk;

      agr_clock_gate u_gate (
        .clk     (wr_clk),
        .enable  (push & (wr_binary_q[ADDR-1:0] == n)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      reg [WIDTH-1:0] entry_q;

      always @(posedge entry_clk) begin
        entry_q <= wr_data;
      end

      assign entries[n] = entry_q;
    end
  endgenerate

  // Read side
  wire [ADDR:0] rd_binary_next = rd_binary_q + 1'b1;

  always @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary_q <= {(ADDR + 1){1'b0}};
      rd_gray_q   <= {(ADDR + 1){1'b0}};
    end else if (rd_pop & rd_valid) begin
      rd_binary_q <= rd_binary_next;
      rd_gray_q   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  agr_sync #(
    .WIDTH (ADDR + 1)
  ) u_wr_pointer_sync (
    .clk (rd_clk),
    .rst (rd_clear),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  assign rd_valid = ~rd_hold & (rd_gray_q != wr_gray_sync);
  assign rd_data  = entries[rd_binary_q[ADDR-1:0]];

endmodule
