// Behavioural model of fakeram_256x64: read-first single port, one cycle read
module fakeram_256x64 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0]       addr_in,
  input  wire [63:0]      wd_in,
  output reg [63:0]      rd_out
);

  reg [63:0] mem [0:255];

  // The output holds between reads; the design never uses it then
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
