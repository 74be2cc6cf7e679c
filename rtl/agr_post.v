// Post unit
//
// Takes doorbells in order, reads the slot's descriptor and walks its tiles.
// Three stages run one behind the other: the tile stage waits until a tile
// position is free and arms the tile, the row stage arms the tile's four rows,
// and a two-entry queue hands each armed row's chunk to the request egress.
// With the request port ready, one chunk is posted per cycle. Tile positions
// advance with the bank counting fastest, so consecutive tiles land in
// consecutive banks.
module agr_post #(
  parameter NUM_BANKS = 6
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         doorbell_valid,
  input  wire [5:0]   doorbell_slot,
  output wire         doorbell_pop,

  output wire         desc_request,
  output wire [5:0]   desc_slot,
  input  wire         desc_grant,
  input  wire [255:0] desc_data,

  output wire         tiles_load,
  output wire [5:0]   tiles_slot,
  output wire [9:0]   tiles_count,

  input  wire [21:0]  deadline,
  input  wire [511:0] tile_busy,

  output wire         arm_tile_valid,
  input  wire         arm_tile_ready,
  output wire [8:0]   arm_tile_num,
  output wire [31:0]  arm_tile_word,

  output wire         arm_row_valid,
  input  wire         arm_row_ready,
  output wire [14:0]  arm_row_tag,
  output wire [63:0]  arm_row_bitmap,
  output wire [31:0]  arm_row_word,

  output wire         post_valid,
  input  wire         post_ready,
  output wire [7:0]   post_coll,
  output wire [14:0]  post_tag,
  output wire [31:0]  post_address,
  output wire [8:0]   post_length,
  output wire [63:0]  post_mask
);

  localparam IDLE = 2'd0;
  localparam LOAD = 2'd1;
  localparam RUN  = 2'd2;

  reg  [1:0] state_q;
  reg        tiles_load_q;
  reg  [5:0] slot_q;

  // Descriptor fields
  reg [31:0] base_q;
  reg [63:0] mask_q;
  reg [7:0]  coll_q;
  reg [3:0]  gen_q;
  reg [8:0]  tiles_q;
  reg [7:0]  last_q;

  wire desc_clk;

  agr_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (state_q == LOAD),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always @(posedge desc_clk) begin
    base_q  <= desc_data[31:0];
    mask_q  <= desc_data[95:32];
    coll_q  <= desc_data[103:96];
    gen_q   <= desc_data[119:116];
    tiles_q <= desc_data[136:128];
    last_q  <= desc_data[151:144];
  end

  assign desc_request = (state_q == IDLE) & doorbell_valid;
  assign desc_slot    = doorbell_slot;
  assign doorbell_pop = desc_request & desc_grant;

  always @(posedge clk) begin
    if (desc_request & desc_grant) begin
      slot_q <= doorbell_slot;
    end
  end

  // The count is loaded one cycle after the descriptor, from its register,
  // and still well ahead of the first release.
  assign tiles_load  = tiles_load_q;
  assign tiles_slot  = slot_q;
  assign tiles_count = {1'b0, tiles_q} + 1'b1;

  // Tile stage
  reg       tile_active_q;
  reg [8:0] tile_k_q;
  reg [2:0] tile_bank_q;
  reg [5:0] tile_index_q;
  reg       lookup_valid_q;
  reg       tile_busy_q;

  // Stage between tile and row: an armed tile whose rows have not started
  reg       wait_valid_q;
  reg [8:0] wait_k_q;
  reg [8:0] wait_position_q;
  reg       wait_last_q;

  wire [8:0] tile_number = {tile_bank_q, tile_index_q};
  wire       tile_last   = tile_k_q == tiles_q;
  wire       bank_last   = ({29'd0, tile_bank_q} == NUM_BANKS - 1);

  assign arm_tile_valid = tile_active_q & lookup_valid_q & ~tile_busy_q & ~wait_valid_q;
  assign arm_tile_num   = tile_number;
  assign arm_tile_word  = {4'd0, gen_q, coll_q, slot_q, tile_last, tile_k_q};

  wire tile_fire = arm_tile_valid & arm_tile_ready;

  // Row stage
  reg       row_valid_q;
  reg [8:0] row_k_q;
  reg [8:0] row_position_q;
  reg       row_last_q;
  reg [1:0] row_r_q;

  // Post queue
  wire [55:0] post_entries [0:1];
  reg  [1:0]  post_count_q;
  reg         post_write_q;
  reg         post_read_q;

  wire row_fire    = arm_row_valid & arm_row_ready;
  wire row_done    = row_fire & (row_r_q == 2'd3);
  wire row_free    = ~row_valid_q | row_done;
  wire wait_moves  = wait_valid_q & row_free;

  assign arm_row_valid  = row_valid_q & (post_count_q != 2'd2);
  assign arm_row_tag    = {gen_q, row_position_q, row_r_q};
  assign arm_row_bitmap = ~mask_q;
  assign arm_row_word   = {gen_q, slot_q, deadline};

  // Collective sequence
  wire collective_done = ~tile_active_q & ~wait_valid_q & ~row_valid_q & (post_count_q == 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      state_q      <= IDLE;
      tiles_load_q <= 1'b0;
    end else begin
      tiles_load_q <= state_q == LOAD;
      case (state_q)
        IDLE: begin
          if (desc_request & desc_grant) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          state_q <= RUN;
        end
        default: begin
          if (collective_done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The busy bit is looked up one cycle after each change of position, so a
  // tile is armed two cycles after the previous one at the earliest.
  always @(posedge clk) begin
    if (rst) begin
      tile_active_q  <= 1'b0;
      lookup_valid_q <= 1'b0;
    end else if (state_q == LOAD) begin
      tile_active_q  <= 1'b1;
      lookup_valid_q <= 1'b0;
    end else if (tile_fire) begin
      tile_active_q  <= ~tile_last;
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    tile_busy_q <= tile_busy[tile_number];
    if (state_q == LOAD) begin
      tile_k_q <= 9'd0;
    end else if (tile_fire) begin
      tile_k_q <= tile_k_q + 1'b1;
    end
  end

  // Next tile position
  always @(posedge clk) begin
    if (state_q == LOAD) begin
      tile_bank_q  <= desc_data[106:104];
      tile_index_q <= desc_data[112:107];
    end else if (tile_fire & bank_last) begin
      tile_bank_q  <= 3'd0;
      tile_index_q <= tile_index_q + 1'b1;
    end else if (tile_fire) begin
      tile_bank_q  <= tile_bank_q + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      wait_valid_q <= 1'b0;
    end else if (tile_fire) begin
      wait_valid_q <= 1'b1;
    end else if (wait_moves) begin
      wait_valid_q <= 1'b0;
    end
  end

  wire wait_clk;

  agr_clock_gate u_wait_gate (
    .clk     (clk),
    .enable  (tile_fire),
    .scan_en (scan_en),
    .gclk    (wait_clk)
  );

  always @(posedge wait_clk) begin
    wait_k_q        <= tile_k_q;
    wait_position_q <= tile_number;
    wait_last_q     <= tile_last;
  end

  always @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 1'b0;
      row_r_q     <= 2'd0;
    end else begin
      if (row_free) begin
        row_valid_q <= wait_valid_q;
      end
      if (row_fire) begin
        row_r_q <= row_r_q + 1'b1;
      end
    end
  end

  wire row_clk;

  agr_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (wait_moves),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always @(posedge row_clk) begin
    row_k_q        <= wait_k_q;
    row_position_q <= wait_position_q;
    row_last_q     <= wait_last_q;
  end

  // Chunk address and length
  wire [31:0] chunk_address = base_q + {13'd0, row_k_q, row_r_q, 8'd0};
  wire [8:0]  chunk_length  = (row_last_q & (row_r_q == 2'd3)) ? {1'b0, last_q} + 1'b1 : 9'h100;

  // Post queue
  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_post
      wire entry_clk;

      agr_clock_gate u_gate (
        .clk     (clk),
        .enable  (row_fire & (post_write_q == e)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      reg [55:0] entry_q;

      always @(posedge entry_clk) begin
        entry_q <= {chunk_length, chunk_address, arm_row_tag};
      end

      assign post_entries[e] = entry_q;
    end
  endgenerate

  wire post_fire = post_valid & post_ready;

  always @(posedge clk) begin
    if (rst) begin
      post_count_q <= 2'd0;
      post_write_q <= 1'b0;
      post_read_q  <= 1'b0;
    end else begin
      post_count_q <= post_count_q + row_fire - post_fire;
      if (row_fire) begin
        post_write_q <= ~post_write_q;
      end
      if (post_fire) begin
        post_read_q <= ~post_read_q;
      end
    end
  end

  wire [55:0] post_head = post_entries[post_read_q];

  assign post_valid   = post_count_q != 2'd0;
  assign post_coll    = coll_q;
  assign post_tag     = post_head[14:0];
  assign post_address = post_head[46:15];
  assign post_length  = post_head[55:47];
  assign post_mask    = mask_q;

endmodule
