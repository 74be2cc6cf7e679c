// AHB-Lite slave on hclk
//
// Posted register and staging writes are pushed into the request crossing and
// answered at once. Reads and doorbell writes are pushed the same way and
// keep hreadyout low until the engine's answer comes back through the
// response crossing. STATUS is answered here, so it works while the crossings
// are held, and every other access gets ERROR then.
module agr_ahb_frontend (
  input  wire        hclk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  output wire        irq,

  input  wire        link_hold,
  input  wire        engine_reset,
  input  wire        engine_irq,

  output wire        request_push,
  output wire [42:0] request_entry,
  input  wire        request_full,
  input  wire        request_almost_full,

  input  wire        response_valid,
  output wire        response_pop,
  input  wire [32:0] response_entry
);

  localparam IDLE      = 3'd0;
  localparam POST      = 3'd1;
  localparam POST_WAIT = 3'd2;
  localparam SEND      = 3'd3;
  localparam WAIT      = 3'd4;
  localparam ERROR1    = 3'd5;
  localparam ERROR2    = 3'd6;

  localparam [9:0] STATUS_WORD   = 10'h002;
  localparam [9:0] DOORBELL_WORD = 10'h005;

  reg  [2:0]  state_q;
  reg  [2:0]  state_next;
  reg         ready_q;
  reg         ready_next;
  reg         error_q;
  reg         error_next;
  reg  [2:0]  capture_q;
  reg         access_write_q;
  reg  [11:0] access_addr_q;
  reg  [2:0]  access_size_q;
  reg  [31:0] rdata_q;
  reg  [31:0] rdata_next;
  reg         rdata_load;
  reg         push;
  reg         pop;

  wire start = hsel & hready & htrans[1];

  // Address phase during the reset release
  //
  // An access can start while the synchronizer still holds us in reset. We
  // shift start through three flops during reset and keep hreadyout low while
  // any is set, which covers the two or three edges of the release. A shift
  // register rather than a held flag, because a flag would keep its unknown
  // power-up value through reset.
  wire [2:0] capture_next = {capture_q[1:0], start};
  wire       captured     = |capture_q;

  // Access fields
  wire access_clk;

  agr_clock_gate u_access_gate (
    .clk     (hclk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always @(posedge access_clk) begin
    access_write_q <= hwrite;
    access_addr_q  <= haddr;
    access_size_q  <= hsize;
  end

  // Decode, from the bus or from a captured access
  wire        decode_write = captured ? access_write_q : hwrite;
  wire [11:0] decode_addr  = captured ? access_addr_q : haddr;
  wire [2:0]  decode_size  = captured ? access_size_q : hsize;

  wire decode_word     = (decode_size == 3'b010) & (decode_addr[1:0] == 2'b00);
  wire decode_status   = ~decode_write & (decode_addr[11:2] == STATUS_WORD);
  wire decode_doorbell = decode_write & (decode_addr[11:2] == DOORBELL_WORD);
  wire decode_posted   = decode_write & ~decode_doorbell;

  wire [31:0] status_word = {30'd0, engine_reset, ~link_hold};

  // A posted write in its data phase pushes at this edge, so a new one needs
  // room for two.
  wire posted_room = (state_q == POST) ? ~request_almost_full : ~request_full;

  wire accept = (ready_q & start) | captured;

  always @(*) begin
    state_next = state_q;
    ready_next = ready_q;
    error_next = 1'b0;
    rdata_next = response_entry[31:0];
    rdata_load = 1'b0;
    push       = 1'b0;
    pop        = 1'b0;

    case (state_q)
      POST: begin
        push       = 1'b1;
        state_next = IDLE;
      end
      POST_WAIT: begin
        if (link_hold) begin
          state_next = ERROR1;
          error_next = 1'b1;
        end else if (~request_full) begin
          state_next = POST;
          ready_next = 1'b1;
        end
      end
      SEND: begin
        if (link_hold) begin
          state_next = ERROR1;
          error_next = 1'b1;
        end else if (~request_full) begin
          push       = 1'b1;
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (link_hold) begin
          state_next = ERROR1;
          error_next = 1'b1;
        end else if (response_valid) begin
          pop        = 1'b1;
          rdata_load = 1'b1;
          if (response_entry[32]) begin
            state_next = ERROR1;
            error_next = 1'b1;
          end else begin
            state_next = IDLE;
            ready_next = 1'b1;
          end
        end
      end
      ERROR1: begin
        state_next = ERROR2;
        ready_next = 1'b1;
        error_next = 1'b1;
      end
      default: begin
        state_next = IDLE;
        ready_next = 1'b1;
      end
    endcase

    // New address phase
    if (accept) begin
      if (~decode_word) begin
        state_next = ERROR1;
        ready_next = 1'b0;
        error_next = 1'b1;
      end else if (decode_status) begin
        state_next = IDLE;
        ready_next = 1'b1;
        rdata_next = status_word;
        rdata_load = 1'b1;
      end else if (link_hold) begin
        state_next = ERROR1;
        ready_next = 1'b0;
        error_next = 1'b1;
      end else if (decode_posted & posted_room) begin
        state_next = POST;
        ready_next = 1'b1;
      end else if (decode_posted) begin
        state_next = POST_WAIT;
        ready_next = 1'b0;
      end else begin
        state_next = SEND;
        ready_next = 1'b0;
      end
    end
  end

  always @(posedge hclk) begin
    if (rst) begin
      state_q   <= IDLE;
      ready_q   <= ~|capture_next;
      error_q   <= 1'b0;
      capture_q <= capture_next;
    end else begin
      state_q   <= state_next;
      ready_q   <= ready_next;
      error_q   <= error_next;
      capture_q <= 3'd0;
    end
  end

  // Read data
  wire rdata_clk;

  agr_clock_gate u_rdata_gate (
    .clk     (hclk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= rdata_next;
  end

  // Interrupt
  wire irq_sync;

  agr_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (hclk),
    .rst (rst),
    .d   (engine_irq),
    .q   (irq_sync)
  );

  // Outputs, forced to the idle response for the cycle in which reset rises
  assign hrdata    = rdata_q;
  assign hreadyout = rst ? ~captured : ready_q;
  assign hresp     = error_q & ~rst;
  assign irq       = irq_sync & ~rst;

  assign request_push  = push & ~rst;
  assign request_entry = {access_write_q, access_addr_q[11:2], hwdata};
  assign response_pop  = pop & ~rst;

endmodule
