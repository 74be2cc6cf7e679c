// Request egress
//
// Posts and re-reads share the request port and take turns when both wait.
// A re-read entry names only slot, peer and tag, so the egress reads the
// slot's descriptor and rebuilds the chunk's address, collective id and
// length from it. req_data is registered at the pins and held until the
// transfer.
module agr_egress (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         post_valid,
  output wire         post_ready,
  input  wire [7:0]   post_coll,
  input  wire [14:0]  post_tag,
  input  wire [31:0]  post_address,
  input  wire [8:0]   post_length,
  input  wire [63:0]  post_mask,

  input  wire         reissue_valid,
  output wire         reissue_ready,
  input  wire [26:0]  reissue_entry,

  output wire         desc_request,
  output wire [5:0]   desc_slot,
  input  wire         desc_grant,
  input  wire [255:0] desc_data,

  output wire         req_valid,
  input  wire         req_ready,
  output wire [255:0] req_data,

  output wire         reread_sent
);

  // Re-read entry
  reg        entry_valid_q;
  reg [26:0] entry_q;
  reg        reading_q;
  wire       entry_clk;

  assign reissue_ready = ~entry_valid_q;

  agr_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (reissue_valid & ~entry_valid_q),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_q <= reissue_entry;
  end

  wire [5:0]  entry_slot = entry_q[26:21];
  wire [5:0]  entry_peer = entry_q[20:15];
  wire [14:0] entry_tag  = entry_q[14:0];

  // Descriptor read
  reg reread_valid_q;

  assign desc_request = entry_valid_q & ~reading_q & ~reread_valid_q;
  assign desc_slot    = entry_slot;

  // Chunk number from the tag: tile position {index[7:2], bank}, less the
  // collective's first position, modulo 512
  wire [31:0] base  = desc_data[31:0];
  wire [7:0]  coll  = desc_data[103:96];
  wire [8:0]  first = desc_data[112:104];
  wire [8:0]  tiles = desc_data[136:128];
  wire [7:0]  last  = desc_data[151:144];

  wire [8:0]  position = {entry_tag[7:2], entry_tag[10:8]};
  wire [8:0]  tile_k   = position - first;
  wire [1:0]  row      = entry_tag[1:0];
  wire [31:0] address  = base + {13'd0, tile_k, row, 8'd0};
  wire [8:0]  length   = ((tile_k == tiles) & (row == 2'd3)) ? {1'b0, last} + 1'b1 : 9'h100;

  // Re-read fields: peer, length, address, tag, collective id
  reg  [69:0] reread_q;
  wire        reread_clk;

  agr_clock_gate u_reread_gate (
    .clk     (clk),
    .enable  (reading_q),
    .scan_en (scan_en),
    .gclk    (reread_clk)
  );

  always @(posedge reread_clk) begin
    reread_q <= {entry_peer, length, address, entry_tag, coll};
  end

  // Request register
  reg         req_valid_q;
  reg         reread_last_q;

  wire load        = ~req_valid_q | req_ready;
  wire take_post   = load & post_valid & (~reread_valid_q | reread_last_q);
  wire take_reread = load & reread_valid_q & ~take_post;

  assign post_ready = take_post;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid_q  <= 1'b0;
      reading_q      <= 1'b0;
      reread_valid_q <= 1'b0;
    end else begin
      if (reissue_valid & ~entry_valid_q) begin
        entry_valid_q <= 1'b1;
      end else if (reading_q) begin
        entry_valid_q <= 1'b0;
      end
      reading_q <= desc_request & desc_grant;
      if (reading_q) begin
        reread_valid_q <= 1'b1;
      end else if (take_reread) begin
        reread_valid_q <= 1'b0;
      end
    end
  end

  // Only the defined request fields are stored, reserved bits are tied low
  reg [1:0]  field_opcode_q;
  reg [7:0]  field_coll_q;
  reg [14:0] field_tag_q;
  reg [31:0] field_address_q;
  reg [8:0]  field_length_q;
  reg [5:0]  field_peer_q;
  reg [63:0] field_mask_q;
  wire       req_clk;

  agr_clock_gate u_req_gate (
    .clk     (clk),
    .enable  (take_post | take_reread),
    .scan_en (scan_en),
    .gclk    (req_clk)
  );

  always @(posedge req_clk) begin
    if (take_post) begin
      field_opcode_q  <= 2'b01;
      field_coll_q    <= post_coll;
      field_tag_q     <= post_tag;
      field_address_q <= post_address;
      field_length_q  <= post_length;
      field_peer_q    <= 6'd0;
      field_mask_q    <= post_mask;
    end else begin
      field_opcode_q  <= 2'b10;
      field_coll_q    <= reread_q[7:0];
      field_tag_q     <= reread_q[22:8];
      field_address_q <= reread_q[54:23];
      field_length_q  <= reread_q[63:55];
      field_peer_q    <= reread_q[69:64];
      field_mask_q    <= 64'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      req_valid_q   <= 1'b0;
      reread_last_q <= 1'b0;
    end else begin
      if (load) begin
        req_valid_q <= take_post | take_reread;
      end
      if (take_post | take_reread) begin
        reread_last_q <= take_reread;
      end
    end
  end

  assign req_valid   = req_valid_q;
  assign req_data    = {64'd0, field_mask_q, 42'd0, field_peer_q, 7'd0, field_length_q,
                        field_address_q, 5'd0, field_tag_q, field_coll_q, 2'd0,
                        field_opcode_q};
  assign reread_sent = req_valid_q & req_ready & field_opcode_q[1];

endmodule
