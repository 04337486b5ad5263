// West ctd_psend against its copy with lane 2 always valid in the coming
// count, proved with tb/psend_coming_miter.sby

module psend_coming_miter #(
  parameter int LANES = 3,
  parameter bit EDGE = 1'b0
) (
  input logic               clk,
  input logic               rst,
  input logic [LANES-1:0]   lane_valid,
  input logic [LANES*4-1:0] lane_cluster,
  input logic [LANES-1:0]   lane_marked,
  input logic [LANES-1:0]   lane_last,
  input logic [LANES*3-1:0] lane_entry,
  input logic [LANES*6-1:0] lane_bytes,
  input logic [LANES*8-1:0] lane_slot,
  input logic [8*2-1:0]     entry_valid,
  input logic [85:0]        read_data
);

  typedef struct packed {
    logic        send_ready;
    logic [7:0]  entry_busy;
    logic        read_valid;
    logic [2:0]  read_entry;
    logic [1:0]  read_beat;
    logic [7:0]  beat_valid;
    logic        beat_last;
    logic [95:0] beat_data;
  } outputs_t;

  outputs_t original;
  outputs_t mutated;

  ctd_psend #(.LANES(LANES), .EDGE(EDGE)) u_design (
    .clk, .rst, .lane_valid, .lane_cluster, .lane_marked, .lane_last, .lane_entry, .lane_bytes, .lane_slot,
    .send_ready (original.send_ready),
    .entry_valid,
    .entry_busy (original.entry_busy),
    .read_valid (original.read_valid),
    .read_entry (original.read_entry),
    .read_beat  (original.read_beat),
    .read_data,
    .beat_valid (original.beat_valid),
    .beat_last  (original.beat_last),
    .beat_data  (original.beat_data)
  );

  ctd_psend_mutant #(.LANES(LANES), .EDGE(EDGE)) u_mutant (
    .clk, .rst, .lane_valid, .lane_cluster, .lane_marked, .lane_last, .lane_entry, .lane_bytes, .lane_slot,
    .send_ready (mutated.send_ready),
    .entry_valid,
    .entry_busy (mutated.entry_busy),
    .read_valid (mutated.read_valid),
    .read_entry (mutated.read_entry),
    .read_beat  (mutated.read_beat),
    .read_data,
    .beat_valid (mutated.beat_valid),
    .beat_last  (mutated.beat_last),
    .beat_data  (mutated.beat_data)
  );

  // lane 2 left over from an earlier dispatch, which the mutant counts
  logic started = 1'b0;
  logic stale;
  logic stale_held;

  assign stale = !lane_valid[2] && lane_cluster[2*4 + 3] == EDGE && lane_bytes[2*6 +: 6] != 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
    stale_held <= !rst && stale;
  end

  // The read address and length of an empty queue come from the first
  // payload lane of this edge, which the mutant may take from lane 2. Both
  // matter only when a held lane of this edge has a payload.
  logic candidate;
  logic same_state;

  always_comb begin
    candidate = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      candidate = candidate || (u_design.held_edge[k] && u_design.held_bytes[k*6 +: 6] != 6'd0);
    end

    same_state = u_mutant.head == u_design.head && u_mutant.tail == u_design.tail
      && u_mutant.count == u_design.count && u_mutant.queue_empty == u_design.queue_empty
      && u_mutant.open == u_design.open && u_mutant.beat == u_design.beat
      && u_mutant.held_edge == u_design.held_edge && u_mutant.held_ending == u_design.held_ending
      && u_mutant.held_cluster == u_design.held_cluster && u_mutant.held_marked == u_design.held_marked
      && u_mutant.held_entry == u_design.held_entry && u_mutant.held_bytes == u_design.held_bytes
      && u_mutant.held_slot == u_design.held_slot && u_mutant.centre_valid == u_design.centre_valid
      && u_mutant.centre_joinable == u_design.centre_joinable && u_mutant.send_ready == u_design.send_ready
      && u_mutant.beat_valid == u_design.beat_valid;

    // registers that the reset leaves alone, where they are used
    if (u_design.open) begin
      same_state = same_state && u_mutant.open_entry == u_design.open_entry && u_mutant.open_ports == u_design.open_ports;
    end
    if (u_design.count != 5'd0) begin
      same_state = same_state && u_mutant.head_entry == u_design.head_entry && u_mutant.head_beats == u_design.head_beats;
    end
    if (u_design.centre_valid) begin
      same_state = same_state && u_mutant.centre_ports == u_design.centre_ports && u_mutant.centre_last == u_design.centre_last
        && u_mutant.centre_beat == u_design.centre_beat && u_mutant.centre_slot == u_design.centre_slot;
    end
    if (u_design.centre_valid && u_design.centre_beat != 2'd0) begin
      same_state = same_state && u_mutant.broadcast_ports == u_design.broadcast_ports;
    end
    if (u_design.beat_valid != 8'd0) begin
      same_state = same_state && u_mutant.beat_last == u_design.beat_last && u_mutant.beat_data == u_design.beat_data;
    end
    for (int q = 0; q < 16; q++) begin
      if (4'(4'(q) - u_design.head) < u_design.count[3:0]) begin
        same_state = same_state && u_mutant.queue[q] == u_design.queue[q];
      end
    end
  end

  // The first cycle is a core reset, and the state is compared in every cycle
  // from then on, reset cycles included.
  always_comb begin
    assume (started || rst);
    assert (same_state && started == u_design.u_coming_props.started);
    assert (u_design.beat == 2'd0 || (u_design.centre_valid && u_design.centre_beat == u_design.beat - 2'd1));
    if (started && !rst) begin
      assert (4'(u_mutant.held_coming) == 4'(u_design.held_coming) + 4'(stale_held));
      assert (!stale_held || (u_design.held_edge == '0 && u_design.held_coming == 3'd0));
      assert (!candidate || (u_mutant.held_first_entry == u_design.held_first_entry
        && u_mutant.held_first_beats == u_design.held_first_beats));

      // what the ports of the sender show
      assert (mutated.send_ready == original.send_ready);
      assert (mutated.entry_busy == original.entry_busy);
      assert (mutated.read_valid == original.read_valid);
      assert (!original.read_valid || (mutated.read_entry == original.read_entry && mutated.read_beat == original.read_beat));
      assert (mutated.beat_valid == original.beat_valid);
      assert (original.beat_valid == 8'd0 || (mutated.beat_last == original.beat_last && mutated.beat_data == original.beat_data));
    end
  end

endmodule
