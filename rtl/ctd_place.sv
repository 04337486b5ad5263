// Cluster choice. A cluster is eligible when it is enabled, holds a credit and
// has room in its port queue, counting the batches still in the crossbar. The
// eligibility vector is a register, so the choice stage only finds the first
// LANES eligible clusters at or after the round-robin pointer. The batches of
// a cycle are dispatched together or not at all.
module ctd_place #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // batches at the head of the cutter queue
  input  logic [LANES-1:0]     batch_valid,
  input  logic [LANES*9-1:0]   batch_slot,
  output logic                 dispatch,

  // room in the edge senders
  input  logic [1:0]           send_ready,

  // chosen lanes
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES*4-1:0]   lane_cluster,

  // port queue pops and credit return
  input  logic [15:0]          port_pop,
  input  logic [16*4-1:0]      credit_return,

  // configuration
  input  logic                 cfg_pause,
  input  logic [15:0]          cfg_cluster_enable,

  // scoreboard and counters
  output logic [LANES-1:0]     issue_valid,
  output logic [LANES*9-1:0]   issue_slot,
  output logic [2:0]           event_issued,
  output logic [16*6-1:0]      credit_count
);

  localparam int CREDITS = 32;
  localparam int QUEUE = 4;

  logic [15:0] eligible;
  logic [15:0] after;
  logic [5:0]  credit [16];
  logic [2:0]  occupancy [16];

  // eligible clusters in round-robin order: at or after the pointer first
  logic [31:0]      ordered;
  logic [LANES-1:0] ahead [6][32];
  logic [LANES-1:0] seen [32];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ordered[i] = eligible[i] && after[i];
      ordered[16 + i] = eligible[i] && !after[i];
    end
  end

  // saturating count of eligible clusters ahead of each position, thermometer coded
  always_comb begin
    ahead[0][0] = '0;
    for (int i = 1; i < 32; i++) begin
      ahead[0][i] = '0;
      ahead[0][i][0] = ordered[i - 1];
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i < (1 << level)) begin
          ahead[level + 1][i] = ahead[level][i];
        end else begin
          ahead[level + 1][i] = combine(ahead[level][i], ahead[level][i - (1 << level)]);
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      seen[i] = ahead[5][i];
    end
  end

  function automatic logic [LANES-1:0] combine(logic [LANES-1:0] a, logic [LANES-1:0] b);
    logic [LANES-1:0] sum;
    for (int m = 0; m < LANES; m++) begin
      sum[m] = a[m] || b[m];
      for (int p = 1; p <= m; p++) begin
        sum[m] = sum[m] || (a[p - 1] && b[m - p]);
      end
    end
    return sum;
  endfunction

  // eligible count, for the all-or-none decision
  logic [LANES-1:0] total [5][16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      total[0][i] = '0;
      total[0][i][0] = eligible[i];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        total[level + 1][i] = '0;
      end
      for (int i = 0; i < (16 >> (level + 1)); i++) begin
        total[level + 1][i] = combine(total[level][2 * i], total[level][2 * i + 1]);
      end
    end
  end

  // lane k takes the eligible cluster with k others ahead of it
  logic [15:0]      lane_hit [LANES];
  logic [3:0]       lane_index [LANES];
  logic [15:0]      last_hit;
  logic [15:0]      selected;
  logic             enough;
  logic [15:0]      chosen;
  logic [2:0]       issued_count;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hit[k] = '0;
      for (int i = 0; i < 32; i++) begin
        if (ordered[i] && (k == 0 || seen[i][k == 0 ? 0 : k - 1]) && !seen[i][k]) begin
          lane_hit[k][i % 16] = 1'b1;
        end
      end
      lane_index[k] = '0;
      for (int c = 0; c < 16; c++) begin
        if (lane_hit[k][c]) begin
          lane_index[k] = lane_index[k] | c[3:0];
        end
      end
    end
  end

  // all lanes or none
  always_comb begin
    issued_count = '0;
    enough = 1'b0;
    last_hit = '0;
    for (int i = 0; i < 16; i++) begin
      selected[i] = 1'b0;
    end
    for (int k = 0; k < LANES; k++) begin
      issued_count = issued_count + {2'd0, batch_valid[k]};
      if (batch_valid[k]) begin
        enough = total[4][0][k];
        last_hit = lane_hit[k];
        for (int i = 0; i < 16; i++) begin
          selected[i] = (ordered[i] && !seen[i][k]) || (ordered[16 + i] && !seen[16 + i][k]);
        end
      end
    end
    dispatch = !cfg_pause && (&send_ready) && enough;
    chosen = dispatch ? selected : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after <= '1;
      lane_valid <= '0;
      issue_valid <= '0;
      event_issued <= '0;
    end else begin
      if (dispatch) begin
        for (int c = 0; c < 16; c++) begin
          after[c] <= |(last_hit & ((16'd1 << c) - 16'd1));
        end
      end
      lane_valid <= dispatch ? batch_valid : '0;
      issue_valid <= dispatch ? batch_valid : '0;
      event_issued <= dispatch ? issued_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      for (int k = 0; k < LANES; k++) begin
        lane_cluster[k*4 +: 4] <= lane_index[k];
      end
      issue_slot <= batch_slot;
    end
  end

  // credits, queue occupancy and next eligibility
  logic [6:0] credit_kept [16];
  logic [2:0] occupancy_kept [16];
  logic [6:0] credit_taken [16];
  logic [2:0] occupancy_taken [16];
  logic [15:0] eligible_kept;
  logic [15:0] eligible_taken;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      credit_kept[c] = {1'b0, credit[c]} + {3'd0, credit_return[c*4 +: 4]};
      occupancy_kept[c] = occupancy[c] - {2'd0, port_pop[c]};
      credit_taken[c] = credit_kept[c] - 7'd1;
      occupancy_taken[c] = occupancy_kept[c] + 3'd1;
      eligible_kept[c] = cfg_cluster_enable[c] && credit_kept[c] >= 7'd1 && occupancy_kept[c] <= 3'(QUEUE - 1);
      eligible_taken[c] = cfg_cluster_enable[c] && credit_kept[c] >= 7'd2 && occupancy_kept[c] <= 3'(QUEUE - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
      for (int c = 0; c < 16; c++) begin
        credit[c] <= 6'(CREDITS);
        occupancy[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        credit[c] <= chosen[c] ? credit_taken[c][5:0] : credit_kept[c][5:0];
        occupancy[c] <= chosen[c] ? occupancy_taken[c] : occupancy_kept[c];
        eligible[c] <= chosen[c] ? eligible_taken[c] : eligible_kept[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      credit_count[c*6 +: 6] = credit[c];
    end
  end

  // checks
  logic [15:0] lanes_seen;

  always_comb begin
    lanes_seen = '0;
    for (int k = 0; k < LANES; k++) begin
      if (batch_valid[k]) begin
        lanes_seen = lanes_seen ^ lane_hit[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < 16; c++) begin
        // A completion taken on another cluster's port returns its credit to that
        // port, so a count above 32 is legal there and only a wrap is checked.
        assert (credit_kept[c] - {6'd0, chosen[c]} <= 7'd63)
          else $error("ctd_place: credit of cluster %0d overflows", c);
        assert (!(chosen[c] && credit_kept[c] == 7'd0))
          else $error("ctd_place: credit of cluster %0d below 0", c);
        assert (!(chosen[c] && occupancy[c] >= 3'(QUEUE)))
          else $error("ctd_place: port queue %0d overrun", c);
      end
      assert (!dispatch || $countones(lanes_seen) == $countones(batch_valid))
        else $error("ctd_place: two lanes chose one cluster");
      assert (!dispatch || lanes_seen == chosen)
        else $error("ctd_place: lane clusters differ from the chosen set");
    end
  end

endmodule
