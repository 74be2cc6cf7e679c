// Scoreboard: arrival ingress, crossbar, banks, tile unit and re-read path
//
// Records from the four arrival ports are checked at the ingress and queued
// at their bank, which sets the peer's bit in the chunk's row. Completed rows
// go to the tile unit, which sends a release for every fourth row of a tile.
// Rows past their deadline go to the timeout scanner, which queues one re-read
// per missing peer for the request egress.
module agr_scoreboard #(
  parameter NUM_BANKS = 6
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,
  input  wire                 test_mode,

  input  wire [3:0]           arr_valid,
  output wire [3:0]           arr_ready,
  input  wire [511:0]         arr_data,

  input  wire                 enable,
  input  wire [21:0]          now,
  input  wire [20:0]          retry_interval,

  input  wire                 arm_row_valid,
  output wire                 arm_row_ready,
  input  wire [14:0]          arm_row_tag,
  input  wire [63:0]          arm_row_bitmap,
  input  wire [31:0]          arm_row_word,

  input  wire                 arm_tile_valid,
  output wire                 arm_tile_ready,
  input  wire [8:0]           arm_tile_num,
  input  wire [31:0]          arm_tile_word,

  output wire [511:0]         tile_busy,

  output wire                 rel_valid,
  input  wire                 rel_ready,
  output wire [31:0]          rel_data,

  output wire                 reissue_valid,
  input  wire                 reissue_ready,
  output wire [26:0]          reissue_entry,

  output wire [3:0]           ev_check,
  output wire [NUM_BANKS-1:0] ev_tag,
  output wire [NUM_BANKS-1:0] ev_dup
);

  localparam QUEUE_DEPTH = 4;

  // Control and time
  reg        enable_q;
  reg [21:0] now_q;
  reg [21:0] restamp_q;

  always @(posedge clk) begin
    if (rst) begin
      enable_q  <= 1'b0;
      now_q     <= 22'd0;
      restamp_q <= 22'd0;
    end else begin
      enable_q  <= enable;
      now_q     <= now;
      restamp_q <= now + {1'b0, retry_interval};
    end
  end

  // Arrival ingress
  wire [3:0]             send_valid;
  wire [11:0]            send_bank;
  wire [71:0]            send_data;
  wire [4*NUM_BANKS-1:0] credit_return;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_ingress
      agr_ingress #(
        .NUM_BANKS   (NUM_BANKS),
        .QUEUE_DEPTH (QUEUE_DEPTH)
      ) u_ingress (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .enable        (enable_q),
        .arr_valid     (arr_valid[port]),
        .arr_ready     (arr_ready[port]),
        .arr_data      (arr_data[128*port+127:128*port]),
        .send_valid    (send_valid[port]),
        .send_bank     (send_bank[3*port+2:3*port]),
        .send_data     (send_data[18*port+17:18*port]),
        .credit_return (credit_return[NUM_BANKS*port+NUM_BANKS-1:NUM_BANKS*port]),
        .ev_check      (ev_check[port])
      );
    end
  endgenerate

  // Crossbar
  wire [4*NUM_BANKS-1:0]  queue_valid;
  wire [72*NUM_BANKS-1:0] queue_data;
  wire [4*NUM_BANKS-1:0]  queue_pop;

  agr_crossbar #(
    .NUM_BANKS   (NUM_BANKS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_crossbar (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .send_valid    (send_valid),
    .send_bank     (send_bank),
    .send_data     (send_data),
    .credit_return (credit_return),
    .queue_valid   (queue_valid),
    .queue_data    (queue_data),
    .queue_pop     (queue_pop)
  );

  // Row arm stage
  // One arm waits here until its bank's arm register is free. The bank's
  // pending flag is read across the block without a register, which leaves
  // a full cycle for the wire there and back.
  reg        stage_valid_q;
  reg [10:0] stage_tag_q;
  reg [63:0] stage_bitmap_q;
  reg [31:0] stage_word_q;
  wire       stage_clk;

  wire [NUM_BANKS-1:0] arm_pending;
  wire [7:0]           pending_all;
  wire [2:0]           stage_bank = stage_tag_q[10:8];
  wire                 stage_bank_ok = ({29'd0, stage_bank} < NUM_BANKS);
  wire                 dispatch = stage_valid_q & stage_bank_ok & ~pending_all[stage_bank];
  wire                 stage_free = ~stage_valid_q | dispatch | ~stage_bank_ok;
  wire                 arm_accept = arm_row_valid & ~stage_valid_q;

  agr_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (arm_accept),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_tag_q    <= arm_row_tag[10:0];
    stage_bitmap_q <= arm_row_bitmap;
    stage_word_q   <= arm_row_word;
  end

  always @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else if (arm_accept) begin
      stage_valid_q <= 1'b1;
    end else if (stage_free) begin
      stage_valid_q <= 1'b0;
    end
  end

  assign arm_row_ready = ~stage_valid_q;

  // Banks
  wire [NUM_BANKS-1:0]    full_valid;
  wire [6*NUM_BANKS-1:0]  full_tile;
  wire [NUM_BANKS-1:0]    full_pop;
  wire [NUM_BANKS-1:0]    expired_valid;
  wire [85*NUM_BANKS-1:0] expired_data;
  wire [NUM_BANKS-1:0]    expired_pop;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_pending
      if (bank < NUM_BANKS) begin : g_used
        assign pending_all[bank] = arm_pending[bank];
      end else begin : g_unused
        assign pending_all[bank] = 1'b1;
      end
    end

    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
      agr_bank #(
        .BANK (bank)
      ) u_bank (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .queue_valid   (queue_valid[4*bank+3:4*bank]),
        .queue_data    (queue_data[72*bank+71:72*bank]),
        .queue_pop     (queue_pop[4*bank+3:4*bank]),
        .arm_load      (dispatch & (stage_bank == bank)),
        .arm_index     (stage_tag_q[7:0]),
        .arm_bitmap    (stage_bitmap_q),
        .arm_word      (stage_word_q),
        .arm_pending   (arm_pending[bank]),
        .now           (now_q),
        .restamp       (restamp_q),
        .full_valid    (full_valid[bank]),
        .full_tile     (full_tile[6*bank+5:6*bank]),
        .full_pop      (full_pop[bank]),
        .expired_valid (expired_valid[bank]),
        .expired_data  (expired_data[85*bank+84:85*bank]),
        .expired_pop   (expired_pop[bank]),
        .ev_tag        (ev_tag[bank]),
        .ev_dup        (ev_dup[bank])
      );
    end
  endgenerate

  // Tile unit
  agr_tile_unit #(
    .NUM_BANKS (NUM_BANKS)
  ) u_tile (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .full_valid (full_valid),
    .full_tile  (full_tile),
    .full_pop   (full_pop),
    .arm_valid  (arm_tile_valid),
    .arm_ready  (arm_tile_ready),
    .arm_num    (arm_tile_num),
    .arm_word   (arm_tile_word),
    .tile_busy  (tile_busy),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_data   (rel_data)
  );

  // Timeout scanner and re-read queue
  wire        push_valid;
  wire        push_ready;
  wire [26:0] push_entry;

  agr_timeout_scanner #(
    .NUM_BANKS (NUM_BANKS)
  ) u_scanner (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .expired_valid (expired_valid),
    .expired_data  (expired_data),
    .expired_pop   (expired_pop),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_entry    (push_entry)
  );

  agr_reissue_queue u_reissue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_entry    (push_entry),
    .reissue_valid (reissue_valid),
    .reissue_ready (reissue_ready),
    .reissue_entry (reissue_entry)
  );

endmodule
