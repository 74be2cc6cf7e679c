// Register-block and post-unit part of the failed-peer mask patch. Its inputs
// are nets of the routed base design, most of them flop outputs in the QN
// polarity that the scan flops give, and its outputs replace base nets at
// the patch points listed in the run record. The function is that of the
// patched register block and post unit for the same base signals.
module agr_eco_regs (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rst,

  input  wire [9:0]  word_n,
  input  wire        write_n,
  input  wire        valid_n,
  input  wire [31:0] data_n,
  input  wire        command_valid_n,
  input  wire [32:0] entry,

  input  wire        done_valid_n,
  input  wire [5:0]  done_slot_n,
  input  wire [5:0]  post_slot_n,
  input  wire        post_active,
  input  wire        req_valid_n,
  input  wire        req_type,
  input  wire [63:0] busy_n,
  input  wire [63:0] busy_next,

  output wire        pop_n,
  output wire        valid_next_n,
  output wire [32:0] entry_next,
  output wire [63:0] mask,
  output wire        mask_hold_n,
  output wire        done_now_n,
  output wire        irq_done_n,
  output wire [63:0] busy_next_masked,
  output wire        post_idle_free
);

  wire [9:0]  word  = ~word_n;
  wire [31:0] data  = ~data_n;
  wire [5:0]  done_slot = ~done_slot_n;
  wire [5:0]  post_slot = ~post_slot_n;
  wire [63:0] busy = ~busy_n;

  // Mask word decode
  wire mask_page     = (word[9:5] == 5'd0) & word[4] & ~word[3] & ~word[2];
  wire word_lo       = mask_page & ~word[1] & word[0];
  wire word_hi       = mask_page & word[1] & ~word[0];
  wire write_command = ~valid_n & ~write_n;
  wire mask_write    = write_command & (word_lo | word_hi);

  // Hold pulse and load
  reg  mask_hold_q;
  reg  mask_load_q;
  wire mask_start = mask_write & ~mask_hold_q & ~mask_load_q;

  always @(posedge clk) begin
    mask_hold_q <= ~rst & mask_start;
    mask_load_q <= ~rst & mask_hold_q;
  end

  wire command_hold = mask_write & ~mask_load_q;

  assign pop_n        = command_valid_n | command_hold;
  assign valid_next_n = rst | (command_valid_n & ~command_hold);
  assign mask_hold_n  = ~mask_hold_q;

  // Mask flops, four gates of 16
  wire [3:0] mask_clk;
  wire       enable_lo = rst | (write_command & word_lo & mask_load_q);
  wire       enable_hi = rst | (write_command & word_hi & mask_load_q);

  ICGx5_ASAP7_75t_R u_gate_0 (.CLK(clk), .ENA(enable_lo), .SE(scan_en), .GCLK(mask_clk[0]));
  ICGx5_ASAP7_75t_R u_gate_1 (.CLK(clk), .ENA(enable_lo), .SE(scan_en), .GCLK(mask_clk[1]));
  ICGx5_ASAP7_75t_R u_gate_2 (.CLK(clk), .ENA(enable_hi), .SE(scan_en), .GCLK(mask_clk[2]));
  ICGx5_ASAP7_75t_R u_gate_3 (.CLK(clk), .ENA(enable_hi), .SE(scan_en), .GCLK(mask_clk[3]));

  reg [15:0] mask_q0;
  reg [15:0] mask_q1;
  reg [15:0] mask_q2;
  reg [15:0] mask_q3;

  always @(posedge mask_clk[0]) mask_q0 <= rst ? 16'd0 : data[15:0];
  always @(posedge mask_clk[1]) mask_q1 <= rst ? 16'd0 : data[31:16];
  always @(posedge mask_clk[2]) mask_q2 <= rst ? 16'd0 : data[15:0];
  always @(posedge mask_clk[3]) mask_q3 <= rst ? 16'd0 : data[31:16];

  assign mask = {mask_q3, mask_q2, mask_q1, mask_q0};

  // Read-back
  // The base answers both words with an error and zero data, so the mask
  // bits are ORed into the data and the error is cleared.
  wire read_lo = ~write_command & word_lo;
  wire read_hi = ~write_command & word_hi;

  assign entry_next[31:0] = entry[31:0] | ({32{read_lo}} & mask[31:0]) | ({32{read_hi}} & mask[63:32]);
  assign entry_next[32]   = entry[32] & ~(read_lo | read_hi);

  // Collective released before its last post
  wire post_held  = ~req_valid_n & ~req_type;
  wire post_open  = post_active | post_held;
  wire done_valid = ~done_valid_n;

  reg       early_valid_q;
  reg [5:0] early_slot_q;

  wire done_early  = done_valid & post_open & (post_slot == done_slot);
  wire done_now    = done_valid & ~done_early;
  wire early_clear = early_valid_q & ~(post_open & (post_slot == early_slot_q));

  always @(posedge clk) begin
    early_valid_q <= ~rst & (done_early | (early_valid_q & ~early_clear));
    early_slot_q  <= done_early ? done_slot : early_slot_q;
  end

  assign done_now_n     = ~done_now;
  assign irq_done_n     = ~(done_now | early_clear);
  assign post_idle_free = ~post_active & ~post_held;

  // A doorbell sets only a slot that is not busy, so the early clear needs
  // no priority against it.
  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : g_busy
      assign busy_next_masked[slot] = busy_next[slot] & ~(early_clear & (early_slot_q == slot) & busy[slot]);
    end
  endgenerate

endmodule
