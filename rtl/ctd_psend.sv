// Payload sender for one long edge. Marked lanes bound for this edge become
// deliveries of one group's payload to a mask of ports, and a group's marked
// batches in consecutive cycles join the newest delivery so that its payload
// is broadcast once. Deliveries are broadcast in order, one beat per cycle,
// through a centre read of the payload buffer and an edge register; the port
// mask is fixed only when the first beat reaches the edge register.
module ctd_psend #(
  parameter int LANES = 4,
  parameter bit EDGE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,

  // marking stage
  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES*4-1:0]   lane_cluster,
  input  logic [LANES-1:0]     lane_marked,
  input  logic [LANES-1:0]     lane_last,
  input  logic [LANES*3-1:0]   lane_entry,
  input  logic [LANES*6-1:0]   lane_bytes,
  input  logic [LANES*8-1:0]   lane_slot,
  output logic                 send_ready,

  // payload buffer
  input  logic [8*2-1:0]       entry_valid,
  output logic [7:0]           entry_busy,
  output logic                 read_valid,
  output logic [2:0]           read_entry,
  output logic [1:0]           read_beat,
  input  logic [85:0]          read_data,

  // beats to the ports of this edge
  output logic [7:0]           beat_valid,
  output logic                 beat_last,
  output logic [95:0]          beat_data
);

  localparam int DEPTH = 16;

  function automatic logic [1:0] beats_for(logic [5:0] bytes);
    if (bytes > 6'd21) begin
      return 2'd3;
    end else if (bytes > 6'd10) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  // Deliveries that the lanes in the marking stage can start next cycle, at
  // most one per payload entry, and the entry of the first of them, which is
  // the read address when the queue is empty.
  logic [LANES-1:0] coming;
  logic [LANES-1:0] coming_payload;
  logic [2:0]       coming_count;
  logic [2:0]       first_entry;
  logic [5:0]       first_bytes;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      coming_payload[k] = lane_valid[k] && lane_cluster[k*4 + 3] == EDGE && lane_bytes[k*6 +: 6] != 6'd0;
    end
    first_entry = '0;
    first_bytes = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (coming_payload[k]) begin
        first_entry = lane_entry[k*3 +: 3];
        first_bytes = lane_bytes[k*6 +: 6];
      end
    end
    coming_count = '0;
    for (int k = 0; k < LANES; k++) begin
      coming[k] = coming_payload[k];
      for (int other = 0; other < k; other++) begin
        if (coming_payload[other] && lane_entry[other*3 +: 3] == lane_entry[k*3 +: 3]) begin
          coming[k] = 1'b0;
        end
      end
      coming_count = coming_count + {2'd0, coming[k]};
    end
  end

  typedef struct packed {
    logic [2:0] entry;
    logic [5:0] bytes;
    logic [7:0] slot;
    logic [7:0] ports;
  } delivery_t;

  // Lane registers, one cycle behind the marking. A lane of the other edge
  // is loaded only when it ends its group. This keeps the two senders' lane
  // registers distinct, because synthesis would otherwise merge them into
  // one set that reaches across the die. Only the group-end bits are shared.
  logic [LANES-1:0]   held_edge;
  logic [LANES-1:0]   held_ending;
  logic [LANES*4-1:0] held_cluster;
  logic [LANES-1:0]   held_marked;
  logic [LANES*3-1:0] held_entry;
  logic [LANES*6-1:0] held_bytes;
  logic [LANES*8-1:0] held_slot;
  logic [2:0]         held_first_entry;
  logic [1:0]         held_first_beats;
  logic [2:0]         held_coming;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_edge <= '0;
      held_ending <= '0;
      held_coming <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        held_edge[k] <= lane_valid[k] && lane_cluster[k*4 + 3] == EDGE;
        held_ending[k] <= lane_valid[k] && lane_last[k];
      end
      held_coming <= coming_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_valid[k] && (lane_cluster[k*4 + 3] == EDGE || lane_last[k])) begin
        held_cluster[k*4 +: 4] <= lane_cluster[k*4 +: 4];
        held_marked[k] <= lane_marked[k];
        held_entry[k*3 +: 3] <= lane_entry[k*3 +: 3];
        held_bytes[k*6 +: 6] <= lane_bytes[k*6 +: 6];
        held_slot[k*8 +: 8] <= lane_slot[k*8 +: 8];
      end
    end
    held_first_entry <= first_entry;
    held_first_beats <= beats_for(first_bytes);
  end

  delivery_t queue [DEPTH];
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] count;
  logic       open;
  logic [1:0] beat;

  // centre stage of the broadcast
  logic       centre_valid;
  logic [7:0] centre_ports;
  logic       centre_joinable;
  logic       centre_last;
  logic [1:0] centre_beat;
  logic [7:0] centre_slot;
  logic [7:0] broadcast_ports;

  // lanes for this edge
  logic [LANES-1:0] here;
  logic [LANES-1:0] joins;
  logic [LANES-1:0] starts;
  logic [7:0]       lane_port [LANES];
  logic [7:0]       run_ports [LANES];
  logic [LANES-1:0] run_closed;
  logic [2:0]       start_offset [LANES];
  logic [2:0]       start_count;
  logic [3:0]       open_position;
  logic [2:0]       open_entry;
  logic [7:0]       join_ports;
  logic             open_ended;
  logic             open_closes;
  logic             open_next;

  logic [7:0]       open_ports;

  // copies of the newest delivery's entry and ports, kept off the queue read mux
  assign open_position = tail - 4'd1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (starts[k]) begin
        open_entry <= held_entry[k*3 +: 3];
        open_ports <= run_ports[k];
      end
    end
    if (start_count == 3'd0) begin
      open_ports <= open_ports | join_ports;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      here[k] = held_edge[k] && held_marked[k];
      lane_port[k] = 8'd1 << held_cluster[k*4 +: 3];
      joins[k] = here[k] && open && held_entry[k*3 +: 3] == open_entry;
    end

    // one new delivery per group, with the ports of all its lanes
    for (int k = 0; k < LANES; k++) begin
      starts[k] = here[k] && !joins[k];
      run_ports[k] = '0;
      run_closed[k] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (here[other] && held_entry[other*3 +: 3] == held_entry[k*3 +: 3]) begin
          if (other < k) begin
            starts[k] = 1'b0;
          end
          run_ports[k] = run_ports[k] | lane_port[other];
        end
        if (held_ending[other] && held_entry[other*3 +: 3] == held_entry[k*3 +: 3]) begin
          run_closed[k] = 1'b1;
        end
      end
      if (run_ports[k] == 8'hff) begin
        run_closed[k] = 1'b1;
      end
    end

    start_count = '0;
    for (int k = 0; k < LANES; k++) begin
      start_offset[k] = start_count;
      start_count = start_count + {2'd0, starts[k]};
    end

    // the newest delivery takes the group's batches of the next cycle
    join_ports = '0;
    open_ended = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (joins[k]) begin
        join_ports = join_ports | lane_port[k];
      end
      if (held_ending[k] && held_entry[k*3 +: 3] == open_entry) begin
        open_ended = 1'b1;
      end
    end
    open_closes = open_ended || centre_joinable || (open_ports | join_ports) == 8'hff;

    open_next = open && !open_closes;
    for (int k = 0; k < LANES; k++) begin
      if (starts[k]) begin
        open_next = !run_closed[k];
      end
    end
  end

  // broadcast sequencer
  logic [LANES-1:0] candidate_lane;
  logic             candidate_found;
  logic             quick;
  delivery_t        current;
  logic [1:0]       beats_needed;
  logic             pop;
  logic [2:0]       head_entry;
  logic [1:0]       head_beats;
  logic             queue_empty;
  logic [4:0]       count_next;

  // With the queue empty, a new delivery is read in the cycle it is made.
  // The read address and length come from the first payload lane of this
  // edge, so that only the read enable waits for the delivery decision. The
  // head delivery's entry and length and the empty queue are registered
  // copies, which keep the queue read mux and the count off the read path.
  always_comb begin
    candidate_lane = '0;
    candidate_found = 1'b0;
    current = queue[head];
    current.entry = queue_empty ? held_first_entry : head_entry;
    for (int k = 0; k < LANES; k++) begin
      if (!candidate_found && held_edge[k] && held_bytes[k*6 +: 6] != 6'd0) begin
        candidate_found = 1'b1;
        candidate_lane[k] = 1'b1;
        if (queue_empty) begin
          current.slot = held_slot[k*8 +: 8];
        end
      end
    end
    quick = queue_empty && (|(candidate_lane & starts)) && entry_valid[current.entry*2 +: 2] == 2'b11;
    current.ports = '0;
    for (int k = 0; k < LANES; k++) begin
      if (candidate_lane[k]) begin
        current.ports = run_ports[k];
      end
    end
    if (!queue_empty) begin
      current.ports = queue[head].ports;
      if (open && head == open_position) begin
        current.ports = current.ports | join_ports;
      end
    end

    beats_needed = queue_empty ? held_first_beats : head_beats;
    read_valid = quick || (!queue_empty && (beat != 2'd0 || entry_valid[current.entry*2 +: 2] == 2'b11));
    read_entry = current.entry;
    read_beat = queue_empty ? 2'd0 : beat;
    pop = read_valid && read_beat == beats_needed - 2'd1;
  end

  // Delivery queue. The LANES free places after the tail are written whenever
  // a marked lane of this edge is held, with zeros where no delivery starts,
  // so that the queue's load enables come from registers and not from the
  // start decision.
  logic [3:0]       place [DEPTH];
  logic [DEPTH-1:0] writable;
  delivery_t        written [DEPTH];

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      place[q] = 4'(q) - tail;
      writable[q] = (|here) && place[q] < 4'(LANES) && {1'b0, place[q]} < 5'(DEPTH) - count;
      written[q] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (starts[k] && place[q] == 4'(start_offset[k])) begin
          written[q].entry = written[q].entry | held_entry[k*3 +: 3];
          written[q].bytes = written[q].bytes | held_bytes[k*6 +: 6];
          written[q].slot = written[q].slot | held_slot[k*8 +: 8];
          written[q].ports = written[q].ports | run_ports[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < DEPTH; q++) begin
      if (writable[q]) begin
        queue[q] <= written[q];
      end
    end
    if (open) begin
      queue[open_position].ports <= queue[open_position].ports | join_ports;
    end
  end

  // next head delivery
  delivery_t at_head;
  delivery_t after_head;

  always_comb begin
    at_head = writable[head] ? written[head] : queue[head];
    after_head = writable[head + 4'd1] ? written[head + 4'd1] : queue[head + 4'd1];
    count_next = count + 5'(start_count) - {4'd0, pop};
  end

  always_ff @(posedge clk) begin
    head_entry <= pop ? after_head.entry : at_head.entry;
    head_beats <= pop ? beats_for(after_head.bytes) : beats_for(at_head.bytes);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      queue_empty <= 1'b1;
      open <= 1'b0;
      beat <= '0;
      send_ready <= 1'b0;
    end else begin
      tail <= tail + 4'(start_count);
      count <= count_next;
      queue_empty <= count_next == 5'd0;
      open <= open_next;
      if (pop) begin
        head <= head + 4'd1;
        beat <= '0;
      end else if (read_valid) begin
        beat <= read_beat + 2'd1;
      end
      // The held and coming lanes are counted as well, because the lane
      // register adds a cycle between the choice and the queue.
      send_ready <= count + 5'(held_coming) + 5'(coming_count) <= 5'(DEPTH - 2 * LANES);
    end
  end

  // deliveries still to read
  always_comb begin
    entry_busy = '0;
    for (int q = 0; q < DEPTH; q++) begin
      if (4'(q - int'(head)) < count[3:0] || count[4]) begin
        entry_busy[queue[q].entry] = 1'b1;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (here[k]) begin
        entry_busy[held_entry[k*3 +: 3]] = 1'b1;
      end
    end
  end

  // centre and edge stages
  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
      centre_joinable <= 1'b0;
      beat_valid <= '0;
    end else begin
      centre_valid <= read_valid;
      centre_joinable <= read_valid && read_beat == 2'd0 && open_next && start_count == (quick ? 3'd1 : 3'd0)
        && (quick || head == open_position);
      if (!centre_valid) begin
        beat_valid <= '0;
      end else if (centre_beat == 2'd0) begin
        beat_valid <= centre_ports | (centre_joinable ? join_ports : 8'd0);
      end else begin
        beat_valid <= broadcast_ports;
      end
    end
  end

  // the centre stage is qualified by centre_valid, so it loads every cycle
  always_ff @(posedge clk) begin
    centre_ports <= current.ports;
    centre_last <= pop;
    centre_beat <= read_beat;
    centre_slot <= current.slot;
    if (centre_valid) begin
      beat_last <= centre_last;
      beat_data <= {centre_beat + 2'd1, centre_slot, read_data};
    end
    if (centre_valid && centre_beat == 2'd0) begin
      broadcast_ports <= centre_ports | (centre_joinable ? join_ports : 8'd0);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count + 5'(start_count) - {4'd0, pop} <= 5'(DEPTH))
        else $error("ctd_psend: delivery queue overflow");
      assert (queue_empty == (count == 5'd0))
        else $error("ctd_psend: empty flag differs from the count");
      assert (count == 5'd0 || (head_entry == queue[head].entry && head_beats == beats_for(queue[head].bytes)))
        else $error("ctd_psend: head delivery copy differs from the queue");
      assert (start_count <= held_coming)
        else $error("ctd_psend: more deliveries started than counted");
    end
  end

endmodule
