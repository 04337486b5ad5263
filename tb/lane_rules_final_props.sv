// Cluster order lemmas of the final drop's ctd_place, for tb/lane_rules_final.sby

// The proof runs in stages, one task each: 0 weights, 1 order, 2 rank,
// 3 choice and 4 the lane rules. A task asserts the lemmas of its own stage
// and assumes those of the stages before it, which are proved by their tasks.
`ifndef CHOICE_STAGE
`define CHOICE_STAGE 4
`endif

`define STAGE_CHECK(stage, condition) \
  if (STAGE == stage) assert (condition); \
  else if (STAGE > stage) assume (condition);

package lane_rules_final_pkg;

  function automatic int pair_index(int i, int j);
    return i * (31 - i) / 2 + j - i - 1;
  endfunction

  // cluster x weighs less than cluster y
  function automatic logic lighter(logic [1:0] pairs [120], int x, int y);
    logic [1:0] pair;
    pair = x < y ? pairs[pair_index(x, y)] : pairs[pair_index(y, x)];
    return x < y ? pair != 2'b00 && pair[0] : pair == 2'b10;
  endfunction

  // whenever x weighs less than y, z weighs more than x or less than y
  function automatic logic weak_step(logic [1:0] pairs [120], int x, int y, int z);
    return !lighter(pairs, x, y) || lighter(pairs, x, z) || lighter(pairs, z, y);
  endfunction

  // the weights of clusters a, b and c form a strict weak order
  function automatic logic weak_triple(logic [1:0] pairs [120], int a, int b, int c);
    return weak_step(pairs, a, b, c) && weak_step(pairs, b, a, c) && weak_step(pairs, a, c, b)
      && weak_step(pairs, c, a, b) && weak_step(pairs, b, c, a) && weak_step(pairs, c, b, a);
  endfunction

endpackage

module lane_rules_final_props
  import lane_rules_final_pkg::*;
#(
  parameter int LANES = 3,
  parameter int STAGE = 4
) (
  input logic [1:0]         pair_next [120],
  input logic [1:0]         pair_table [120],
  input logic [15:0]        precedes [16],
  input logic [15:0]        eligible,
  input logic [LANES-1:0]   rank [16],
  input logic [LANES-1:0]   total [5][16],
  input logic [15:0]        lane_hit [LANES],
  input logic [LANES-1:0]   lane_valid,
  input logic [LANES*4-1:0] lane_cluster
);

  // Weights. The table built from any occupancy counts and threshold is a
  // weak order. It is checked one triple at a time, because as a single
  // assertion over 11-bit compares it had not ended after 10 minutes. Only
  // the order task needs it, because the later tasks cut the table.
  always_comb begin
    for (int a = 0; a < 14; a++) begin
      for (int b = a + 1; b < 15; b++) begin
        for (int c = b + 1; c < 16; c++) begin
          if (STAGE == 0) begin
            assert (weak_triple(pair_next, a, b, c));
          end else if (STAGE == 1) begin
            assume (weak_triple(pair_next, a, b, c));
          end
        end
      end
    end
  end

  // Order. The registered table keeps the weak order, and with the recent
  // flags and the pointer on top of it the cluster order is transitive.
  always_comb begin
    for (int a = 0; a < 14; a++) begin
      for (int b = a + 1; b < 15; b++) begin
        for (int c = b + 1; c < 16; c++) begin
          `STAGE_CHECK(1, weak_triple(pair_table, a, b, c))
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (precedes[i][j]) begin
          `STAGE_CHECK(1, (precedes[j] & ~precedes[i]) == '0)
        end
      end
    end
  end

  // Rank. An eligible cluster ranks at least one above every eligible
  // cluster ahead of it, as far as the saturating count goes.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i != j && eligible[i] && eligible[j] && precedes[i][j]) begin
          `STAGE_CHECK(2, rank[i][0])
          for (int m = 1; m < LANES; m++) begin
            `STAGE_CHECK(2, !rank[j][m - 1] || rank[i][m])
          end
        end
      end
    end
  end

  // Choice. The cluster ahead of all others in a set is found by a scan in
  // cluster number order that keeps the one further ahead at each step, and
  // lane k takes the first of the clusters left after lanes 0 to k-1. The
  // scan spells out the steps of the minimum argument for the solver. Without
  // it the induction step had not ended after 9 minutes.
  function automatic logic [15:0] first_of(logic [15:0] set, logic [15:0] order [16]);
    first_of = '0;
    for (int c = 0; c < 16; c++) begin
      if (set[c] && (first_of & order[c]) == '0) begin
        first_of = 16'd1 << c;
      end
    end
  endfunction

  logic [15:0] left [LANES + 1];
  logic [15:0] first [LANES];
  logic        distinct;

  always_comb begin
    left[0] = eligible;
    for (int k = 0; k < LANES; k++) begin
      first[k] = first_of(left[k], precedes);
      left[k + 1] = left[k] & ~first[k];
    end

    for (int k = 0; k < LANES; k++) begin
      `STAGE_CHECK(3, left[k] == '0 || (lane_hit[k] & first[k]) != '0)
      `STAGE_CHECK(3, !total[4][0][k] || left[k] != '0)
      for (int i = 0; i < 15; i++) begin
        for (int j = i + 1; j < 16; j++) begin
          `STAGE_CHECK(3, !(lane_hit[k][i] && lane_hit[k][j]))
        end
      end
    end

    distinct = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < k; n++) begin
        distinct = distinct && !(lane_valid[k] && lane_valid[n]
          && lane_cluster[k*4 +: 4] == lane_cluster[n*4 +: 4]);
      end
    end
    `STAGE_CHECK(3, distinct)
  end

  // a full dispatch is still reachable under the assumptions
  always_comb begin
    if (STAGE == 4) begin
      cover (lane_valid == '1);
    end
  end

endmodule

bind ctd_place lane_rules_final_props #(.LANES(LANES), .STAGE(`CHOICE_STAGE)) u_final_rules (.*);
