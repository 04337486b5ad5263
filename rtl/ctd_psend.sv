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

  typedef struct packed {
    logic [2:0] entry;
    logic [5:0] bytes;
    logic [7:0] slot;
    logic [7:0] ports;
  } delivery_t;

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
        open_entry <= lane_entry[k*3 +: 3];
        open_ports <= run_ports[k];
      end
    end
    if (start_count == 3'd0) begin
      open_ports <= open_ports | join_ports;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      here[k] = lane_valid[k] && lane_marked[k] && lane_cluster[k*4 + 3] == EDGE;
      lane_port[k] = 8'd1 << lane_cluster[k*4 +: 3];
      joins[k] = here[k] && open && lane_entry[k*3 +: 3] == open_entry;
    end

    // one new delivery per group, with the ports of all its lanes
    for (int k = 0; k < LANES; k++) begin
      starts[k] = here[k] && !joins[k];
      run_ports[k] = '0;
      run_closed[k] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (here[other] && lane_entry[other*3 +: 3] == lane_entry[k*3 +: 3]) begin
          if (other < k) begin
            starts[k] = 1'b0;
          end
          run_ports[k] = run_ports[k] | lane_port[other];
        end
        if (lane_valid[other] && lane_last[other] && lane_entry[other*3 +: 3] == lane_entry[k*3 +: 3]) begin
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
      if (lane_valid[k] && lane_last[k] && lane_entry[k*3 +: 3] == open_entry) begin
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

  // With the queue empty, a new delivery is read in the cycle it is made.
  // The read address comes from the first payload lane of this edge, so
  // that only the read enable waits for the marking.
  always_comb begin
    candidate_lane = '0;
    candidate_found = 1'b0;
    current = queue[head];
    for (int k = 0; k < LANES; k++) begin
      if (!candidate_found && lane_valid[k] && lane_bytes[k*6 +: 6] != 6'd0 && lane_cluster[k*4 + 3] == EDGE) begin
        candidate_found = 1'b1;
        candidate_lane[k] = 1'b1;
        if (count == 5'd0) begin
          current.entry = lane_entry[k*3 +: 3];
          current.bytes = lane_bytes[k*6 +: 6];
          current.slot = lane_slot[k*8 +: 8];
        end
      end
    end
    quick = count == 5'd0 && (|(candidate_lane & starts)) && entry_valid[current.entry*2 +: 2] == 2'b11;
    current.ports = '0;
    for (int k = 0; k < LANES; k++) begin
      if (candidate_lane[k]) begin
        current.ports = run_ports[k];
      end
    end
    if (count != 5'd0) begin
      current.ports = queue[head].ports;
      if (open && head == open_position) begin
        current.ports = current.ports | join_ports;
      end
    end

    if (current.bytes > 6'd21) begin
      beats_needed = 2'd3;
    end else if (current.bytes > 6'd10) begin
      beats_needed = 2'd2;
    end else begin
      beats_needed = 2'd1;
    end
    read_valid = quick || (count != 5'd0 && (beat != 2'd0 || entry_valid[current.entry*2 +: 2] == 2'b11));
    read_entry = current.entry;
    read_beat = count == 5'd0 ? 2'd0 : beat;
    pop = read_valid && read_beat == beats_needed - 2'd1;
  end

  // delivery queue
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (starts[k]) begin
        queue[tail + 4'(start_offset[k])] <= '{
          entry: lane_entry[k*3 +: 3],
          bytes: lane_bytes[k*6 +: 6],
          slot: lane_slot[k*8 +: 8],
          ports: run_ports[k]
        };
      end
    end
    if (open) begin
      queue[open_position].ports <= queue[open_position].ports | join_ports;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      open <= 1'b0;
      beat <= '0;
      send_ready <= 1'b0;
    end else begin
      tail <= tail + 4'(start_count);
      count <= count + 5'(start_count) - {4'd0, pop};
      open <= open_next;
      if (pop) begin
        head <= head + 4'd1;
        beat <= '0;
      end else if (read_valid) begin
        beat <= read_beat + 2'd1;
      end
      send_ready <= count + 5'(start_count) - {4'd0, pop} <= 5'(DEPTH - 2 * LANES);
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

  always_ff @(posedge clk) begin
    if (read_valid) begin
      centre_ports <= current.ports;
      centre_last <= pop;
      centre_beat <= read_beat;
      centre_slot <= current.slot;
    end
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
    end
  end

endmodule
