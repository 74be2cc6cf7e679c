// Round-robin arbiter, one-hot grant, priority moves past the last winner
module agr_rr_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,
  output wire [WIDTH-1:0] grant
);

  // Ones above the last grant
  reg [WIDTH-1:0] upper_q;

  wire [WIDTH-1:0] upper_request = request & upper_q;
  wire [WIDTH-1:0] upper_grant   = upper_request & (~upper_request + 1'b1);
  wire [WIDTH-1:0] lower_grant   = request & (~request + 1'b1);

  assign grant = (|upper_request) ? upper_grant : lower_grant;

  always @(posedge clk) begin
    if (rst) begin
      upper_q <= {WIDTH{1'b0}};
    end else if (advance & (|request)) begin
      upper_q <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
