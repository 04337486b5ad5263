// Behavioural model of the fakeram_256x64 macro, pin names as in its LEF
module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);
  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;

  reg [63:0] mem [0:255];
  reg [63:0] rd_out;

  // a write replaces the row and leaves the read data as it was
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end
endmodule
