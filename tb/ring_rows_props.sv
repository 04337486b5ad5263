// Ring bank access rule of ctd_ring, proved with tb/ring_rows.sby

// Bank stub: the proof is about the ring's own read and write enables, so the
// read data is left free.
module ctd_rf128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);
endmodule

module ring_rows_props (
  input logic         clk,
  input logic         rst,
  input logic         header_valid,
  input logic [15:0]  header_seq,
  input logic [22:0]  header_count,
  input logic         header_empty,
  input logic         present_hit,
  input logic         pstore_done_valid,
  input logic [8:0]   pstore_done_index,
  input logic [511:0] present,
  input logic [511:0] arrived,
  input logic [15:0]  head,
  input logic [127:0] head_row_select,
  input logic         write_valid,
  input logic [1:0]   write_bank,
  input logic [6:0]   write_row,
  input logic [3:0]   bank_read,
  input logic [3:0]   bank_write,
  input logic [6:0]   bank_row [4]
);

  logic [8:0] write_entry;
  logic       started = 1'b0;

  assign write_entry = {write_row, write_bank};

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  // intake and payload store, as their own checks hold them
  always_comb begin
    if (!rst) begin
      assume (!pstore_done_valid || (present[pstore_done_index] && !arrived[pstore_done_index]));
      assume (!header_valid || present_hit == present[header_seq[8:0]]);
      assume (!header_valid || header_empty == (header_count == 23'd0));
    end
  end

  // no row is read in the cycle in which it is written
  always_comb begin
    if (started && !rst) begin
      assert ((arrived & ~present) == '0);
      assert (head_row_select == (128'd1 << head[8:2]));
      assert (!write_valid || (present[write_entry] && !arrived[write_entry]));
      for (int b = 0; b < 4; b++) begin
        assert (!(bank_read[b] && bank_write[b] && bank_row[b] == write_row));
      end
    end
  end

endmodule

bind ctd_ring ring_rows_props u_rows_props (.*);
