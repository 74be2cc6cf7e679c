// Tile unit: row-full events to tile counts, one release per four rows
//
// The count entries live in two SRAMs, tiles of banks 0-3 and of banks 4 and
// up, and follow the bank's slot rule: the write-back of the read two cycles
// earlier, then a tile arm, then one row-full event per cycle over both SRAMs.
// The merge adds one to rows_done, forwarding from the write-back register,
// and the fourth row queues the stored release word and frees the tile.
module agr_tile_unit #(
  parameter NUM_BANKS = 6
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   scan_en,
  input  wire                   test_mode,

  input  wire [NUM_BANKS-1:0]   full_valid,
  input  wire [6*NUM_BANKS-1:0] full_tile,
  output wire [NUM_BANKS-1:0]   full_pop,

  input  wire                   arm_valid,
  output wire                   arm_ready,
  input  wire [8:0]             arm_num,
  input  wire [31:0]            arm_word,

  output wire [511:0]           tile_busy,

  output wire                   rel_valid,
  input  wire                   rel_ready,
  output wire [31:0]            rel_data
);

  localparam RELEASE_FIFO  = 3;
  localparam RELEASE_DEPTH = RELEASE_FIFO + 1;

  // Arm register
  reg        arm_pending_q;
  reg [8:0]  arm_num_q;
  reg [31:0] arm_word_q;
  wire       arm_accept = arm_valid & ~arm_pending_q;
  wire       arm_clk;

  agr_clock_gate u_arm_gate (
    .clk     (clk),
    .enable  (arm_accept),
    .scan_en (scan_en),
    .gclk    (arm_clk)
  );

  always @(posedge arm_clk) begin
    arm_num_q  <= arm_num;
    arm_word_q <= arm_word;
  end

  // Pipeline state
  reg        merge_valid_q;
  reg        merge_forward_q;
  reg [8:0]  merge_key_q;
  reg        write_pending_q;
  reg [8:0]  wb_key_q;
  reg [33:0] wb_word_q;
  reg [NUM_BANKS-1:0] pop_q;

  wire [2:0] release_count;

  // Slot arbitration
  wire arm_select    = arm_num_q[8];
  wire write_select  = wb_key_q[8];
  wire arm_blocked   = merge_valid_q & (merge_key_q == arm_num_q);
  wire arm_slot      = arm_pending_q & ~(write_pending_q & (write_select == arm_select)) & ~arm_blocked;

  wire [1:0] sram_busy;
  assign sram_busy[0] = (write_pending_q & ~write_select) | (arm_slot & ~arm_select);
  assign sram_busy[1] = (write_pending_q & write_select) | (arm_slot & arm_select);

  // An event read needs room in the release queue for itself and for the
  // event still being merged.
  wire release_room = ({1'b0, release_count} + {3'b000, merge_valid_q}) < RELEASE_DEPTH;

  wire [NUM_BANKS-1:0] request;
  wire [NUM_BANKS-1:0] grant;
  wire [8:0]           tile_key [0:NUM_BANKS-1];

  genvar bank;
  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_request
      wire [2:0] bank_number = bank;

      assign tile_key[bank] = {bank_number, full_tile[6*bank+5:6*bank]};
      assign request[bank]  = full_valid[bank] & ~pop_q[bank] & ~sram_busy[bank_number[2]] & release_room;
    end
  endgenerate

  agr_rr_arbiter #(
    .WIDTH (NUM_BANKS)
  ) u_event_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  wire read_start = |request;

  reg [8:0] read_key;
  integer   choice;

  always @(*) begin
    read_key = 9'd0;
    for (choice = 0; choice < NUM_BANKS; choice = choice + 1) begin
      read_key = read_key | ({9{grant[choice]}} & tile_key[choice]);
    end
  end

  wire [8:0] wb_key_next = merge_valid_q ? merge_key_q : wb_key_q;

  // Count SRAMs
  wire write_low  = write_pending_q & ~write_select;
  wire write_high = write_pending_q & write_select;
  wire arm_low    = arm_slot & ~arm_select;
  wire arm_high   = arm_slot & arm_select;
  wire read_low   = read_start & ~read_key[8];
  wire read_high  = read_start & read_key[8];

  wire [7:0]  low_addr   = write_low ? wb_key_q[7:0] : (arm_low ? arm_num_q[7:0] : read_key[7:0]);
  wire [7:0]  high_addr  = write_high ? wb_key_q[7:0] : (arm_high ? arm_num_q[7:0] : read_key[7:0]);
  wire [33:0] low_wdata  = write_low ? wb_word_q : {2'b00, arm_word_q};
  wire [33:0] high_wdata = write_high ? wb_word_q : {2'b00, arm_word_q};
  wire [33:0] low_rdata;
  wire [33:0] high_rdata;

  agr_sram #(
    .DEPTH (256),
    .WIDTH (34),
    .ADDR  (8)
  ) u_count_ram0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (write_low | arm_low | read_low),
    .we        (write_low | arm_low),
    .addr      (low_addr),
    .wdata     (low_wdata),
    .rdata     (low_rdata)
  );

  agr_sram #(
    .DEPTH (256),
    .WIDTH (34),
    .ADDR  (8)
  ) u_count_ram1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (write_high | arm_high | read_high),
    .we        (write_high | arm_high),
    .addr      (high_addr),
    .wdata     (high_wdata),
    .rdata     (high_rdata)
  );

  // Count update
  wire [33:0] sram_word  = merge_key_q[8] ? high_rdata : low_rdata;
  wire [33:0] data_word  = merge_forward_q ? wb_word_q : sram_word;
  wire [1:0]  rows_done  = data_word[33:32];
  wire        last_row   = merge_valid_q & (rows_done == 2'd3);

  wire arm_hits_wb = arm_slot & (arm_num_q == wb_key_q);
  wire wb_clk;

  agr_clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (merge_valid_q | arm_hits_wb),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  always @(posedge wb_clk) begin
    if (merge_valid_q) begin
      wb_word_q <= {rows_done + 2'd1, data_word[31:0]};
    end else begin
      wb_word_q <= {2'b00, arm_word_q};
    end
  end

  // Control
  reg       clear_pending_q;
  reg [8:0] clear_key_q;

  always @(posedge clk) begin
    if (rst) begin
      arm_pending_q   <= 1'b0;
      merge_valid_q   <= 1'b0;
      merge_forward_q <= 1'b0;
      write_pending_q <= 1'b0;
      wb_key_q        <= 9'd0;
      pop_q           <= {NUM_BANKS{1'b0}};
      clear_pending_q <= 1'b0;
    end else begin
      if (arm_accept) begin
        arm_pending_q <= 1'b1;
      end else if (arm_slot) begin
        arm_pending_q <= 1'b0;
      end

      merge_valid_q   <= read_start;
      merge_forward_q <= (wb_key_next == read_key);
      write_pending_q <= merge_valid_q;
      wb_key_q        <= wb_key_next;
      pop_q           <= grant & {NUM_BANKS{read_start}};
      clear_pending_q <= last_row;
    end
  end

  // Merge-stage data
  always @(posedge clk) begin
    merge_key_q <= read_key;
    clear_key_q <= merge_key_q;
  end

  // Busy flags
  // The flag is cleared a cycle after its release is queued, which keeps the
  // 512-way decode off the count path.
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_busy
      if (bank < NUM_BANKS) begin : g_used
        reg [63:0] busy_q;
        wire [2:0] bank_number = bank;

        always @(posedge clk) begin
          if (rst) begin
            busy_q <= 64'd0;
          end else begin
            if (clear_pending_q & (clear_key_q[8:6] == bank_number)) begin
              busy_q[clear_key_q[5:0]] <= 1'b0;
            end
            if (arm_slot & (arm_num_q[8:6] == bank_number)) begin
              busy_q[arm_num_q[5:0]] <= 1'b1;
            end
          end
        end

        assign tile_busy[64*bank+63:64*bank] = busy_q;
      end else begin : g_unused
        assign tile_busy[64*bank+63:64*bank] = 64'd0;
      end
    end
  endgenerate

  // Release queue
  // The output register feeds the pins directly. A release goes straight
  // into it when it is free and nothing older waits in the FIFO.
  reg        rel_valid_q;
  reg [31:0] rel_data_q;

  wire        fifo_valid;
  wire [31:0] fifo_head;
  wire [1:0]  fifo_count;

  wire rel_take    = rel_valid_q & rel_ready;
  wire fifo_pop    = rel_take & fifo_valid;
  wire direct_load = last_row & (~rel_valid_q | rel_take) & ~fifo_valid;
  wire fifo_push   = last_row & ~direct_load;
  wire out_load    = direct_load | fifo_pop;
  wire out_clk;

  agr_fifo #(
    .WIDTH (32),
    .DEPTH (RELEASE_FIFO)
  ) u_release_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_data  (data_word[31:0]),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_head),
    .count      (fifo_count)
  );

  agr_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    rel_data_q <= fifo_pop ? fifo_head : data_word[31:0];
  end

  always @(posedge clk) begin
    if (rst) begin
      rel_valid_q <= 1'b0;
    end else if (out_load) begin
      rel_valid_q <= 1'b1;
    end else if (rel_take) begin
      rel_valid_q <= 1'b0;
    end
  end

  assign release_count = {1'b0, fifo_count} + {2'b00, rel_valid_q};

  assign full_pop  = pop_q;
  assign arm_ready = ~arm_pending_q;
  assign rel_valid = rel_valid_q;
  assign rel_data  = rel_data_q;

endmodule
