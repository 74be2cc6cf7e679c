// Ingress to bank crossbar: a queue per port at every bank, credits back
module agr_crossbar #(
  parameter NUM_BANKS   = 6,
  parameter QUEUE_DEPTH = 4
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      scan_en,

  input  wire [3:0]                send_valid,
  input  wire [11:0]               send_bank,
  input  wire [71:0]               send_data,
  output wire [4*NUM_BANKS-1:0]    credit_return,

  output wire [4*NUM_BANKS-1:0]    queue_valid,
  output wire [72*NUM_BANKS-1:0]   queue_data,
  input  wire [4*NUM_BANKS-1:0]    queue_pop
);

  // The queues sit at the banks and the credit returns are registered at
  // both ends, because the far banks are about 300 um from the ingress row.
  reg [4*NUM_BANKS-1:0] pop_q;
  reg [4*NUM_BANKS-1:0] return_q;

  genvar bank;
  genvar port;
  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
      for (port = 0; port < 4; port = port + 1) begin : g_port
        wire       push = send_valid[port] & (send_bank[3*port+2:3*port] == bank);
        wire [2:0] unused_count;

        agr_fifo #(
          .WIDTH (18),
          .DEPTH (QUEUE_DEPTH)
        ) u_queue (
          .clk        (clk),
          .rst        (rst),
          .scan_en    (scan_en),
          .push       (push),
          .push_data  (send_data[18*port+17:18*port]),
          .pop        (queue_pop[4*bank+port]),
          .head_valid (queue_valid[4*bank+port]),
          .head_data  (queue_data[72*bank+18*port+17:72*bank+18*port]),
          .count      (unused_count)
        );

        always @(posedge clk) begin
          if (rst) begin
            pop_q[4*bank+port]            <= 1'b0;
            return_q[NUM_BANKS*port+bank] <= 1'b0;
          end else begin
            pop_q[4*bank+port]            <= queue_pop[4*bank+port];
            return_q[NUM_BANKS*port+bank] <= pop_q[4*bank+port];
          end
        end
      end
    end
  endgenerate

  assign credit_return = return_q;

endmodule
