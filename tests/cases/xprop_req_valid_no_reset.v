// Request egress with the reset of req_valid_q removed, a bad input that xprop_sim.sh must refuse
//
// Posts and re-reads share the request port and take turns when both wait.
// A re-read entry names only slot, peer and tag, so the egress reads the
// slot's descriptor, finds the chunk's place in the collective and rebuilds
// its address, collective id and length. A re-read whose collective has
// completed or been replaced is dropped here. req_data is registered at the
// pins and held until the transfer.
module agr_egress #(
  parameter NUM_BANKS = 6
) (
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

  input  wire [63:0]  slot_busy,

  output wire         req_valid,
  input  wire         req_ready,
  output wire [255:0] req_data,

  output wire         reread_sent
);

  // Re-read entry
  // The entry is held until its re-read is sent or dropped, so its slot,
  // peer and tag serve every stage below.
  reg        entry_valid_q;
  reg [26:0] entry_q;
  reg        reading_q;
  reg        reread_valid_q;
  wire       reread_done;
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

  wire [5:0] entry_slot  = entry_q[26:21];
  wire [5:0] entry_peer  = entry_q[20:15];
  wire [3:0] entry_gen   = entry_q[14:11];
  wire [2:0] entry_bank  = entry_q[10:8];
  wire [5:0] entry_index = entry_q[7:2];
  wire [1:0] entry_row   = entry_q[1:0];
  wire       slot_live   = slot_busy[entry_slot];

  // Descriptor read
  assign desc_request = entry_valid_q & ~reading_q & ~reread_valid_q;
  assign desc_slot    = entry_slot;

  wire [31:0] base       = desc_data[31:0];
  wire [7:0]  coll       = desc_data[103:96];
  wire [2:0]  first_bank = desc_data[106:104];
  wire [5:0]  first_tile = desc_data[112:107];
  wire [3:0]  gen        = desc_data[119:116];
  wire [8:0]  tiles      = desc_data[136:128];
  wire [7:0]  last       = desc_data[151:144];

  // Tile sequence number of the row
  // k = ((index - first_tile) mod 64) * NUM_BANKS + (bank - first_bank). A
  // bank below the first borrows one tile step, which keeps both terms in
  // range, and the bank term then fits three bits for every bank count.
  function [8:0] times_banks;
    input [5:0] value;
    integer shift;
    begin
      times_banks = 9'd0;
      for (shift = 0; shift < 4; shift = shift + 1) begin
        if (((NUM_BANKS >> shift) & 1) == 1) begin
          times_banks = times_banks + ({3'd0, value} << shift);
        end
      end
    end
  endfunction

  localparam [2:0] BANK_WRAP = NUM_BANKS[2:0];

  wire       borrow        = entry_bank < first_bank;
  wire [5:0] tile_step     = entry_index - first_tile - {5'd0, borrow};
  wire [2:0] bank_step     = entry_bank - first_bank + (borrow ? BANK_WRAP : 3'd0);
  wire [8:0] tile_sequence = times_banks(tile_step) + {6'd0, bank_step};

  // Re-read fields: base, tile count, last length, sequence, collective id
  reg  [65:0] reread_q;
  reg         reread_keep_q;
  wire        reread_clk;

  agr_clock_gate u_reread_gate (
    .clk     (clk),
    .enable  (reading_q),
    .scan_en (scan_en),
    .gclk    (reread_clk)
  );

  always @(posedge reread_clk) begin
    reread_q      <= {base, tiles, last, tile_sequence, coll};
    reread_keep_q <= slot_live & (gen == entry_gen);
  end

  wire [7:0]  reread_coll     = reread_q[7:0];
  wire [8:0]  reread_sequence = reread_q[16:8];
  wire [7:0]  reread_last     = reread_q[24:17];
  wire [8:0]  reread_tiles    = reread_q[33:25];
  wire [31:0] reread_base     = reread_q[65:34];

  wire        reread_ok      = reread_keep_q & slot_live & (reread_sequence <= reread_tiles);
  wire        reread_ready   = reread_valid_q & reread_ok;
  wire        reread_drop    = reread_valid_q & ~reread_ok;
  wire [31:0] reread_address = reread_base + {13'd0, reread_sequence, entry_row, 8'd0};
  wire        reread_final   = (reread_sequence == reread_tiles) & (entry_row == 2'd3);
  wire [8:0]  reread_length  = reread_final ? {1'b0, reread_last} + 1'b1 : 9'h100;

  // Request register
  reg         req_valid_q;
  reg         reread_last_q;

  wire load        = ~req_valid_q | req_ready;
  wire take_post   = load & post_valid & (~reread_ready | reread_last_q);
  wire take_reread = load & reread_ready & ~take_post;

  assign post_ready  = take_post;
  assign reread_done = take_reread | reread_drop;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid_q  <= 1'b0;
      reading_q      <= 1'b0;
      reread_valid_q <= 1'b0;
    end else begin
      if (reissue_valid & ~entry_valid_q) begin
        entry_valid_q <= 1'b1;
      end else if (reread_done) begin
        entry_valid_q <= 1'b0;
      end
      reading_q <= desc_request & desc_grant;
      if (reading_q) begin
        reread_valid_q <= 1'b1;
      end else if (reread_done) begin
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
      field_coll_q    <= reread_coll;
      field_tag_q     <= entry_q[14:0];
      field_address_q <= reread_address;
      field_length_q  <= reread_length;
      field_peer_q    <= entry_peer;
      field_mask_q    <= 64'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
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
