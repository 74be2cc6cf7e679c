// boracite-agr top level
module agr #(
  parameter NUM_BANKS = 6
) (
  input  wire         eng_clk,
  input  wire         eng_rst_n,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  input  wire         arr0_valid,
  output wire         arr0_ready,
  input  wire [127:0] arr0_data,
  input  wire         arr1_valid,
  output wire         arr1_ready,
  input  wire [127:0] arr1_data,
  input  wire         arr2_valid,
  output wire         arr2_ready,
  input  wire [127:0] arr2_data,
  input  wire         arr3_valid,
  output wire         arr3_ready,
  input  wire [127:0] arr3_data,

  output wire         req_valid,
  input  wire         req_ready,
  output wire [255:0] req_data,

  output wire         rel_valid,
  input  wire         rel_ready,
  output wire [31:0]  rel_data,

  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire [31:0]  hrdata,
  output wire         hreadyout,
  output wire         hresp,
  output wire         irq
);

  // Scan chains are stitched in the flow
  assign scan_out = 16'd0;

  // Resets
  wire eng_rst;
  wire fab_rst;

  agr_reset_sync u_eng_reset (
    .clk       (eng_clk),
    .rst_n_pin (eng_rst_n),
    .test_mode (test_mode),
    .rst       (eng_rst)
  );

  agr_reset_sync u_fab_reset (
    .clk       (hclk),
    .rst_n_pin (hresetn),
    .test_mode (test_mode),
    .rst       (fab_rst)
  );

  // Crossings
  wire eng_hold;
  wire eng_clear;
  wire fab_hold;
  wire fab_clear;
  wire fab_engine_reset;

  agr_link_reset u_link (
    .eng_clk          (eng_clk),
    .eng_rst          (eng_rst),
    .eng_hold         (eng_hold),
    .eng_clear        (eng_clear),
    .hclk             (hclk),
    .fab_rst          (fab_rst),
    .fab_hold         (fab_hold),
    .fab_clear        (fab_clear),
    .fab_engine_reset (fab_engine_reset)
  );

  wire        request_push;
  wire [42:0] request_entry;
  wire        request_full;
  wire        request_almost_full;
  wire        command_valid;
  wire        command_pop;
  wire [42:0] command_entry;

  agr_cdc_fifo #(
    .WIDTH (43),
    .ADDR  (3)
  ) u_request_fifo (
    .scan_en        (scan_en),
    .wr_clk         (hclk),
    .wr_clear       (fab_clear),
    .wr_hold        (fab_hold),
    .wr_valid       (request_push),
    .wr_data        (request_entry),
    .wr_full        (request_full),
    .wr_almost_full (request_almost_full),
    .rd_clk         (eng_clk),
    .rd_clear       (eng_clear),
    .rd_hold        (eng_hold),
    .rd_valid       (command_valid),
    .rd_pop         (command_pop),
    .rd_data        (command_entry)
  );

  wire        response_push;
  wire [32:0] response_entry;
  wire        answer_valid;
  wire        answer_pop;
  wire [32:0] answer_entry;

  agr_cdc_fifo #(
    .WIDTH (33),
    .ADDR  (1)
  ) u_response_fifo (
    .scan_en        (scan_en),
    .wr_clk         (eng_clk),
    .wr_clear       (eng_clear),
    .wr_hold        (eng_hold),
    .wr_valid       (response_push),
    .wr_data        (response_entry),
    .wr_full        (),
    .wr_almost_full (),
    .rd_clk         (hclk),
    .rd_clear       (fab_clear),
    .rd_hold        (fab_hold),
    .rd_valid       (answer_valid),
    .rd_pop         (answer_pop),
    .rd_data        (answer_entry)
  );

  // AHB front end
  wire engine_irq;

  agr_ahb_frontend u_ahb (
    .hclk                (hclk),
    .rst                 (fab_rst),
    .scan_en             (scan_en),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq),
    .link_hold           (fab_hold),
    .engine_reset        (fab_engine_reset),
    .engine_irq          (engine_irq),
    .request_push        (request_push),
    .request_entry       (request_entry),
    .request_full        (request_full),
    .request_almost_full (request_almost_full),
    .response_valid      (answer_valid),
    .response_pop        (answer_pop),
    .response_entry      (answer_entry)
  );

  // Register block
  wire                 enable;
  wire [21:0]          now;
  wire [21:0]          deadline;
  wire [20:0]          retry_interval;
  wire                 stage_write;
  wire [2:0]           stage_index;
  wire [31:0]          stage_data;
  wire [255:0]         stage_words;
  wire                 commit_valid;
  wire [5:0]           commit_slot;
  wire                 doorbell_valid;
  wire [5:0]           doorbell_slot;
  wire                 doorbell_pop;
  wire                 tiles_load;
  wire [5:0]           tiles_slot;
  wire [9:0]           tiles_count;
  wire [3:0]           ev_check;
  wire [NUM_BANKS-1:0] ev_tag;
  wire [NUM_BANKS-1:0] ev_dup;
  wire                 reread_sent;
  wire [63:0]          slot_busy;

  // Releases are counted as they leave the pins
  wire release_fire = rel_valid & rel_ready;

  agr_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk            (eng_clk),
    .rst            (eng_rst),
    .scan_en        (scan_en),
    .command_valid  (command_valid),
    .command_pop    (command_pop),
    .command_entry  (command_entry),
    .response_push  (response_push),
    .response_entry (response_entry),
    .irq            (engine_irq),
    .enable         (enable),
    .now            (now),
    .deadline       (deadline),
    .retry_interval (retry_interval),
    .stage_write    (stage_write),
    .stage_index    (stage_index),
    .stage_data     (stage_data),
    .stage_words    (stage_words),
    .commit_valid   (commit_valid),
    .commit_slot    (commit_slot),
    .doorbell_valid (doorbell_valid),
    .doorbell_slot  (doorbell_slot),
    .doorbell_pop   (doorbell_pop),
    .tiles_load     (tiles_load),
    .tiles_slot     (tiles_slot),
    .tiles_count    (tiles_count),
    .release_fire   (release_fire),
    .release_slot   (rel_data[15:10]),
    .ev_check       (ev_check),
    .ev_tag         (ev_tag),
    .ev_dup         (ev_dup),
    .reread_sent    (reread_sent),
    .slot_busy      (slot_busy)
  );

  // Descriptor store
  wire         post_desc_request;
  wire [5:0]   post_desc_slot;
  wire         post_desc_grant;
  wire         egress_desc_request;
  wire [5:0]   egress_desc_slot;
  wire         egress_desc_grant;
  wire [255:0] desc_data;

  agr_desc_store u_desc (
    .clk            (eng_clk),
    .rst            (eng_rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .stage_write    (stage_write),
    .stage_index    (stage_index),
    .stage_data     (stage_data),
    .stage_words    (stage_words),
    .commit_valid   (commit_valid),
    .commit_slot    (commit_slot),
    .post_request   (post_desc_request),
    .post_slot      (post_desc_slot),
    .post_grant     (post_desc_grant),
    .egress_request (egress_desc_request),
    .egress_slot    (egress_desc_slot),
    .egress_grant   (egress_desc_grant),
    .read_data      (desc_data)
  );

  // Post unit
  wire [511:0] tile_busy;
  wire         arm_tile_valid;
  wire         arm_tile_ready;
  wire [8:0]   arm_tile_num;
  wire [31:0]  arm_tile_word;
  wire         arm_row_valid;
  wire         arm_row_ready;
  wire [14:0]  arm_row_tag;
  wire [63:0]  arm_row_bitmap;
  wire [31:0]  arm_row_word;
  wire         post_valid;
  wire         post_ready;
  wire [7:0]   post_coll;
  wire [14:0]  post_tag;
  wire [31:0]  post_address;
  wire [8:0]   post_length;
  wire [63:0]  post_mask;

  agr_post #(
    .NUM_BANKS (NUM_BANKS)
  ) u_post (
    .clk            (eng_clk),
    .rst            (eng_rst),
    .scan_en        (scan_en),
    .doorbell_valid (doorbell_valid),
    .doorbell_slot  (doorbell_slot),
    .doorbell_pop   (doorbell_pop),
    .desc_request   (post_desc_request),
    .desc_slot      (post_desc_slot),
    .desc_grant     (post_desc_grant),
    .desc_data      (desc_data),
    .tiles_load     (tiles_load),
    .tiles_slot     (tiles_slot),
    .tiles_count    (tiles_count),
    .deadline       (deadline),
    .tile_busy      (tile_busy),
    .arm_tile_valid (arm_tile_valid),
    .arm_tile_ready (arm_tile_ready),
    .arm_tile_num   (arm_tile_num),
    .arm_tile_word  (arm_tile_word),
    .arm_row_valid  (arm_row_valid),
    .arm_row_ready  (arm_row_ready),
    .arm_row_tag    (arm_row_tag),
    .arm_row_bitmap (arm_row_bitmap),
    .arm_row_word   (arm_row_word),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_coll      (post_coll),
    .post_tag       (post_tag),
    .post_address   (post_address),
    .post_length    (post_length),
    .post_mask      (post_mask)
  );

  // Request egress
  wire        reissue_valid;
  wire        reissue_ready;
  wire [26:0] reissue_entry;
  wire        egress_valid;

  agr_egress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_egress (
    .clk           (eng_clk),
    .rst           (eng_rst),
    .scan_en       (scan_en),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_coll     (post_coll),
    .post_tag      (post_tag),
    .post_address  (post_address),
    .post_length   (post_length),
    .post_mask     (post_mask),
    .reissue_valid (reissue_valid),
    .reissue_ready (reissue_ready),
    .reissue_entry (reissue_entry),
    .desc_request  (egress_desc_request),
    .desc_slot     (egress_desc_slot),
    .desc_grant    (egress_desc_grant),
    .desc_data     (desc_data),
    .slot_busy     (slot_busy),
    .req_valid     (egress_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .reread_sent   (reread_sent)
  );

  // Scoreboard
  wire [3:0] arrival_ready;
  wire       release_valid;

  agr_scoreboard #(
    .NUM_BANKS (NUM_BANKS)
  ) u_scoreboard (
    .clk            (eng_clk),
    .rst            (eng_rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .arr_valid      ({arr3_valid, arr2_valid, arr1_valid, arr0_valid}),
    .arr_ready      (arrival_ready),
    .arr_data       ({arr3_data, arr2_data, arr1_data, arr0_data}),
    .enable         (enable),
    .now            (now),
    .retry_interval (retry_interval),
    .arm_row_valid  (arm_row_valid),
    .arm_row_ready  (arm_row_ready),
    .arm_row_tag    (arm_row_tag),
    .arm_row_bitmap (arm_row_bitmap),
    .arm_row_word   (arm_row_word),
    .arm_tile_valid (arm_tile_valid),
    .arm_tile_ready (arm_tile_ready),
    .arm_tile_num   (arm_tile_num),
    .arm_tile_word  (arm_tile_word),
    .tile_busy      (tile_busy),
    .rel_valid      (release_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .reissue_valid  (reissue_valid),
    .reissue_ready  (reissue_ready),
    .reissue_entry  (reissue_entry),
    .ev_check       (ev_check),
    .ev_tag         (ev_tag),
    .ev_dup         (ev_dup)
  );

  // Handshake outputs are forced low from the cycle the engine reset rises,
  // one edge before the synchronous reset clears their registers.
  assign arr0_ready = arrival_ready[0] & ~eng_rst;
  assign arr1_ready = arrival_ready[1] & ~eng_rst;
  assign arr2_ready = arrival_ready[2] & ~eng_rst;
  assign arr3_ready = arrival_ready[3] & ~eng_rst;
  assign req_valid  = egress_valid & ~eng_rst;
  assign rel_valid  = release_valid & ~eng_rst;

endmodule
