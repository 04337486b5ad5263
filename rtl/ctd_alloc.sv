// Group allocator. Groups from the ring wait in an eight-entry FIFO and enter
// a window of LANES groups one per cycle, taking their first task index from
// the draw's running base and, when they carry a payload, a payload buffer
// entry. The cutter turns the window into up to LANES batches per cycle, which
// wait in a two-deep queue for the cluster choice. After the choice the
// payload masks mark each cluster's first batch of a group.
module ctd_alloc #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // draw records
  input  logic                 draw_valid,
  output logic                 draw_ready,
  input  logic [7:0]           draw_id,
  input  logic [23:0]          draw_groups,
  input  logic [31:0]          draw_base,

  // group stream
  input  logic [LANES-1:0]     group_valid,
  input  logic [LANES*23-1:0]  group_count,
  input  logic [LANES*8-1:0]   group_slot,
  input  logic [LANES*6-1:0]   group_bytes,
  input  logic [LANES-1:0]     group_bypass,
  output logic [3:0]           group_credit_return,

  // bypass
  output logic                 bypass_ready,
  input  logic                 bypass_beat_valid,
  input  logic                 bypass_beat_index,
  input  logic [127:0]         bypass_beat_data,

  // payload store
  output logic                 payload_read_valid,
  output logic [7:0]           payload_read_slot,
  input  logic [255:0]         payload_read_data,

  // cluster choice
  output logic [LANES-1:0]     batch_valid,
  output logic [LANES*9-1:0]   batch_slot,
  input  logic                 dispatch,
  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES*4-1:0]   lane_cluster,

  // marked lanes
  output logic [LANES*96-1:0]  lane_beat,
  output logic [LANES-1:0]     lane_marked,
  output logic [LANES-1:0]     lane_last,
  output logic [LANES*3-1:0]   lane_entry,
  output logic [LANES*6-1:0]   lane_bytes,
  output logic [LANES*8-1:0]   lane_slot,

  // payload reads for the edge senders, west 0 and east 1
  output logic [8*2-1:0]       entry_valid,
  input  logic [2*8-1:0]       send_busy,
  input  logic [1:0]           send_read_valid,
  input  logic [2*3-1:0]       send_read_entry,
  input  logic [2*2-1:0]       send_read_beat,
  output logic [2*86-1:0]      send_read_data
);

  localparam int WINDOW = LANES;

  typedef struct packed {
    logic [22:0] count;
    logic [17:0] batches;
    logic [4:0]  last_m1;
    logic [7:0]  slot;
    logic [5:0]  bytes;
    logic        bypass;
    logic        empty;
    logic        needs_read;
    logic [LANES:0] level;
  } pending_t;

  typedef struct packed {
    logic [17:0] batches;
    logic [4:0]  last_m1;
    logic [26:0] task_high;
    logic [4:0]  task_low;
    logic [16:0] offset_high;
    logic [7:0]  slot;
    logic [5:0]  bytes;
    logic [7:0]  draw;
    logic [2:0]  entry;
    logic [LANES:0] level;
  } group_t;

  typedef struct packed {
    logic [8:0]  batch_slot;
    logic [7:0]  slot;
    logic        last;
    logic [4:0]  count_m1;
    logic [31:0] first_task;
    logic [21:0] offset;
    logic [7:0]  draw;
    logic [2:0]  entry;
    logic [5:0]  bytes;
  } batch_t;

  // ------------------------------------------------------------------
  // group FIFO

  pending_t   fifo [8];
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic [3:0] fifo_count;
  pending_t   arriving [LANES];
  logic [2:0] arriving_count;
  pending_t   candidate;
  logic       candidate_valid;
  logic       candidate_empty;
  logic       candidate_needs_read;
  logic       take;
  logic       head_empty;
  logic       head_needs_read;
  logic [7:0] head_slot;
  logic [3:0] fifo_count_next;
  logic       fifo_filled;
  logic       fifo_drained;
  pending_t   at_head;
  pending_t   after_head;

  always_comb begin
    arriving_count = '0;
    for (int k = 0; k < LANES; k++) begin
      arriving[k].count = group_count[k*23 +: 23];
      arriving[k].batches = 18'((24'(group_count[k*23 +: 23]) + 24'd31) >> 5);
      arriving[k].last_m1 = group_count[k*23 +: 5] - 5'd1;
      arriving[k].slot = group_slot[k*8 +: 8];
      arriving[k].bytes = group_bytes[k*6 +: 6];
      arriving[k].bypass = group_bypass[k];
      arriving[k].empty = group_count[k*23 +: 23] == 23'd0;
      arriving[k].needs_read = !arriving[k].empty && group_bytes[k*6 +: 6] != 6'd0 && !group_bypass[k];
      for (int m = 0; m <= LANES; m++) begin
        arriving[k].level[m] = group_count[k*23 +: 23] > 23'(32 * m);
      end
      arriving_count = arriving_count + {2'd0, group_valid[k]};
    end
    candidate_valid = fifo_filled || group_valid[0];
    candidate = fifo_drained ? arriving[0] : fifo[fifo_head];
    candidate_empty = fifo_filled ? head_empty : arriving[0].empty;
    candidate_needs_read = fifo_filled ? head_needs_read : arriving[0].needs_read;
  end

  // Flags of the next head entry, registered so that take does not wait for
  // the FIFO read. An entry written this cycle comes from the arriving lanes.
  always_comb begin
    at_head = fifo[fifo_head];
    after_head = fifo[fifo_head + 3'd1];
    for (int k = 0; k < LANES; k++) begin
      if (group_valid[k] && fifo_tail + 3'(k) == fifo_head) begin
        at_head = arriving[k];
      end
      if (group_valid[k] && fifo_tail + 3'(k) == fifo_head + 3'd1) begin
        after_head = arriving[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_empty <= take ? after_head.empty : at_head.empty;
    head_needs_read <= take ? after_head.needs_read : at_head.needs_read;
    head_slot <= take ? after_head.slot : at_head.slot;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (group_valid[k]) begin
        fifo[fifo_tail + 3'(k)] <= arriving[k];
      end
    end
  end

  // The FIFO state is kept twice, in opposite senses so that synthesis keeps
  // both: fifo_filled steers take and fifo_drained the wide candidate select.
  assign fifo_count_next = fifo_count + {1'b0, arriving_count} - {3'd0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_filled <= 1'b0;
      fifo_drained <= 1'b1;
    end else begin
      fifo_filled <= fifo_count_next != 4'd0;
      fifo_drained <= fifo_count_next == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      group_credit_return <= '0;
    end else begin
      fifo_tail <= fifo_tail + arriving_count;
      fifo_head <= fifo_head + {2'd0, take};
      fifo_count <= fifo_count_next;
      group_credit_return <= {3'd0, take};
    end
  end

  // ------------------------------------------------------------------
  // draw record and running base

  logic        draw_active;
  logic [23:0] draw_left;
  logic [7:0]  draw_current;
  logic [31:0] task_base;

  assign draw_ready = !draw_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_active <= 1'b0;
    end else if (draw_valid && draw_ready) begin
      draw_active <= draw_groups != 24'd0;
    end else if (take && draw_left == 24'd1) begin
      draw_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (draw_valid && draw_ready) begin
      draw_left <= draw_groups;
      draw_current <= draw_id;
      task_base <= draw_base;
    end else if (take) begin
      draw_left <= draw_left - 24'd1;
      task_base <= task_base + {9'd0, candidate.count};
    end
  end

  // ------------------------------------------------------------------
  // payload buffer entries

  logic [255:0] buffer [8];
  logic [1:0]   buffer_valid [8];
  logic [15:0]  sent_mask [8];
  logic [7:0]   in_use;
  logic [7:0]   ended;
  logic [2:0]   bypass_entry;
  logic [2:0]   beat_entry;
  logic         bypass_ready_last;
  logic         read_wait [2];
  logic [2:0]   read_wait_entry [2];

  logic         reserve;
  logic [7:0]   allocatable;
  logic         entry_free;
  logic [2:0]   free_entry;
  logic         lowest_free_valid;
  logic [2:0]   lowest_free;
  logic         bypass_arrives;
  logic [2:0]   bypass_target;
  logic         needs_read;
  logic [2:0]   new_entry;
  logic [7:0]   releasing;

  assign reserve = bypass_ready || bypass_ready_last;
  assign bypass_arrives = group_valid[0] && group_bypass[0];
  assign bypass_target = bypass_arrives ? bypass_entry : beat_entry;

  always_comb begin
    allocatable = ~in_use;
    if (reserve) begin
      allocatable[bypass_entry] = 1'b0;
    end
    entry_free = |allocatable;
    free_entry = '0;
    for (int e = 7; e >= 0; e--) begin
      if (allocatable[e]) begin
        free_entry = 3'(e);
      end
    end
    lowest_free_valid = |(~in_use);
    lowest_free = '0;
    for (int e = 7; e >= 0; e--) begin
      if (!in_use[e]) begin
        lowest_free = 3'(e);
      end
    end
  end

  // ------------------------------------------------------------------
  // window entry

  group_t           window [WINDOW];
  logic [WINDOW-1:0] window_valid;
  logic             window_room;
  logic             enters;
  group_t           entering;

  assign window_room = !window_valid[WINDOW-1];

  always_comb begin
    needs_read = candidate_needs_read;
    take = candidate_valid && draw_active
      && (candidate_empty || (window_room && (!needs_read || entry_free)));
    enters = take && !candidate_empty;
    new_entry = candidate.bypass ? bypass_target : free_entry;

    entering.batches = candidate.batches;
    entering.last_m1 = candidate.last_m1;
    entering.task_high = task_base[31:5];
    entering.task_low = task_base[4:0];
    entering.offset_high = '0;
    entering.slot = candidate.slot;
    entering.bytes = candidate_empty ? 6'd0 : candidate.bytes;
    entering.draw = draw_current;
    entering.entry = new_entry;
    entering.level = candidate.level;
  end

  // The store read is formed from registers in a few gates and does not wait
  // for take. A registered request would move the bank read onto the next
  // export beat and cost the store a write cycle per group.
  logic read_now;

  always_comb begin
    read_now = (fifo_filled ? head_needs_read : group_valid[0] && arriving[0].needs_read)
      && draw_active && window_room && entry_free;
    payload_read_valid = read_now;
    payload_read_slot = fifo_filled ? head_slot : group_slot[7:0];
  end

  // ------------------------------------------------------------------
  // batch cutter

  // Lane k belongs to window entry i when the batches of the entries ahead of
  // i number at most k and, with entry i's own, more than k. The counts are
  // saturating thermometer codes so that no carry chain runs through the
  // window, and the sums of each entry's fields with 0 to LANES batches are
  // formed in parallel with the lane assignment.
  batch_t            cut [LANES];
  logic [LANES-1:0]  cut_valid;
  logic [LANES-1:0]  supply [WINDOW];
  logic [LANES-1:0]  exact [WINDOW];
  logic [LANES-1:0]  ahead [WINDOW+1];
  logic [LANES-1:0]  owner [WINDOW];
  logic [LANES-1:0]  taken_at_least [WINDOW];
  logic [LANES:0]    taken [WINDOW];
  logic [WINDOW-1:0] finished;
  logic [WINDOW:0]   shift;
  logic [2:0]        cut_count;
  logic              cut_go;
  logic [8:0]        batch_next;
  logic [17:0]       batches_less [WINDOW][LANES+1];
  logic [26:0]       task_more [WINDOW][LANES+1];
  logic [16:0]       offset_more [WINDOW][LANES+1];
  logic [2*LANES+1:1] reach [WINDOW];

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

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      for (int m = 0; m < LANES; m++) begin
        supply[i][m] = window_valid[i] && window[i].level[m];
        exact[i][m] = window_valid[i] && window[i].level[m] && !window[i].level[m + 1];
      end
      for (int j = 1; j <= 2 * LANES + 1; j++) begin
        reach[i][j] = window[i].batches >= 18'(j);
      end
      for (int t = 0; t <= LANES; t++) begin
        batches_less[i][t] = window[i].batches - 18'(t);
        task_more[i][t] = window[i].task_high + 27'(t);
        offset_more[i][t] = window[i].offset_high + 17'(t);
      end
    end

    ahead[0] = '0;
    ahead[1] = supply[0];
    ahead[2] = combine(supply[0], supply[1]);
    for (int i = 3; i <= WINDOW; i++) begin
      ahead[i] = combine(ahead[i - 2], combine(supply[i - 2], supply[i - 1]));
    end

    for (int i = 0; i < WINDOW; i++) begin
      owner[i] = ahead[i + 1] & ~ahead[i];
      for (int t = 1; t <= LANES; t++) begin
        taken_at_least[i][t - 1] = supply[i][t - 1] && !ahead[i][LANES - t];
      end
      taken[i] = '0;
      taken[i][0] = !taken_at_least[i][0];
      for (int t = 1; t <= LANES; t++) begin
        taken[i][t] = taken_at_least[i][t - 1] && (t == LANES || !taken_at_least[i][t == LANES ? 0 : t]);
      end
      finished[i] = |(exact[i] & taken_at_least[i] & ~(taken_at_least[i] >> 1));
    end

    for (int t = 0; t <= WINDOW; t++) begin
      shift[t] = (t == 0 || finished[t == 0 ? 0 : t - 1]) && (t == WINDOW || !finished[t == WINDOW ? 0 : t]);
    end

    cut_valid = ahead[WINDOW];
    cut_count = '0;
    for (int k = 0; k < LANES; k++) begin
      cut_count = cut_count + {2'd0, cut_valid[k]};
    end
  end

  // one batch per lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      cut[k] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        if (owner[i][k]) begin
          cut[k].slot = cut[k].slot | window[i].slot;
          cut[k].draw = cut[k].draw | window[i].draw;
          cut[k].entry = cut[k].entry | window[i].entry;
          cut[k].bytes = cut[k].bytes | window[i].bytes;
        end
        for (int t = 0; t <= k; t++) begin
          // lane k is batch t of entry i
          if (owner[i][k] && (k == t || ahead[i][k - t - (k == t ? 0 : 1)]) && !ahead[i][k - t]) begin
            cut[k].first_task = cut[k].first_task | {task_more[i][t], window[i].task_low};
            cut[k].offset = cut[k].offset | {offset_more[i][t], 5'd0};
            if (exact[i][t]) begin
              cut[k].last = 1'b1;
              cut[k].count_m1 = cut[k].count_m1 | window[i].last_m1;
            end else begin
              cut[k].count_m1 = cut[k].count_m1 | 5'd31;
            end
          end
        end
      end
      cut[k].batch_slot = batch_next + 9'(k);
    end
  end

  // window update: drop finished groups, advance the first one left, add the entering one
  group_t            window_next [WINDOW];
  logic [WINDOW-1:0] window_valid_next;
  group_t            front;

  always_comb begin
    front = window[0];
    for (int i = 0; i < WINDOW; i++) begin
      if (shift[i]) begin
        front = window[i];
        for (int t = 0; t <= LANES; t++) begin
          if (taken[i][t]) begin
            front.batches = batches_less[i][t];
            front.task_high = task_more[i][t];
            front.offset_high = offset_more[i][t];
            for (int m = 0; m <= LANES; m++) begin
              front.level[m] = reach[i][m + 1 + t];
            end
          end
        end
      end
    end

    for (int i = 0; i < WINDOW; i++) begin
      window_next[i] = window[i];
      window_valid_next[i] = window_valid[i];
      if (cut_go) begin
        window_valid_next[i] = 1'b0;
        for (int t = 0; t <= WINDOW; t++) begin
          if (shift[t] && i + t < WINDOW) begin
            window_next[i] = window[(i + t) % WINDOW];
            window_valid_next[i] = window_valid[(i + t) % WINDOW];
          end
        end
        if (i == 0) begin
          window_next[0] = front;
        end
      end
    end

    if (enters) begin
      for (int i = WINDOW - 1; i >= 0; i--) begin
        if (!window_valid_next[i]) begin
          window_next[i] = entering;
        end
      end
      for (int i = WINDOW - 1; i >= 0; i--) begin
        if (!window_valid_next[i] && (i == 0 || window_valid_next[i == 0 ? 0 : i - 1])) begin
          window_valid_next[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
    end else begin
      window_valid <= window_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      window[i] <= window_next[i];
    end
  end

  // ------------------------------------------------------------------
  // batch queue ahead of the choice

  batch_t           queued [2][LANES];
  logic [LANES-1:0] queued_valid [2];
  logic             queue_write;
  logic             queue_read;
  logic [1:0]       queue_count;

  assign cut_go = queue_count != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
      batch_next <= '0;
    end else begin
      if (cut_go && cut_valid[0]) begin
        queue_write <= !queue_write;
        batch_next <= batch_next + 9'(cut_count);
      end
      if (dispatch) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, cut_go && cut_valid[0]} - {1'b0, dispatch};
    end
  end

  always_ff @(posedge clk) begin
    if (cut_go && cut_valid[0]) begin
      queued[queue_write] <= cut;
      queued_valid[queue_write] <= cut_valid;
    end
  end

  always_comb begin
    batch_valid = queue_count != 2'd0 ? queued_valid[queue_read] : '0;
    for (int k = 0; k < LANES; k++) begin
      batch_slot[k*9 +: 9] = queued[queue_read][k].batch_slot;
    end
  end

  // ------------------------------------------------------------------
  // marking

  batch_t placed [LANES];
  logic [3:0] placed_cluster [LANES];
  logic [LANES-1:0] marked;
  logic [LANES-1:0] has_payload;

  always_ff @(posedge clk) begin
    if (dispatch) begin
      placed <= queued[queue_read];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      placed_cluster[k] = lane_cluster[k*4 +: 4];
      has_payload[k] = placed[k].bytes != 6'd0;
      marked[k] = has_payload[k] && !sent_mask[placed[k].entry][placed_cluster[k]];
      lane_beat[k*96 +: 96] = {2'd0, placed[k].batch_slot, placed[k].slot, placed[k].last, marked[k],
        placed[k].count_m1, placed[k].first_task, placed[k].offset, placed[k].draw, 8'd0};
      lane_marked[k] = marked[k];
      lane_last[k] = has_payload[k] && placed[k].last;
      lane_entry[k*3 +: 3] = placed[k].entry;
      lane_bytes[k*6 +: 6] = placed[k].bytes;
      lane_slot[k*8 +: 8] = placed[k].slot;
    end
  end

  // ------------------------------------------------------------------
  // payload buffer state

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      releasing[e] = in_use[e] && ended[e] && !send_busy[e] && !send_busy[8 + e]
        && !(read_wait[0] && read_wait_entry[0] == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
      bypass_ready <= 1'b0;
      bypass_ready_last <= 1'b0;
      read_wait[0] <= 1'b0;
      read_wait[1] <= 1'b0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (releasing[e]) begin
          in_use[e] <= 1'b0;
        end
      end
      if (read_now) begin
        in_use[free_entry] <= 1'b1;
      end
      if (bypass_arrives) begin
        in_use[bypass_entry] <= 1'b1;
      end
      read_wait[0] <= read_now;
      read_wait[1] <= read_wait[0];
      bypass_ready <= fifo_count == 4'd0 && !(|group_valid) && !(|window_valid)
        && !read_wait[0] && !read_wait[1] && (draw_active || (draw_valid && draw_groups != 24'd0))
        && !in_use[reserve ? bypass_entry : lowest_free] && (reserve || lowest_free_valid);
      bypass_ready_last <= bypass_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!reserve) begin
      bypass_entry <= lowest_free;
    end
    if (bypass_arrives) begin
      beat_entry <= bypass_entry;
    end
    read_wait_entry[0] <= free_entry;
    read_wait_entry[1] <= read_wait_entry[0];
  end

  // Fill, mask and end of group per entry. An entry for a store read is
  // cleared a cycle after it is taken, and releasing skips it in that cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (read_wait[0] && read_wait_entry[0] == 3'(e)) begin
        buffer_valid[e] <= 2'b00;
        sent_mask[e] <= '0;
        ended[e] <= 1'b0;
      end
      if (bypass_arrives && bypass_entry == 3'(e)) begin
        buffer_valid[e] <= {group_bytes[5:0] <= 6'd16, 1'b0};
        sent_mask[e] <= '0;
        ended[e] <= 1'b0;
      end
      if (read_wait[1] && read_wait_entry[1] == 3'(e)) begin
        buffer[e] <= payload_read_data;
        buffer_valid[e] <= 2'b11;
      end
      if (bypass_beat_valid && bypass_target == 3'(e)) begin
        if (bypass_beat_index) begin
          buffer[e][255:128] <= bypass_beat_data;
          buffer_valid[e][1] <= 1'b1;
        end else begin
          buffer[e][127:0] <= bypass_beat_data;
          buffer_valid[e][0] <= 1'b1;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k] && has_payload[k] && placed[k].entry == 3'(e)) begin
          sent_mask[e][placed_cluster[k]] <= 1'b1;
          if (placed[k].last) begin
            ended[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_valid[e*2 +: 2] = buffer_valid[e];
    end
  end

  // centre reads for the edge senders
  // Read data is used only in the cycle after a read, so it loads every cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      case (send_read_beat[s*2 +: 2])
        2'd0: send_read_data[s*86 +: 86] <= buffer[send_read_entry[s*3 +: 3]][85:0];
        2'd1: send_read_data[s*86 +: 86] <= buffer[send_read_entry[s*3 +: 3]][171:86];
        default: send_read_data[s*86 +: 86] <= {2'd0, buffer[send_read_entry[s*3 +: 3]][255:172]};
      endcase
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bypass_arrives && in_use[bypass_entry]))
        else $error("ctd_alloc: bypassed group found its payload entry taken");
      assert (fifo_count + {1'b0, arriving_count} - {3'd0, take} <= 4'd8)
        else $error("ctd_alloc: group FIFO overflow");
      assert (read_now == (take && needs_read))
        else $error("ctd_alloc: store read differs from the group taken");
    end
  end

endmodule
