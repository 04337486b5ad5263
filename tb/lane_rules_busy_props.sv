// Queue and lane registers of the west ctd_psend that the busy-entry proof
// of tb/lane_rules_busy.sby needs
module lane_rules_busy_props #(
  parameter int LANES = 3,
  parameter bit EDGE = 1'b0
) (
  input logic               clk,
  input logic               rst,
  input logic [LANES-1:0]   lane_valid,
  input logic [LANES*4-1:0] lane_cluster,
  input logic [LANES-1:0]   lane_marked,
  input logic [LANES*3-1:0] lane_entry,
  input logic [LANES*6-1:0] lane_bytes,
  input logic               send_ready,
  input logic [3:0]         head,
  input logic [3:0]         tail,
  input logic [4:0]         count,
  input logic               queue_empty,
  input logic [LANES-1:0]   held_edge,
  input logic [LANES-1:0]   held_marked,
  input logic [LANES*3-1:0] held_entry,
  input logic [LANES*6-1:0] held_bytes,
  input logic [2:0]         held_coming,
  input logic [2:0]         coming_count,
  input logic [2:0]         start_count
);

  function automatic logic west_payload(logic valid, logic [3:0] cluster, logic [5:0] bytes);
    return valid && cluster[3] == EDGE && bytes != 6'd0;
  endfunction

  logic                 powered = 1'b0;
  logic                 past_rst;
  logic [LANES-1:0]     past_valid;
  logic [LANES*4-1:0]   past_cluster;
  logic [LANES-1:0]     past_marked;
  logic [LANES*3-1:0]   past_entry;
  logic [LANES*6-1:0]   past_bytes;
  logic [2:0]           past_coming;
  logic [5:0]           backlog;
  logic [5:0]           past_backlog;
  logic                 past_ready;

  // deliveries queued, held and coming, the sum behind send_ready
  assign backlog = 6'(count) + 6'(held_coming) + 6'(coming_count);

  // ctd_reset holds every unit in reset from the first cycle
  always_comb begin
    assume (powered || rst);
  end

  always_ff @(posedge clk) begin
    powered <= 1'b1;
    past_rst <= rst;
    past_valid <= lane_valid;
    past_cluster <= lane_cluster;
    past_marked <= lane_marked;
    past_entry <= lane_entry;
    past_bytes <= lane_bytes;
    past_coming <= coming_count;
    past_backlog <= backlog;
    past_ready <= send_ready;
  end

  logic held_ok;

  always_comb begin
    held_ok = held_coming == (past_rst ? 3'd0 : past_coming);
    for (int k = 0; k < LANES; k++) begin
      held_ok = held_ok && held_edge[k] == (!past_rst && past_valid[k] && past_cluster[k*4 + 3] == EDGE);
      if (held_edge[k]) begin
        held_ok = held_ok && held_marked[k] == past_marked[k] && held_entry[k*3 +: 3] == past_entry[k*3 +: 3]
          && held_bytes[k*6 +: 6] == past_bytes[k*6 +: 6];
      end
    end
  end

  always_comb begin
    if (!rst) begin
      queue_lemma: assert (count <= 5'd16 && tail == head + count[3:0] && queue_empty == (count == 5'd0)
        && (!past_rst || count == 5'd0));
      held_lemma: assert (held_ok && start_count <= held_coming);

      // a dispatch needs room for two more cycles of deliveries
      ready_lemma: assert (past_rst ? !send_ready : send_ready == (past_backlog <= 6'd10));
      choice_lemma: assert (lane_valid == '0 || (!past_rst && past_ready));
      backlog_lemma: assert (backlog <= 6'd16 && (lane_valid == '0 || past_rst || past_backlog <= 6'd13));
    end
  end

endmodule

bind ctd_psend lane_rules_busy_props #(.LANES(LANES), .EDGE(EDGE)) u_busy_props (.*);
