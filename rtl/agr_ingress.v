// Arrival port ingress: pin register with skid, record checks, per-bank credits
module agr_ingress #(
  parameter NUM_BANKS   = 6,
  parameter QUEUE_DEPTH = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,
  input  wire                 enable,

  input  wire                 arr_valid,
  output wire                 arr_ready,
  input  wire [127:0]         arr_data,

  output wire                 send_valid,
  output wire [2:0]           send_bank,
  output wire [17:0]          send_data,
  input  wire [NUM_BANKS-1:0] credit_return,

  output wire                 ev_check
);

  localparam CREDIT = $clog2(QUEUE_DEPTH + 1);

  reg         arr_ready_q;
  reg         hold_valid_q;
  reg [127:0] hold_q;
  reg         skid_valid_q;
  reg [127:0] skid_q;

  // Record checks
  wire parity_ok   = ~(^hold_q[31:0]) & ~(^hold_q[63:32]) & ~(^hold_q[95:64]) & ~(^hold_q[127:96]);
  wire reserved_ok = ~(|hold_q[15:14]) & ~(|hold_q[62:49]) & ~(|hold_q[94:64]) & ~(|hold_q[126:96]);
  wire opcode_ok   = (hold_q[3:0] == 4'h1) & (hold_q[7:4] == 4'h0);

  wire [2:0]  bank    = hold_q[26:24];
  wire        bank_ok = ({29'd0, bank} < NUM_BANKS);
  wire        record_ok = parity_ok & reserved_ok & opcode_ok & bank_ok & enable;

  // {gen, index, peer}
  wire [17:0] payload = {hold_q[30:27], hold_q[23:16], hold_q[13:8]};

  // Credits
  reg  [CREDIT-1:0] credit_q [0:NUM_BANKS-1];
  wire [7:0]        credit_nonzero;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_credit
      if (index < NUM_BANKS) begin : g_used
        assign credit_nonzero[index] = (credit_q[index] != {CREDIT{1'b0}});
      end else begin : g_unused
        assign credit_nonzero[index] = 1'b0;
      end
    end
  endgenerate

  wire credit_ok = credit_nonzero[bank];

  wire send       = hold_valid_q & record_ok & credit_ok;
  wire drop       = hold_valid_q & ~record_ok;
  wire hold_free  = ~hold_valid_q | send | drop;
  wire accept     = arr_valid & arr_ready_q;
  wire skid_next  = ~hold_free & (skid_valid_q | accept);

  generate
    for (index = 0; index < NUM_BANKS; index = index + 1) begin : g_credit_count
      wire taken = send & (bank == index);

      always @(posedge clk) begin
        if (rst) begin
          credit_q[index] <= QUEUE_DEPTH;
        end else if (taken & ~credit_return[index]) begin
          credit_q[index] <= credit_q[index] - 1'b1;
        end else if (credit_return[index] & ~taken) begin
          credit_q[index] <= credit_q[index] + 1'b1;
        end
      end
    end
  endgenerate

  // Pin register and skid
  // The hold register loads whenever it is free, from the skid when that is
  // full and otherwise from the pins, so no pin signal reaches a gate enable.
  wire hold_clk;
  wire skid_clk;

  agr_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_free),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  agr_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (~hold_free & ~skid_valid_q),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always @(posedge hold_clk) begin
    hold_q <= skid_valid_q ? skid_q : arr_data;
  end

  always @(posedge skid_clk) begin
    skid_q <= arr_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      arr_ready_q  <= 1'b0;
      hold_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (hold_free) begin
        hold_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_next;
      arr_ready_q  <= ~skid_next;
    end
  end

  // Output register towards the bank queues
  reg        send_valid_q;
  reg [2:0]  send_bank_q;
  reg [17:0] send_data_q;
  reg        ev_check_q;
  wire       send_clk;

  agr_clock_gate u_send_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (send_clk)
  );

  always @(posedge send_clk) begin
    send_bank_q <= bank;
    send_data_q <= payload;
  end

  always @(posedge clk) begin
    if (rst) begin
      send_valid_q <= 1'b0;
      ev_check_q   <= 1'b0;
    end else begin
      send_valid_q <= send;
      ev_check_q   <= drop;
    end
  end

  assign arr_ready  = arr_ready_q;
  assign send_valid = send_valid_q;
  assign send_bank  = send_bank_q;
  assign send_data  = send_data_q;
  assign ev_check   = ev_check_q;

endmodule
