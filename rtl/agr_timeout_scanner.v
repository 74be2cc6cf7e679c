// Timeout scanner: expired rows from the banks to one re-read entry per missing peer
module agr_timeout_scanner #(
  parameter NUM_BANKS = 6
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,

  input  wire [NUM_BANKS-1:0]    expired_valid,
  input  wire [85*NUM_BANKS-1:0] expired_data,
  output wire [NUM_BANKS-1:0]    expired_pop,

  output wire                    push_valid,
  input  wire                    push_ready,
  output wire [26:0]             push_entry
);

  reg [63:0]          work_missing_q;
  reg [14:0]          work_tag_q;
  reg [5:0]           work_slot_q;
  reg [NUM_BANKS-1:0] pop_q;

  // Lowest missing peer
  wire [63:0] lowest    = work_missing_q & (~work_missing_q + 64'd1);
  wire [63:0] remaining = work_missing_q & ~lowest;

  reg [5:0] peer;
  integer   position;

  always @(*) begin
    peer = 6'd0;
    for (position = 0; position < 64; position = position + 1) begin
      peer = peer | ({6{lowest[position]}} & position[5:0]);
    end
  end

  wire work_active = |work_missing_q;
  wire emit        = work_active & push_ready;
  wire work_free   = ~work_active | (emit & ~(|remaining));

  // Bank choice
  // A bank's expired register clears one cycle after our pop, so a bank
  // popped in the last cycle is skipped.
  wire [NUM_BANKS-1:0] request = expired_valid & ~pop_q;
  wire [NUM_BANKS-1:0] grant;
  wire                 take = work_free & (|request);

  agr_rr_arbiter #(
    .WIDTH (NUM_BANKS)
  ) u_bank_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .advance (take),
    .grant   (grant)
  );

  reg [84:0] selected;
  integer    bank;

  always @(*) begin
    selected = 85'd0;
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
      selected = selected | ({85{grant[bank]}} & expired_data[85*bank+:85]);
    end
  end

  // Work register
  wire missing_clk;
  wire row_clk;

  agr_clock_gate u_missing_gate (
    .clk     (clk),
    .enable  (rst | take | emit),
    .scan_en (scan_en),
    .gclk    (missing_clk)
  );

  agr_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always @(posedge missing_clk) begin
    if (rst) begin
      work_missing_q <= 64'd0;
    end else if (take) begin
      work_missing_q <= selected[63:0];
    end else begin
      work_missing_q <= remaining;
    end
  end

  always @(posedge row_clk) begin
    work_tag_q  <= selected[84:70];
    work_slot_q <= selected[69:64];
  end

  always @(posedge clk) begin
    if (rst) begin
      pop_q <= {NUM_BANKS{1'b0}};
    end else begin
      pop_q <= grant & {NUM_BANKS{take}};
    end
  end

  assign expired_pop = pop_q;
  assign push_valid  = work_active;
  assign push_entry  = {work_slot_q, peer, work_tag_q};

endmodule
