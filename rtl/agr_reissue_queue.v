// Re-read queue: 128 entries in a single-port SRAM behind a small output FIFO
module agr_reissue_queue (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        test_mode,

  input  wire        push_valid,
  output wire        push_ready,
  input  wire [26:0] push_entry,

  output wire        reissue_valid,
  input  wire        reissue_ready,
  output wire [26:0] reissue_entry
);

  localparam OUT_DEPTH = 4;

  reg [6:0] write_pointer_q;
  reg [6:0] read_pointer_q;
  reg [7:0] stored_q;
  reg       inflight_q;

  wire [2:0] out_count;

  // One SRAM access per cycle. Reads go first, so the output FIFO stays fed,
  // and an entry skips the SRAM when the SRAM and the read path are empty.
  wire out_room  = ({1'b0, out_count} + {3'b000, inflight_q}) < OUT_DEPTH;
  wire read      = (stored_q != 8'd0) & out_room;
  wire bypass_ok = (stored_q == 8'd0) & ~inflight_q & out_room;
  wire write_ok  = ~read & (stored_q != 8'd128);
  wire bypass    = push_valid & bypass_ok;
  wire write     = push_valid & ~bypass_ok & write_ok;

  wire [63:0] ram_rdata;

  agr_sram #(
    .DEPTH (128),
    .WIDTH (64),
    .ADDR  (7)
  ) u_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (write | read),
    .we        (write),
    .addr      (write ? write_pointer_q : read_pointer_q),
    .wdata     ({37'd0, push_entry}),
    .rdata     (ram_rdata)
  );

  always @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 7'd0;
      read_pointer_q  <= 7'd0;
      stored_q        <= 8'd0;
      inflight_q      <= 1'b0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 7'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 7'd1;
      end
      if (write) begin
        stored_q <= stored_q + 8'd1;
      end else if (read) begin
        stored_q <= stored_q - 8'd1;
      end
      inflight_q <= read;
    end
  end

  // Output FIFO
  agr_fifo #(
    .WIDTH (27),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (inflight_q | bypass),
    .push_data  (inflight_q ? ram_rdata[26:0] : push_entry),
    .pop        (reissue_valid & reissue_ready),
    .head_valid (reissue_valid),
    .head_data  (reissue_entry),
    .count      (out_count)
  );

  assign push_ready = bypass_ok | write_ok;

endmodule
