// Small flop FIFO, head read through a multiplexer
module agr_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data,
  output wire [$clog2(DEPTH+1)-1:0] count
);

  localparam POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam COUNT   = $clog2(DEPTH + 1);
  localparam integer       LAST_ENTRY = DEPTH - 1;
  localparam [POINTER-1:0] LAST = LAST_ENTRY[POINTER-1:0];

  reg [POINTER-1:0] write_pointer_q;
  reg [POINTER-1:0] read_pointer_q;
  reg [COUNT-1:0]   count_q;
  wire [WIDTH*DEPTH-1:0] entries;

  // Pointers and count
  always @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= {POINTER{1'b0}};
      read_pointer_q  <= {POINTER{1'b0}};
      count_q         <= {COUNT{1'b0}};
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == LAST) ? {POINTER{1'b0}} : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == LAST) ? {POINTER{1'b0}} : read_pointer_q + 1'b1;
      end
      if (push & ~pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop & ~push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Entries
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      reg  [WIDTH-1:0] entry_q;
      wire             entry_clk;

      agr_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & (write_pointer_q == index)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= push_data;
      end

      assign entries[WIDTH*index+WIDTH-1:WIDTH*index] = entry_q;
    end
  endgenerate

  assign head_valid = (count_q != {COUNT{1'b0}});
  assign head_data  = entries[WIDTH*read_pointer_q+:WIDTH];
  assign count      = count_q;

endmodule
