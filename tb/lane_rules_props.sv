// Lane rules of ctd_alloc with ctd_place into the west sender, proved with tb/lane_rules.sby

// The busy-entry proof takes these rules and invariants as proved.
`ifdef LANE_RULES_PROVED
`define LANE_CHECK assume
`else
`define LANE_CHECK assert
`endif

// records of ctd_alloc at three lanes, in its own field order
package lane_rules_pkg;

  typedef struct packed {
    logic [22:0] count;
    logic [17:0] batches;
    logic [4:0]  last_m1;
    logic [7:0]  slot;
    logic [5:0]  bytes;
    logic        bypass;
    logic        empty;
    logic        needs_read;
    logic [3:0]  level;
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
    logic [3:0]  level;
  } window_t;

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

endpackage

module lane_rules_props
  import lane_rules_pkg::*;
#(
  parameter int LANES = 3
) (
  input logic               clk,
  input logic               rst,

  // group stream and bypass
  input logic [LANES-1:0]   group_valid,
  input logic [LANES*23-1:0] group_count,
  input logic [LANES-1:0]   group_bypass,
  input logic [3:0]         group_credit_return,
  input logic               bypass_ready,
  input logic               bypass_ready_last,
  input logic               bypass_arrives,
  input logic [2:0]         bypass_entry,
  input logic               draw_active,

  // group FIFO
  input pending_t           fifo [8],
  input logic [2:0]         fifo_head,
  input logic [2:0]         fifo_tail,
  input logic [3:0]         fifo_count,
  input logic               fifo_filled,
  input logic               fifo_drained,
  input logic               head_empty,
  input logic               head_needs_read,

  // payload buffer entries
  input logic [7:0]         in_use,
  input logic [7:0]         ended,
  input logic [15:0]        sent_mask [8],
  input logic               read_wait [2],
  input logic [2:0]         read_wait_entry [2],

  // window, batch queue and marking stage
  input window_t            window [LANES],
  input logic [LANES-1:0]   window_valid,
  input batch_t             queued [2][LANES],
  input logic [LANES-1:0]   queued_valid [2],
  input logic [1:0]         queue_count,
  input logic               queue_read,
  input logic               queue_write,
  input batch_t             placed [LANES],

  // lanes to the senders
  input logic [LANES-1:0]   lane_valid,
  input logic [LANES*4-1:0] lane_cluster,
  input logic [LANES-1:0]   lane_marked,
  input logic [LANES-1:0]   lane_last,
  input logic [LANES*3-1:0] lane_entry,
  input logic [LANES*6-1:0] lane_bytes,
  input logic [2*8-1:0]     send_busy
);

  localparam bit EDGE = 1'b0;
  localparam int ITEMS = 4 * LANES;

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
  } stream_t;

  function automatic logic payload(lanes_t l, int k);
    return l.valid[k] && l.bytes[k*6 +: 6] != 6'd0;
  endfunction

  function automatic logic west(lanes_t l, int k);
    return l.cluster[k*4 + 3] == EDGE;
  endfunction

  function automatic stream_t advance(stream_t g, lanes_t l);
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

  function automatic logic [7:0] entries_of(lanes_t l);
    entries_of = '0;
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k)) begin
        entries_of[l.entry[k*3 +: 3]] = 1'b1;
      end
    end
  endfunction

  // batches in order, so an open group's entry is on every payload lane until its last
  function automatic logic in_order(stream_t g, lanes_t l);
    in_order = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k)) begin
        if (g.open) begin
          in_order = in_order && l.entry[k*3 +: 3] == g.entry;
        end
        g.entry = l.entry[k*3 +: 3];
        g.open = !l.last[k];
      end
    end
  endfunction

  // A group that starts takes an entry outside taken. With earlier set, each
  // payload lane adds its entry for the lanes after it.
  function automatic logic fresh_start(stream_t g, lanes_t l, logic [7:0] taken, logic earlier);
    fresh_start = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k)) begin
        if (!g.open) begin
          fresh_start = fresh_start && !taken[l.entry[k*3 +: 3]];
        end
        if (earlier) begin
          taken[l.entry[k*3 +: 3]] = 1'b1;
        end
        g.entry = l.entry[k*3 +: 3];
        g.open = !l.last[k];
      end
    end
  endfunction

  // one mark per west port and group
  function automatic logic marks_once(stream_t g, lanes_t l);
    marks_once = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (payload(l, k)) begin
        if (!g.open) begin
          g.ports = '0;
        end
        if (west(l, k) && l.marked[k]) begin
          marks_once = marks_once && !g.ports[l.cluster[k*4 +: 3]];
          g.ports[l.cluster[k*4 +: 3]] = 1'b1;
        end
        g.entry = l.entry[k*3 +: 3];
        g.open = !l.last[k];
      end
    end
  endfunction

  lanes_t     lanes;
  logic       started = 1'b0;
  stream_t    group;
  logic [7:0] row_past [2];

  assign lanes = '{valid: lane_valid, cluster: lane_cluster, marked: lane_marked, last: lane_last,
                   entry: lane_entry, bytes: lane_bytes};

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
      group <= '0;
      row_past[0] <= '0;
      row_past[1] <= '0;
    end else begin
      group <= advance(group, lanes);
      row_past[0] <= entries_of(lanes);
      row_past[1] <= row_past[0];
    end
  end

  // ring side of the group stream
  logic [3:0]       ring_credits;
  logic [LANES-1:0] group_valid_past [2];
  logic             bypass_ready_past;
  logic [2:0]       arriving;

  always_comb begin
    arriving = '0;
    for (int k = 0; k < LANES; k++) begin
      arriving = arriving + {2'd0, group_valid[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_credits <= 4'd8;
      group_valid_past[0] <= '0;
      group_valid_past[1] <= '0;
      bypass_ready_past <= 1'b0;
    end else begin
      ring_credits <= ring_credits - {1'b0, arriving} + group_credit_return;
      group_valid_past[0] <= group_valid;
      group_valid_past[1] <= group_valid_past[0];
      bypass_ready_past <= bypass_ready;
    end
  end

  // Group stream rules of the ring: valid lanes contiguous from lane 0, no
  // more groups than credits, a bypassed group alone on lane 0 in the cycle
  // after bypass_ready with the stream quiet for two cycles, and task counts
  // within the export contract.
  always_comb begin
    if (!rst) begin
      for (int k = 1; k < LANES; k++) begin
        assume (!group_valid[k] || group_valid[k - 1]);
        assume (!group_valid[k] || !group_bypass[k]);
      end
      assume ({1'b0, arriving} <= ring_credits);
      if (group_valid[0] && group_bypass[0]) begin
        assume (group_valid == LANES'(1));
        assume (bypass_ready_past && group_valid_past[0] == '0 && group_valid_past[1] == '0);
      end
      for (int k = 0; k < LANES; k++) begin
        assume (!group_valid[k] || group_count[k*23 +: 23] <= 23'd4194304);
      end
    end
  end

  // Pending batches in dispatch order: the marking stage, the two batch
  // queue slots and the window. A window entry stands for all batches left
  // in its group.
  logic [ITEMS-1:0] item_valid;
  logic [ITEMS-1:0] item_batch;
  logic [ITEMS-1:0] item_last;
  logic [ITEMS-1:0] item_payload;
  logic [ITEMS-1:0] item_start;
  logic [2:0]       item_entry [ITEMS];
  logic [5:0]       item_bytes [ITEMS];
  logic             continues;
  logic             second_read;

  always_comb begin
    second_read = !queue_read;
    for (int k = 0; k < LANES; k++) begin
      item_valid[k] = lane_valid[k];
      item_batch[k] = 1'b1;
      item_last[k] = placed[k].last;
      item_entry[k] = placed[k].entry;
      item_bytes[k] = placed[k].bytes;

      item_valid[LANES + k] = queue_count != 2'd0 && queued_valid[queue_read][k];
      item_batch[LANES + k] = 1'b1;
      item_last[LANES + k] = queued[queue_read][k].last;
      item_entry[LANES + k] = queued[queue_read][k].entry;
      item_bytes[LANES + k] = queued[queue_read][k].bytes;

      item_valid[2*LANES + k] = queue_count == 2'd2 && queued_valid[second_read][k];
      item_batch[2*LANES + k] = 1'b1;
      item_last[2*LANES + k] = queued[second_read][k].last;
      item_entry[2*LANES + k] = queued[second_read][k].entry;
      item_bytes[2*LANES + k] = queued[second_read][k].bytes;

      item_valid[3*LANES + k] = window_valid[k];
      item_batch[3*LANES + k] = 1'b0;
      item_last[3*LANES + k] = 1'b1;
      item_entry[3*LANES + k] = window[k].entry;
      item_bytes[3*LANES + k] = window[k].bytes;
    end

    continues = group.open;
    for (int i = 0; i < ITEMS; i++) begin
      item_payload[i] = item_valid[i] && item_bytes[i] != 6'd0;
      item_start[i] = item_payload[i] && !continues;
      if (item_valid[i]) begin
        continues = item_batch[i] && item_payload[i] && !item_last[i];
      end
    end
  end

  // invariants over the pending batches
  logic chained;
  logic opened;
  logic distinct;
  logic unseen;
  logic owned;
  logic waiting;
  logic found;

  always_comb begin
    // a batch that does not end its group is followed by the group's next
    chained = 1'b1;
    for (int i = 0; i < ITEMS; i++) begin
      if (item_valid[i] && item_batch[i] && !item_last[i]) begin
        found = 1'b0;
        for (int j = i + 1; j < ITEMS; j++) begin
          if (!found && item_valid[j]) begin
            found = 1'b1;
            chained = chained && item_entry[j] == item_entry[i] && item_bytes[j] == item_bytes[i]
              && (item_batch[j] || j == 3*LANES);
          end
        end
        chained = chained && found;
      end
    end

    // the open group's next batch comes first
    opened = 1'b1;
    if (group.open) begin
      found = 1'b0;
      for (int i = 0; i < ITEMS; i++) begin
        if (!found && item_valid[i]) begin
          found = 1'b1;
          opened = item_payload[i] && item_entry[i] == group.entry;
        end
      end
      opened = opened && found;
    end

    distinct = 1'b1;
    unseen = 1'b1;
    owned = 1'b1;
    for (int j = 0; j < ITEMS; j++) begin
      if (item_start[j]) begin
        for (int i = 0; i < j; i++) begin
          distinct = distinct && !(item_payload[i] && item_entry[i] == item_entry[j]);
        end
        unseen = unseen && !row_past[0][item_entry[j]] && !row_past[1][item_entry[j]];
      end
      if (item_payload[j]) begin
        owned = owned && in_use[item_entry[j]]
          && (!ended[item_entry[j]] || (read_wait[0] && read_wait_entry[0] == item_entry[j]));
      end
    end

    // an entry cleared this cycle belongs to a group that has not started
    waiting = !read_wait[0];
    for (int i = 3*LANES; i < ITEMS; i++) begin
      if (item_start[i] && item_entry[i] == read_wait_entry[0]) begin
        waiting = 1'b1;
      end
    end
  end

  // structure of the FIFO, window and batch queue
  logic [3:0] live_offset;
  logic       fifo_ok;
  logic       window_ok;
  logic       queue_ok;
  logic       lanes_ok;

  always_comb begin
    fifo_ok = fifo_count <= 4'd8 && fifo_tail == fifo_head + fifo_count[2:0] && fifo_filled == (fifo_count != 4'd0) && fifo_drained == (fifo_count == 4'd0)
      && 5'(ring_credits) + 5'(fifo_count) + 5'(group_credit_return) == 5'd8;
    if (fifo_count != 4'd0) begin
      fifo_ok = fifo_ok && head_empty == fifo[fifo_head].empty && head_needs_read == fifo[fifo_head].needs_read;
    end
    for (int q = 0; q < 8; q++) begin
      live_offset = {1'b0, 3'(3'(q) - fifo_head)};
      if (live_offset < fifo_count) begin
        fifo_ok = fifo_ok && !fifo[q].bypass && fifo[q].count <= 23'd4194304
          && fifo[q].batches == 18'((24'(fifo[q].count) + 24'd31) >> 5)
          && fifo[q].empty == (fifo[q].count == 23'd0)
          && fifo[q].needs_read == (!fifo[q].empty && fifo[q].bytes != 6'd0);
        for (int m = 0; m <= LANES; m++) begin
          fifo_ok = fifo_ok && fifo[q].level[m] == (fifo[q].count > 23'(32 * m));
        end
      end
    end

    window_ok = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      if (i > 0 && window_valid[i]) begin
        window_ok = window_ok && window_valid[i - 1];
      end
      if (window_valid[i]) begin
        window_ok = window_ok && window[i].batches != 18'd0 && window[i].batches <= 18'd131072;
        for (int m = 0; m <= LANES; m++) begin
          window_ok = window_ok && window[i].level[m] == (window[i].batches > 18'(m));
        end
      end
    end

    queue_ok = queue_count <= 2'd2 && queue_write == (queue_read ^ queue_count[0]);
    for (int k = 0; k < LANES; k++) begin
      if (queue_count != 2'd0) begin
        queue_ok = queue_ok && (queued_valid[queue_read][k] || queued[queue_read][k].bytes == 6'd0);
      end
      if (queue_count == 2'd2) begin
        queue_ok = queue_ok && (queued_valid[second_read][k] || queued[second_read][k].bytes == 6'd0);
      end
    end
    for (int k = 1; k < LANES; k++) begin
      queue_ok = queue_ok && (!item_valid[LANES + k] || item_valid[LANES + k - 1])
        && (!item_valid[2*LANES + k] || item_valid[2*LANES + k - 1]);
    end
    if (queue_count != 2'd0) begin
      queue_ok = queue_ok && queued_valid[queue_read][0];
    end
    if (queue_count == 2'd2) begin
      queue_ok = queue_ok && queued_valid[second_read][0];
    end

    // the choice gives the lanes of a dispatch different clusters
    lanes_ok = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (k > 0 && lane_valid[k]) begin
        lanes_ok = lanes_ok && lane_valid[k - 1];
      end
      lanes_ok = lanes_ok && (lane_valid[k] || lane_valid == '0 || placed[k].bytes == 6'd0);
      for (int n = 0; n < k; n++) begin
        lanes_ok = lanes_ok && !(lane_valid[k] && lane_valid[n]
          && lane_cluster[k*4 +: 4] == lane_cluster[n*4 +: 4]);
      end
    end
  end

  // entries and masks
  logic entries_ok;
  logic masks_ok;

  always_comb begin
    entries_ok = !(bypass_ready && in_use[bypass_entry]) && !(bypass_arrives && in_use[bypass_entry]);
    if (bypass_ready_last && group_valid_past[0] == '0) begin
      entries_ok = entries_ok && !in_use[bypass_entry];
    end
    if (bypass_ready || (bypass_ready_last && group_valid_past[0] == '0)) begin
      entries_ok = entries_ok && fifo_count == 4'd0 && window_valid == '0 && draw_active;
    end
    for (int e = 0; e < 8; e++) begin
      entries_ok = entries_ok && (in_use[e] || !row_past[0][e]);
    end

    masks_ok = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if (group.open && group.ports[c]) begin
        masks_ok = masks_ok && sent_mask[group.entry][c];
      end
    end
  end

  always_comb begin
    if (started && !rst) begin
      // rules on the lanes
      order_rule: `LANE_CHECK (in_order(group, lanes));
      lane_rule: `LANE_CHECK (fresh_start(group, lanes, row_past[0] | row_past[1], 1'b1));
      mark_rule: `LANE_CHECK (marks_once(group, lanes));

      // induction invariants
      chained_lemma: `LANE_CHECK (chained);
      opened_lemma: `LANE_CHECK (opened);
      distinct_lemma: `LANE_CHECK (distinct);
      unseen_lemma: `LANE_CHECK (unseen);
      owned_lemma: `LANE_CHECK (owned);
      waiting_lemma: `LANE_CHECK (waiting);
      fifo_lemma: `LANE_CHECK (fifo_ok);
      window_lemma: `LANE_CHECK (window_ok);
      queue_lemma: `LANE_CHECK (queue_ok);
      lanes_lemma: `LANE_CHECK (lanes_ok);
      entries_lemma: `LANE_CHECK (entries_ok);
      masks_lemma: `LANE_CHECK (masks_ok);
    end
  end

`ifdef LANE_RULES_PROVED
  // An entry that is free or held by a group that has not started has no
  // delivery still to read in the west sender.
  logic idle;
  logic claimed;

  always_comb begin
    idle = 1'b1;
    for (int e = 0; e < 8; e++) begin
      claimed = !in_use[e];
      for (int i = 0; i < ITEMS; i++) begin
        if (item_start[i] && item_entry[i] == 3'(e)) begin
          claimed = 1'b1;
        end
      end
      idle = idle && !(claimed && send_busy[e]);
    end
  end

  always_comb begin
    if (started && !rst) begin
      busy_rule: assert (fresh_start(group, lanes, send_busy[7:0], 1'b0));
      stream_rule: assert (in_order(group, lanes) && marks_once(group, lanes)
        && fresh_start(group, lanes, send_busy[7:0] | row_past[0] | row_past[1], 1'b1));
      idle_lemma: assert (idle);
    end
  end
`endif

endmodule

bind ctd_alloc lane_rules_props #(.LANES(LANES)) u_lane_rules (.*);
