// Lane crossbar: centre lane registers, one lane register per long edge and
// steering into the port queues. The lanes of one cycle have distinct
// clusters, so each port takes at most one batch per cycle.
module ctd_xbar #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // marked lanes
  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES*4-1:0]   lane_cluster,
  input  logic [LANES*96-1:0]  lane_beat,

  // port queues
  output logic [15:0]          port_valid,
  output logic [16*96-1:0]     port_beat
);

  // centre lane registers, holding bits 93:8 of the batch beat (the rest are zero)
  logic [LANES-1:0] centre_valid;
  logic [3:0]       centre_cluster [LANES];
  logic [85:0]      centre_beat [LANES];

  // edge lane registers, west 0 and east 1
  logic [LANES-1:0] edge_valid [2];
  logic [2:0]       edge_port [2][LANES];
  logic [85:0]      edge_beat [2][LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= '0;
    end else begin
      centre_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_valid[k]) begin
        centre_cluster[k] <= lane_cluster[k*4 +: 4];
        centre_beat[k] <= lane_beat[k*96 + 8 +: 86];
      end
    end
  end

  // centre to edge
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid[0] <= '0;
      edge_valid[1] <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        edge_valid[0][k] <= centre_valid[k] && !centre_cluster[k][3];
        edge_valid[1][k] <= centre_valid[k] && centre_cluster[k][3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < LANES; k++) begin
        if (centre_valid[k] && centre_cluster[k][3] == e[0]) begin
          edge_port[e][k] <= centre_cluster[k][2:0];
          edge_beat[e][k] <= centre_beat[k];
        end
      end
    end
  end

  // steering
  always_comb begin
    port_valid = '0;
    port_beat = '0;
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < LANES; k++) begin
        if (edge_valid[n / 8][k] && edge_port[n / 8][k] == n[2:0]) begin
          port_valid[n] = 1'b1;
          port_beat[n*96 + 8 +: 86] = port_beat[n*96 + 8 +: 86] | edge_beat[n / 8][k];
        end
      end
    end
  end

endmodule
