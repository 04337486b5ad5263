// Lanes of ctd_alloc into the payload senders, proved with tb/alloc_lanes.sby
module alloc_lanes_props #(
  parameter int LANES = 3
) (
  input logic               clk,
  input logic [LANES-1:0]   batch_valid,
  input logic               dispatch,
  input logic [LANES-1:0]   lane_valid,
  input logic [LANES-1:0]   lane_marked,
  input logic [LANES-1:0]   lane_last,
  input logic [LANES*6-1:0] lane_bytes,
  input logic [93:0]        queued [2][LANES],
  input logic [LANES-1:0]   queued_valid [2]
);

  // cluster choice
  logic             dispatched;
  logic [LANES-1:0] dispatched_valid;

  always_ff @(posedge clk) begin
    dispatched <= dispatch;
    dispatched_valid <= batch_valid;
  end

  // A dispatch takes a cycle with batches, and its lanes are valid in the
  // next cycle unless the choice is being reset.
  always_comb begin
    assume (!dispatch || batch_valid != '0);
    assume (lane_valid == '0 || (dispatched && lane_valid == dispatched_valid));
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      assert (!(lane_marked[k] || lane_last[k]) || lane_bytes[k*6 +: 6] != 6'd0);
      assert (lane_valid[k] || lane_valid == '0 || lane_bytes[k*6 +: 6] == 6'd0);

      // bytes are the low field of batch_t
      for (int q = 0; q < 2; q++) begin
        assert (queued_valid[q][k] || queued[q][k][5:0] == 6'd0);
      end
    end
  end

endmodule

bind ctd_alloc alloc_lanes_props #(.LANES(LANES)) u_lanes_props (.*);
