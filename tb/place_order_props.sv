// Round-robin order of ctd_place, proved with tb/place_order.sby
module place_order_props (
  input logic [15:0] after,
  input logic [31:0] ordered
);

  // The clusters at or after the pointer form an upper range. The first half of
  // the order then holds clusters from the pointer up and the second half the
  // wrapped ones below it, so every eligible cluster in the second half has a
  // lower number than every eligible cluster in the first half.
  always_comb begin
    for (int c = 0; c < 15; c++) begin
      assert (!after[c] || after[c + 1]);
    end
    for (int i = 0; i < 16; i++) begin
      for (int j = i; j < 16; j++) begin
        assert (!(ordered[i] && ordered[16 + j]));
      end
    end
  end

endmodule

bind ctd_place place_order_props u_order_props (.after, .ordered);
