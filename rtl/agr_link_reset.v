// Reset handshake for the AHB crossings
//
// Either reset must clear both sides of both crossing FIFOs. Each side holds
// and clears through its own outputs, under a request/acknowledge exchange
// that the fabric side starts.
module agr_link_reset (
  input  wire eng_clk,
  input  wire eng_rst,
  output wire eng_hold,
  output wire eng_clear,

  input  wire hclk,
  input  wire fab_rst,
  output wire fab_hold,
  output wire fab_clear,
  output wire fab_engine_reset
);

  // The two sides cannot clear at one instant, and a side that still runs
  // would see the other side's pointer jump back to zero, so a side holds
  // first and clears only while the other side is known to hold:
  //   1. the fabric side holds and raises req (after its own reset, or on
  //      seeing down),
  //   2. the engine side holds, clears and raises ack,
  //   3. the fabric side clears and drops req,
  //   4. the engine side releases and drops ack,
  //   5. the fabric side releases.
  // An engine reset of any length sets down, which stays up until the engine
  // sees req, so the fabric side cannot miss it. A fabric reset puts the
  // fabric side back to step 1, and req then stays up until the engine
  // answers, so a short fabric reset is stretched the same way. Neither side
  // releases before the other is out of reset, because each waits for a
  // signal that only the other side's running logic produces.

  // Engine side
  localparam ENG_DOWN = 2'd0;
  localparam ENG_ACK  = 2'd1;
  localparam ENG_RUN  = 2'd2;

  reg  [1:0] eng_state_q;
  reg  [1:0] eng_state_next;
  reg        eng_down_q;
  reg        eng_ack_q;
  reg        eng_reset_q;
  wire       eng_sees_req;
  wire       fab_req;

  // The handshake synchronizers run through both resets, so a side leaving
  // reset sees the other side's current state at once.
  agr_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (eng_clk),
    .rst (1'b0),
    .d   (fab_req),
    .q   (eng_sees_req)
  );

  always @(*) begin
    eng_state_next = eng_state_q;
    case (eng_state_q)
      ENG_DOWN: begin
        if (eng_sees_req) begin
          eng_state_next = ENG_ACK;
        end
      end
      ENG_ACK: begin
        if (~eng_sees_req) begin
          eng_state_next = ENG_RUN;
        end
      end
      default: begin
        if (eng_sees_req) begin
          eng_state_next = ENG_ACK;
        end
      end
    endcase
    if (eng_rst) begin
      eng_state_next = ENG_DOWN;
    end
  end

  always @(posedge eng_clk) begin
    eng_state_q <= eng_state_next;
    eng_down_q  <= eng_state_next == ENG_DOWN;
    eng_ack_q   <= eng_state_next == ENG_ACK;
    eng_reset_q <= eng_rst;
  end

  assign eng_hold  = eng_rst | (eng_state_q != ENG_RUN);
  assign eng_clear = eng_state_next == ENG_ACK;

  // Fabric side
  localparam FAB_HOLD = 2'd0;
  localparam FAB_DROP = 2'd1;
  localparam FAB_RUN  = 2'd2;

  reg  [1:0] fab_state_q;
  reg  [1:0] fab_state_next;
  reg        fab_req_q;
  reg        fab_idle_q;
  wire [2:0] fab_sees;

  agr_sync #(
    .WIDTH (3)
  ) u_engine_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   ({eng_reset_q, eng_ack_q, eng_down_q}),
    .q   (fab_sees)
  );

  wire fab_sees_down = fab_sees[0];
  wire fab_sees_ack  = fab_sees[1];

  // down and ack cross as separate bits and may arrive a cycle apart, so the
  // release waits for both low on two cycles in a row.
  wire fab_engine_idle = ~fab_sees_down & ~fab_sees_ack;

  always @(*) begin
    fab_state_next = fab_state_q;
    case (fab_state_q)
      FAB_HOLD: begin
        if (fab_sees_ack & ~fab_sees_down) begin
          fab_state_next = FAB_DROP;
        end
      end
      FAB_DROP: begin
        if (fab_sees_down) begin
          fab_state_next = FAB_HOLD;
        end else if (fab_engine_idle & fab_idle_q) begin
          fab_state_next = FAB_RUN;
        end
      end
      default: begin
        if (fab_sees_down) begin
          fab_state_next = FAB_HOLD;
        end
      end
    endcase
    if (fab_rst) begin
      fab_state_next = FAB_HOLD;
    end
  end

  always @(posedge hclk) begin
    fab_state_q <= fab_state_next;
    fab_req_q   <= fab_state_next == FAB_HOLD;
    fab_idle_q  <= fab_engine_idle;
  end

  assign fab_req          = fab_req_q;
  assign fab_hold         = fab_rst | (fab_state_q != FAB_RUN);
  assign fab_clear        = fab_state_next == FAB_DROP;
  assign fab_engine_reset = fab_sees[2];

endmodule
