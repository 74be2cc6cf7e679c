// Descriptor SRAM with its staging register
//
// The macro has no write mask, so software fills a 256-bit staging register
// word by word and a commit writes it whole. A commit is registered and
// written in the next cycle ahead of any read, so it stores the staging words
// as they were when the commit was carried out. The post unit and the request
// egress share the read port in turn.
module agr_desc_store (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire         stage_write,
  input  wire [2:0]   stage_index,
  input  wire [31:0]  stage_data,
  output wire [255:0] stage_words,

  input  wire         commit_valid,
  input  wire [5:0]   commit_slot,

  input  wire         post_request,
  input  wire [5:0]   post_slot,
  output wire         post_grant,

  input  wire         egress_request,
  input  wire [5:0]   egress_slot,
  output wire         egress_grant,

  output wire [255:0] read_data
);

  // Staging words
  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_stage
      wire stage_clk;

      agr_clock_gate u_gate (
        .clk     (clk),
        .enable  (rst | (stage_write & (stage_index == w))),
        .scan_en (scan_en),
        .gclk    (stage_clk)
      );

      reg [31:0] stage_q;

      always @(posedge stage_clk) begin
        if (rst) begin
          stage_q <= 32'd0;
        end else begin
          stage_q <= stage_data;
        end
      end

      assign stage_words[32 * w +: 32] = stage_q;
    end
  endgenerate

  // Port arbitration
  reg       commit_q;
  reg [5:0] commit_slot_q;
  reg       egress_last_q;

  always @(posedge clk) begin
    if (rst) begin
      commit_q      <= 1'b0;
      egress_last_q <= 1'b0;
    end else begin
      commit_q <= commit_valid;
      if (post_grant | egress_grant) begin
        egress_last_q <= egress_grant;
      end
    end
  end

  always @(posedge clk) begin
    commit_slot_q <= commit_slot;
  end

  assign post_grant   = ~commit_q & post_request & (~egress_request | egress_last_q);
  assign egress_grant = ~commit_q & egress_request & ~post_grant;

  wire [5:0] address = commit_q ? commit_slot_q : (egress_grant ? egress_slot : post_slot);

  agr_sram #(
    .DEPTH (64),
    .WIDTH (256),
    .ADDR  (6)
  ) u_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (commit_q | post_grant | egress_grant),
    .we        (commit_q),
    .addr      (address),
    .wdata     (stage_words),
    .rdata     (read_data)
  );

endmodule
