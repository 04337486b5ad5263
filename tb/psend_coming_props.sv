// Queue and lane counts of the west ctd_psend, proved with tb/psend_coming.sby

// The miter takes these invariants as proved.
`ifdef PSEND_COMING_PROVED
`define PSEND_CHECK assume
`else
`define PSEND_CHECK assert
`endif

module psend_coming_props #(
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
  input logic [7:0]         entry_busy,
  input logic [24:0]        queue [16],
  input logic [3:0]         head,
  input logic [3:0]         tail,
  input logic [4:0]         count,
  input logic               queue_empty,
  input logic               open,
  input logic [2:0]         open_entry,
  input logic [7:0]         open_ports,
  input logic [1:0]         beat,
  input logic [2:0]         head_entry,
  input logic [1:0]         head_beats,
  input logic               centre_joinable,
  input logic [LANES-1:0]   held_edge,
  input logic [LANES-1:0]   held_ending,
  input logic [LANES-1:0]   held_marked,
  input logic [LANES*4-1:0] held_cluster,
  input logic [LANES*3-1:0] held_entry,
  input logic [LANES*6-1:0] held_bytes,
  input logic [2:0]         held_first_entry,
  input logic [1:0]         held_first_beats,
  input logic [2:0]         held_coming,
  input logic [2:0]         coming_count,
  input logic [LANES-1:0]   starts,
  input logic [2:0]         start_count,
  input logic               pop,
  input logic [2:0]         read_entry
);

  typedef struct packed {
    logic [LANES-1:0]   valid;
    logic [LANES*4-1:0] cluster;
    logic [LANES-1:0]   marked;
    logic [LANES-1:0]   last;
    logic [LANES*3-1:0] entry;
    logic [LANES*6-1:0] bytes;
  } lanes_t;

  // the group of the latest payload lane, and the west ports it has marked
  typedef struct packed {
    logic       open;
    logic [2:0] entry;
    logic [7:0] ports;
  } group_t;

  function automatic logic [1:0] beats_for(logic [5:0] bytes);
    return bytes > 6'd21 ? 2'd3 : bytes > 6'd10 ? 2'd2 : 2'd1;
  endfunction

  function automatic logic payload(lanes_t l, int k);
    return l.valid[k] && l.bytes[k*6 +: 6] != 6'd0;
  endfunction

  function automatic logic west(lanes_t l, int k);
    return l.cluster[k*4 + 3] == EDGE;
  endfunction

  function automatic group_t advance(group_t g, lanes_t l);
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k)) begin
        if (!g.open) begin
          g.ports = '0;
        end
        if (west(l, k) && l.marked[k]) begin
          g.ports[l.cluster[k*4 +: 3]] = 1'b1;
        end
        g.entry = l.entry[k*3 +: 3];
        g.open = !l.last[k];
      end
    end
    return g;
  endfunction

  // Batches of a group come in order and the last one ends it. A group that
  // starts carries an entry that no earlier lane of its cycle, no lane of the
  // two cycles before and no delivery still to read holds, and a group marks
  // each cluster once.
  function automatic logic stream_ok(group_t g, lanes_t l, logic [7:0] taken);
    stream_ok = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k)) begin
        if (g.open) begin
          stream_ok = stream_ok && l.entry[k*3 +: 3] == g.entry;
        end else begin
          stream_ok = stream_ok && !taken[l.entry[k*3 +: 3]];
          g.ports = '0;
        end
        if (west(l, k) && l.marked[k]) begin
          stream_ok = stream_ok && !g.ports[l.cluster[k*4 +: 3]];
          g.ports[l.cluster[k*4 +: 3]] = 1'b1;
        end
        taken[l.entry[k*3 +: 3]] = 1'b1;
        g.entry = l.entry[k*3 +: 3];
        g.open = !l.last[k];
      end
    end
  endfunction

  function automatic logic [7:0] entries_of(lanes_t l);
    entries_of = '0;
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k)) begin
        entries_of[l.entry[k*3 +: 3]] = 1'b1;
      end
    end
  endfunction

  // Only a batch with a payload is marked or ends its group for the senders,
  // and a lane left without a batch in a dispatch has no payload.
  function automatic logic shape_ok(lanes_t l);
    shape_ok = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      shape_ok = shape_ok && (!(l.marked[k] || l.last[k]) || l.bytes[k*6 +: 6] != 6'd0);
      shape_ok = shape_ok && (l.valid[k] || l.valid == '0 || l.bytes[k*6 +: 6] == 6'd0);
    end
  endfunction

  function automatic logic [7:0] west_entries_of(lanes_t l);
    west_entries_of = '0;
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k) && west(l, k)) begin
        west_entries_of[l.entry[k*3 +: 3]] = 1'b1;
      end
    end
  endfunction

  function automatic logic [2:0] coming_of(lanes_t l);
    logic [7:0] seen;
    seen = '0;
    coming_of = '0;
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k) && west(l, k)) begin
        coming_of = coming_of + {2'd0, !seen[l.entry[k*3 +: 3]]};
        seen[l.entry[k*3 +: 3]] = 1'b1;
      end
    end
  endfunction

  lanes_t     lanes;
  lanes_t     past;
  logic       past_rst;
  logic       started = 1'b0;
  group_t     group;
  group_t     held_group;
  logic [7:0] busy_past;
  logic [7:0] row_past [3];

  assign lanes = '{valid: lane_valid, cluster: lane_cluster, marked: lane_marked, last: lane_last,
                   entry: lane_entry, bytes: lane_bytes};

  always_comb begin
    if (!rst) begin
      assume (shape_ok(lanes));
      assume (stream_ok(group, lanes, entry_busy | row_past[0] | row_past[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
      group <= '0;
      row_past[0] <= '0;
      row_past[1] <= '0;
      row_past[2] <= '0;
    end else begin
      group <= advance(group, lanes);
      row_past[0] <= entries_of(lanes);
      row_past[1] <= row_past[0];
      row_past[2] <= row_past[1];
    end
    held_group <= rst ? group_t'('0) : group;
    busy_past <= entry_busy;
    past <= lanes;
    past_rst <= rst;
  end

  // live deliveries
  logic [15:0] live;
  logic [7:0]  queued;

  always_comb begin
    queued = '0;
    for (int q = 0; q < 16; q++) begin
      live[q] = 4'(4'(q) - head) < count[3:0];
      if (live[q]) begin
        queued[queue[q][24:22]] = 1'b1;
      end
    end
  end

  // Entries with a delivery still to read, kept from the sender's own starts
  // and pops. A delivery read from an empty queue may end in the cycle it
  // starts.
  logic [7:0] owned;
  logic [7:0] started_entries;
  logic [7:0] popped_entry;

  always_comb begin
    started_entries = '0;
    for (int k = 0; k < LANES; k++) begin
      if (starts[k]) begin
        started_entries[held_entry[k*3 +: 3]] = 1'b1;
      end
    end
    popped_entry = pop ? 8'd1 << read_entry : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owned <= '0;
    end else if (queue_empty) begin
      owned <= started_entries & ~popped_entry;
    end else begin
      owned <= (owned & ~popped_entry) | started_entries;
    end
  end

  // induction invariants
  logic [LANES-1:0] loaded;
  logic             lanes_held;
  logic             first_held;
  logic             distinct;
  logic             running;

  always_comb begin
    lanes_held = held_ending == (past_rst ? '0 : past.valid & past.last)
      && held_coming == (past_rst ? 3'd0 : coming_of(past));
    for (int k = 0; k < LANES; k++) begin
      loaded[k] = past.valid[k] && (west(past, k) || past.last[k]);
      lanes_held = lanes_held && held_edge[k] == (!past_rst && past.valid[k] && west(past, k));
      if (loaded[k]) begin
        lanes_held = lanes_held && held_entry[k*3 +: 3] == past.entry[k*3 +: 3]
          && held_bytes[k*6 +: 6] == past.bytes[k*6 +: 6] && held_cluster[k*4 +: 4] == past.cluster[k*4 +: 4]
          && held_marked[k] == past.marked[k];
      end
    end
    first_held = 1'b1;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (payload(past, k) && west(past, k)) begin
        first_held = held_first_entry == past.entry[k*3 +: 3] && held_first_beats == beats_for(past.bytes[k*6 +: 6]);
      end
    end

    distinct = 1'b1;
    for (int a = 0; a < 16; a++) begin
      for (int b = a + 1; b < 16; b++) begin
        distinct = distinct && !(live[a] && live[b] && queue[a][24:22] == queue[b][24:22]);
      end
    end

    // a delivery of the running group other than the open one is its first,
    // closed as its last beat is read
    running = 1'b1;
    for (int q = 0; q < 16; q++) begin
      if (live[q] && held_group.open && held_group.ports != 8'hff && queue[q][24:22] == held_group.entry
          && !(open && 4'(q) == tail - 4'd1)) begin
        running = running && 4'(q) == head && beat == 2'd2 && head_beats == 2'd3;
      end
    end
  end

  always_comb begin
    if (started && !rst) begin
      // queue
      `PSEND_CHECK (!past_rst || (count == 5'd0 && !open && !centre_joinable && beat == 2'd0));
      `PSEND_CHECK (queue_empty == (count == 5'd0) && tail == head + count[3:0]);
      `PSEND_CHECK (count == 5'd0 || (head_entry == queue[head][24:22] && head_beats == beats_for(queue[head][21:16])));
      `PSEND_CHECK (beat == 2'd0 || (count != 5'd0 && beat < head_beats));
      `PSEND_CHECK (distinct);
      `PSEND_CHECK (past_rst || (queued & ~busy_past) == 8'd0);

      // open delivery
      `PSEND_CHECK (!open || (held_group.open && open_entry == held_group.entry
        && (open_ports & ~held_group.ports) == 8'd0));
      `PSEND_CHECK (!open || centre_joinable || (count != 5'd0 && queue[tail - 4'd1][24:22] == open_entry
        && !(count == 5'd1 && beat != 2'd0)));
      `PSEND_CHECK (!centre_joinable || (open && (count == 5'd0 || (count == 5'd1 && beat == 2'd1))));
      `PSEND_CHECK (running);

      // held stage and group state
      `PSEND_CHECK (lanes_held && first_held);
      `PSEND_CHECK (past_rst ? group == '0 : group == advance(held_group, past));
      `PSEND_CHECK (past_rst || row_past[0] == entries_of(past));
      `PSEND_CHECK (past_rst || (shape_ok(past) && stream_ok(held_group, past, busy_past | row_past[1] | row_past[2])));

      // the sums behind send_ready
      `PSEND_CHECK (owned == queued);
      `PSEND_CHECK (!pop || queue_empty || owned[read_entry]);
      `PSEND_CHECK ((started_entries & owned & ~popped_entry) == 8'd0);
      `PSEND_CHECK (3'($countones(started_entries)) == start_count);
      `PSEND_CHECK (count == 5'($countones(owned)));
      `PSEND_CHECK (past_rst || (west_entries_of(past) & queued & ~(held_group.open ? 8'd1 << held_group.entry : 8'd0)) == 8'd0);
      `PSEND_CHECK (past_rst || held_coming == 3'($countones(west_entries_of(past))));
      `PSEND_CHECK ((west_entries_of(lanes) & queued & ~(group.open ? 8'd1 << group.entry : 8'd0)) == 8'd0);
      `PSEND_CHECK (coming_count == 3'($countones(west_entries_of(lanes))));
      `PSEND_CHECK (count <= 5'd8);
      `PSEND_CHECK (count + 5'(held_coming) <= 5'd9);
      `PSEND_CHECK (count + 5'(coming_count) <= 5'd9);
    end
  end

endmodule

bind ctd_psend psend_coming_props #(.LANES(LANES), .EDGE(EDGE)) u_coming_props (.*);
