// Scoreboard bank: 256 rows, each a 64-bit arrival bitmap and a deadline word
//
// Every SRAM slot goes, in order, to the write-back of the read two cycles
// earlier, an arm write, a forced scan, an arrival read from the four port
// queues, and an idle-cycle scan read. The cycle after a read merges the read
// data, or the write-back register when it holds the same row, and registers
// the result for the write two cycles after the read. A merge that completes a
// row queues one row-full event and clears the row's valid flop, and a scan
// that finds a row past its deadline hands the missing peers to the timeout
// scanner and restamps the deadline.
module agr_bank #(
  parameter BANK = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        test_mode,

  input  wire [3:0]  queue_valid,
  input  wire [71:0] queue_data,
  output wire [3:0]  queue_pop,

  input  wire        arm_load,
  input  wire [7:0]  arm_index,
  input  wire [63:0] arm_bitmap,
  input  wire [31:0] arm_word,
  output wire        arm_pending,

  input  wire [21:0] now,
  input  wire [21:0] restamp,

  output wire        full_valid,
  output wire [5:0]  full_tile,
  input  wire        full_pop,

  output wire        expired_valid,
  output wire [84:0] expired_data,
  input  wire        expired_pop,

  output wire        ev_tag,
  output wire        ev_dup
);

  localparam EVENT_DEPTH = 4;

  // Arm register
  reg        arm_pending_q;
  reg [7:0]  arm_index_q;
  reg [63:0] arm_bitmap_q;
  reg [31:0] arm_word_q;
  wire       arm_clk;

  agr_clock_gate u_arm_gate (
    .clk     (clk),
    .enable  (arm_load),
    .scan_en (scan_en),
    .gclk    (arm_clk)
  );

  always @(posedge arm_clk) begin
    arm_index_q  <= arm_index;
    arm_bitmap_q <= arm_bitmap;
    arm_word_q   <= arm_word;
  end

  // Merge stage, write-back register and row state
  reg        merge_valid_q;
  reg        merge_scan_q;
  reg        merge_forward_q;
  reg [7:0]  merge_row_q;
  reg [3:0]  merge_gen_q;
  reg [5:0]  merge_peer_q;

  reg        write_row_q;
  reg        write_deadline_q;
  reg [7:0]  wb_row_q;
  reg [63:0] wb_bitmap_q;
  reg [31:0] wb_word_q;

  reg [255:0] row_valid_q;
  reg         clear_pending_q;
  reg [7:0]   clear_row_q;

  reg [7:0]  scan_pointer_q;
  reg [5:0]  holdoff_q;
  reg        expired_valid_q;

  wire [2:0] event_count;

  // Slot arbitration
  wire write_slot = write_row_q | write_deadline_q;

  // An arm must not land between a read of its row and that read's
  // write-back, or the write-back would undo it.
  wire arm_blocked = merge_valid_q & (merge_row_q == arm_index_q);
  wire arm_slot    = ~write_slot & arm_pending_q & ~arm_blocked;
  wire free_slot   = ~write_slot & ~arm_slot;

  // A read that could complete a row needs room in the row-full queue for
  // itself and for the read still being merged, so no event is ever dropped.
  wire event_room = ({1'b0, event_count} + {3'b000, merge_valid_q}) < EVENT_DEPTH;

  wire scan_row_cleared = clear_pending_q & (clear_row_q == scan_pointer_q);
  wire scan_candidate   = row_valid_q[scan_pointer_q] & ~scan_row_cleared;
  wire expired_room     = ~expired_valid_q & ~(merge_valid_q & merge_scan_q);
  wire scan_want        = scan_candidate & event_room & expired_room;
  wire scan_forced      = scan_want & (holdoff_q == 6'd63);

  wire arrival_want = (|queue_valid) & event_room;
  wire scan_slot    = free_slot & scan_want & (scan_forced | ~arrival_want);
  wire arrival_slot = free_slot & arrival_want & ~scan_slot;
  wire read_start   = arrival_slot | scan_slot;

  // Port queue choice
  wire [3:0] queue_grant;

  agr_rr_arbiter #(
    .WIDTH (4)
  ) u_queue_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (queue_valid),
    .advance (arrival_slot),
    .grant   (queue_grant)
  );

  wire [17:0] queue_head = ({18{queue_grant[0]}} & queue_data[17:0])
                         | ({18{queue_grant[1]}} & queue_data[35:18])
                         | ({18{queue_grant[2]}} & queue_data[53:36])
                         | ({18{queue_grant[3]}} & queue_data[71:54]);

  assign queue_pop = queue_grant & {4{arrival_slot}};

  wire [7:0] read_row    = scan_slot ? scan_pointer_q : queue_head[13:6];
  wire [7:0] wb_row_next = merge_valid_q ? merge_row_q : wb_row_q;

  // SRAM ports
  wire        row_ce      = (write_slot & write_row_q) | arm_slot | read_start;
  wire        deadline_ce = (write_slot & write_deadline_q) | arm_slot | read_start;
  wire        sram_we     = write_slot | arm_slot;
  wire [7:0]  sram_addr   = write_slot ? wb_row_q : (arm_slot ? arm_index_q : read_row);
  wire [63:0] row_wdata   = write_slot ? wb_bitmap_q : arm_bitmap_q;
  wire [31:0] deadline_wdata = write_slot ? wb_word_q : arm_word_q;
  wire [63:0] row_rdata;
  wire [31:0] deadline_rdata;

  agr_sram #(
    .DEPTH (256),
    .WIDTH (64),
    .ADDR  (8)
  ) u_row_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (row_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (row_wdata),
    .rdata     (row_rdata)
  );

  agr_sram #(
    .DEPTH (256),
    .WIDTH (32),
    .ADDR  (8)
  ) u_deadline_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (deadline_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (deadline_wdata),
    .rdata     (deadline_rdata)
  );

  // Merge
  // The write-back register always holds the latest contents of its row,
  // because every write goes through it or, for an arm, updates it. So the
  // forwarding select needs only the row and is worked out in the read cycle.
  wire [63:0] data_bitmap = merge_forward_q ? wb_bitmap_q : row_rdata;
  wire [31:0] data_word   = merge_forward_q ? wb_word_q : deadline_rdata;

  wire [63:0] peer_bit = {{63{1'b0}}, ~merge_scan_q} << merge_peer_q;
  wire [63:0] merged   = data_bitmap | peer_bit;
  wire        row_full = &merged;
  wire        already  = |(data_bitmap & peer_bit);

  wire merge_row_cleared = clear_pending_q & (clear_row_q == merge_row_q);
  wire row_live          = merge_valid_q & row_valid_q[merge_row_q] & ~merge_row_cleared;
  wire gen_match         = (data_word[31:28] == merge_gen_q);
  wire arrival_live      = row_live & ~merge_scan_q & gen_match;
  wire scan_live         = row_live & merge_scan_q;
  wire complete          = (arrival_live | scan_live) & row_full;
  wire bit_set           = arrival_live & ~already;

  // Deadline compare in 22-bit wrapping time
  wire [21:0] elapsed     = now - data_word[21:0];
  wire        restamp_row = scan_live & ~row_full & ~elapsed[21];

  wire [63:0] wb_bitmap_merged = data_bitmap | (peer_bit & {64{arrival_live}});
  wire [31:0] wb_word_merged   = restamp_row ? {data_word[31:22], restamp} : data_word;

  // Write-back register
  wire arm_hits_wb = arm_slot & (arm_index_q == wb_row_q);
  wire wb_clk;

  agr_clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (merge_valid_q | arm_hits_wb),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  always @(posedge wb_clk) begin
    if (merge_valid_q) begin
      wb_bitmap_q <= wb_bitmap_merged;
      wb_word_q   <= wb_word_merged;
    end else begin
      wb_bitmap_q <= arm_bitmap_q;
      wb_word_q   <= arm_word_q;
    end
  end

  // Pipeline control
  always @(posedge clk) begin
    if (rst) begin
      arm_pending_q    <= 1'b0;
      merge_valid_q    <= 1'b0;
      merge_scan_q     <= 1'b0;
      merge_forward_q  <= 1'b0;
      wb_row_q         <= 8'd0;
      write_row_q      <= 1'b0;
      write_deadline_q <= 1'b0;
      clear_pending_q  <= 1'b0;
      scan_pointer_q   <= 8'd0;
      holdoff_q        <= 6'd0;
      expired_valid_q  <= 1'b0;
    end else begin
      if (arm_load) begin
        arm_pending_q <= 1'b1;
      end else if (arm_slot) begin
        arm_pending_q <= 1'b0;
      end

      merge_valid_q   <= read_start;
      merge_scan_q    <= scan_slot;
      merge_forward_q <= (wb_row_next == read_row);

      wb_row_q         <= wb_row_next;
      write_row_q      <= bit_set;
      write_deadline_q <= restamp_row;

      clear_pending_q <= complete;

      if (scan_slot | ~scan_candidate) begin
        scan_pointer_q <= scan_pointer_q + 8'd1;
      end

      // The count also runs while the scan waits on its own merge or on the
      // timeout scanner. Otherwise those cycles would stretch the forced
      // scan's period past 64 cycles under full load.
      if (scan_slot) begin
        holdoff_q <= 6'd0;
      end else if (scan_candidate & event_room & (holdoff_q != 6'd63)) begin
        holdoff_q <= holdoff_q + 6'd1;
      end

      if (restamp_row) begin
        expired_valid_q <= 1'b1;
      end else if (expired_pop) begin
        expired_valid_q <= 1'b0;
      end
    end
  end

  // Merge-stage data
  always @(posedge clk) begin
    merge_row_q  <= read_row;
    merge_gen_q  <= queue_head[17:14];
    merge_peer_q <= queue_head[5:0];
    clear_row_q  <= merge_row_q;
  end

  // Row-valid flops
  // The clear of a completed row lands one cycle after its merge, which keeps
  // the 256-way fanout off the merge path. The merge and the scan pointer
  // compare against the pending clear, so the row reads invalid at once.
  always @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 256'd0;
    end else begin
      if (clear_pending_q) begin
        row_valid_q[clear_row_q] <= 1'b0;
      end
      if (arm_slot) begin
        row_valid_q[arm_index_q] <= 1'b1;
      end
    end
  end

  // Row-full queue
  agr_fifo #(
    .WIDTH (6),
    .DEPTH (EVENT_DEPTH)
  ) u_full_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (complete),
    .push_data  (merge_row_q[7:2]),
    .pop        (full_pop),
    .head_valid (full_valid),
    .head_data  (full_tile),
    .count      (event_count)
  );

  // Expired row
  // The data loads on every scan merge. A scan starts only while this
  // register is free, so nothing waiting is overwritten.
  reg [14:0] expired_tag_q;
  reg [5:0]  expired_slot_q;
  reg [63:0] expired_missing_q;
  wire       expired_clk;
  wire [2:0] bank_number = BANK;

  agr_clock_gate u_expired_gate (
    .clk     (clk),
    .enable  (merge_valid_q & merge_scan_q),
    .scan_en (scan_en),
    .gclk    (expired_clk)
  );

  always @(posedge expired_clk) begin
    expired_tag_q     <= {data_word[31:28], bank_number, merge_row_q};
    expired_slot_q    <= data_word[27:22];
    expired_missing_q <= ~data_bitmap;
  end

  assign expired_valid = expired_valid_q;
  assign expired_data  = {expired_tag_q, expired_slot_q, expired_missing_q};

  // Event pulses
  reg ev_tag_q;
  reg ev_dup_q;

  always @(posedge clk) begin
    if (rst) begin
      ev_tag_q <= 1'b0;
      ev_dup_q <= 1'b0;
    end else begin
      ev_tag_q <= merge_valid_q & ~merge_scan_q & ~arrival_live;
      ev_dup_q <= arrival_live & already;
    end
  end

  assign ev_tag      = ev_tag_q;
  assign ev_dup      = ev_dup_q;
  assign arm_pending = arm_pending_q;

endmodule
