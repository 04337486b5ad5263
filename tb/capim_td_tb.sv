// Self-checking testbench of capim_td
`timescale 1ns/1ps

module capim_td_tb;

  localparam int CLUSTERS = 16;
  localparam int CREDITS = 32;
  localparam int BATCH_SLOTS = 512;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam longint RESET_SETTLE = 8;
  localparam longint READY_WITHIN = 8;
  localparam longint ENABLE_GRACE = 64;
  localparam longint STREAM_LATENCY = 16;
  localparam longint WATCHDOG_CYCLES = 10000;
  localparam longint RING_LATENCY = 16;
  localparam longint RING_STORE_READ = 6;
  localparam int MAX_FAILURES = 20;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_CLUSTER_ENABLE = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_LANES = 12'h010;
  localparam bit [11:0] ADDR_DRAWS = 12'h020;
  localparam bit [11:0] ADDR_RESULTS = 12'h024;
  localparam bit [11:0] ADDR_BATCHES_ISSUED = 12'h028;
  localparam bit [11:0] ADDR_BATCHES_RETIRED = 12'h02C;
  localparam bit [11:0] ADDR_COMPLETION_ERRORS = 12'h030;
  localparam bit [11:0] ADDR_RESULT_ERRORS = 12'h034;
  localparam bit [11:0] ADDR_CREDIT = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h4354_0001;

  localparam int STATUS_COMPLETION_ERROR = 0;
  localparam int STATUS_RESULT_ERROR = 1;
  localparam int STATUS_BAD_LENGTH = 2;

  // completion kinds on a port
  localparam int COMPLETION_NORMAL = 0;
  localparam int COMPLETION_BOGUS = 1;
  localparam int COMPLETION_PAIR = 2;

  // raster ready patterns
  localparam int RASTER_HIGH = 0;
  localparam int RASTER_PHASES = 1;
  localparam int RASTER_RANDOM = 2;

  // group task mixes
  localparam int MIX_WORKLOAD = 0;
  localparam int MIX_SMALL = 1;
  localparam int MIX_LARGE = 2;
  localparam int MIX_FIXED = 3;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the design

  real period_ns = 1.0666;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic exp_valid = 1'b0;
  logic exp_ready;
  logic [127:0] exp_data = '0;
  logic cluster_valid [CLUSTERS];
  logic [95:0] cluster_data [CLUSTERS];
  logic completion_valid [CLUSTERS];
  logic completion_ready [CLUSTERS];
  logic [47:0] completion_data [CLUSTERS];
  logic ras_valid;
  logic ras_ready = 1'b1;
  logic [255:0] ras_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  initial begin : core_clock
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk starts off the core clock grid
  initial begin : apb_clock
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  capim_td dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
    .exp_valid(exp_valid), .exp_ready(exp_ready), .exp_data(exp_data),
    .clu0_valid(cluster_valid[0]), .clu0_data(cluster_data[0]),
    .clu1_valid(cluster_valid[1]), .clu1_data(cluster_data[1]),
    .clu2_valid(cluster_valid[2]), .clu2_data(cluster_data[2]),
    .clu3_valid(cluster_valid[3]), .clu3_data(cluster_data[3]),
    .clu4_valid(cluster_valid[4]), .clu4_data(cluster_data[4]),
    .clu5_valid(cluster_valid[5]), .clu5_data(cluster_data[5]),
    .clu6_valid(cluster_valid[6]), .clu6_data(cluster_data[6]),
    .clu7_valid(cluster_valid[7]), .clu7_data(cluster_data[7]),
    .clu8_valid(cluster_valid[8]), .clu8_data(cluster_data[8]),
    .clu9_valid(cluster_valid[9]), .clu9_data(cluster_data[9]),
    .clu10_valid(cluster_valid[10]), .clu10_data(cluster_data[10]),
    .clu11_valid(cluster_valid[11]), .clu11_data(cluster_data[11]),
    .clu12_valid(cluster_valid[12]), .clu12_data(cluster_data[12]),
    .clu13_valid(cluster_valid[13]), .clu13_data(cluster_data[13]),
    .clu14_valid(cluster_valid[14]), .clu14_data(cluster_data[14]),
    .clu15_valid(cluster_valid[15]), .clu15_data(cluster_data[15]),
    .cmp0_valid(completion_valid[0]), .cmp0_ready(completion_ready[0]), .cmp0_data(completion_data[0]),
    .cmp1_valid(completion_valid[1]), .cmp1_ready(completion_ready[1]), .cmp1_data(completion_data[1]),
    .cmp2_valid(completion_valid[2]), .cmp2_ready(completion_ready[2]), .cmp2_data(completion_data[2]),
    .cmp3_valid(completion_valid[3]), .cmp3_ready(completion_ready[3]), .cmp3_data(completion_data[3]),
    .cmp4_valid(completion_valid[4]), .cmp4_ready(completion_ready[4]), .cmp4_data(completion_data[4]),
    .cmp5_valid(completion_valid[5]), .cmp5_ready(completion_ready[5]), .cmp5_data(completion_data[5]),
    .cmp6_valid(completion_valid[6]), .cmp6_ready(completion_ready[6]), .cmp6_data(completion_data[6]),
    .cmp7_valid(completion_valid[7]), .cmp7_ready(completion_ready[7]), .cmp7_data(completion_data[7]),
    .cmp8_valid(completion_valid[8]), .cmp8_ready(completion_ready[8]), .cmp8_data(completion_data[8]),
    .cmp9_valid(completion_valid[9]), .cmp9_ready(completion_ready[9]), .cmp9_data(completion_data[9]),
    .cmp10_valid(completion_valid[10]), .cmp10_ready(completion_ready[10]), .cmp10_data(completion_data[10]),
    .cmp11_valid(completion_valid[11]), .cmp11_ready(completion_ready[11]), .cmp11_data(completion_data[11]),
    .cmp12_valid(completion_valid[12]), .cmp12_ready(completion_ready[12]), .cmp12_data(completion_data[12]),
    .cmp13_valid(completion_valid[13]), .cmp13_ready(completion_ready[13]), .cmp13_data(completion_data[13]),
    .cmp14_valid(completion_valid[14]), .cmp14_ready(completion_ready[14]), .cmp14_data(completion_data[14]),
    .cmp15_valid(completion_valid[15]), .cmp15_ready(completion_ready[15]), .cmp15_data(completion_data[15]),
    .ras_valid(ras_valid), .ras_ready(ras_ready), .ras_data(ras_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Failures and random numbers

  string test_name = "workload";
  int failures = 0;
  bit trace = 1'b0;
  longint cycle = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL t=%0t cycle %0d: %s", $time, cycle, message);
    if (failures >= MAX_FAILURES) begin
      $error("%0d mismatches, stopping", failures);
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // true with probability numerator / denominator
  function automatic bit chance(int numerator, int denominator);
    return (random32() % denominator) < numerator;
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model: draws, groups and batches since the last core reset

  bit [127:0] command_queue [$];
  int draw_groups_left = 0;
  bit [31:0] draw_base = '0;
  bit [31:0] draw_prefix = '0;
  bit [7:0] draw_id = '0;
  bit [7:0] next_draw_id = '0;

  int group_tasks [$];
  int group_bytes [$];
  bit [255:0] group_payload [$];
  int group_first_batch [$];
  int group_batch_count [$];
  bit group_taken [$];
  bit group_delivered [$];
  longint group_delivered_cycle [$];
  longint group_first_seen_cycle [$];
  longint group_last_beat_cycle [$];
  int group_payload_slot [$];
  int group_completed [$];
  bit [15:0] group_clusters [$];

  int batch_group [$];
  bit [31:0] batch_first_task [$];
  int batch_offset [$];
  int batch_count_m1 [$];
  bit batch_last [$];
  bit [7:0] batch_draw_id [$];
  bit batch_seen [$];
  longint batch_seen_cycle [$];
  int batch_cluster [$];
  bit [47:0] batch_completion [$];
  bit [15:0] batch_pair_ports [$];
  bit batch_done [$];
  longint batch_ready_cycle [$];

  int slot_owner [256];
  int batch_oldest_unseen = 0;
  int batch_prefix_done = 0;
  int raster_next = 0;
  int recent_done [$];
  longint recent_done_cycle [$];

  // counters and STATUS as the block should hold them
  longint expected_draws = 0;
  longint expected_results = 0;
  longint expected_issued = 0;
  longint expected_retired = 0;
  longint expected_completion_errors = 0;
  longint expected_result_errors = 0;
  bit [2:0] expected_status = '0;

  // clusters
  bit [255:0] cluster_payload [CLUSTERS][256];
  int cluster_payload_beats [CLUSTERS][256];
  longint payload_beat_cycle [CLUSTERS][256];
  int cluster_slot_group [CLUSTERS][256];
  int slot_reuses = 0;
  int last_payload_beat [CLUSTERS];
  int last_payload_slot [CLUSTERS];
  int cluster_last_batch [CLUSTERS];
  int cluster_received [CLUSTERS];
  int cluster_retired_estimate [CLUSTERS];
  int raster_cluster_count [CLUSTERS];
  int pair_bonus [CLUSTERS];
  longint pending_due [CLUSTERS][$];
  int pending_batch [CLUSTERS][$];
  bit completion_busy [CLUSTERS];
  int completion_kind [CLUSTERS];
  int completion_batch [CLUSTERS];
  bit [47:0] injection_data [CLUSTERS][$];
  int injection_kind [CLUSTERS][$];
  int injection_batch [CLUSTERS][$];
  int latency_min = 40;
  int latency_max = 160;
  int blocked_batch = -1;
  int injections_pending = 0;
  bit pair_request = 1'b0;
  int pairs_pending = 0;
  int pairs_same_cycle = 0;
  localparam int DUPLICATE_RACE_CYCLES = 64;

  // command processor
  bit command_busy = 1'b0;
  bit draw_auto = 1'b0;
  int draw_min_groups = 32;
  int draw_max_groups = 256;
  int task_mix = MIX_WORKLOAD;
  int fixed_tasks = 32;
  int bytes_min = 0;
  int bytes_max = 32;
  bit junk_reserved = 1'b0;

  // export fabric
  bit fabric_auto = 1'b1;
  int fabric_window = 255;
  int fabric_offer = 95;
  int fabric_gap = 5;
  int payload_gap_min = 0;
  int payload_gap_max = 0;
  int payload_wait [int];
  bit fabric_hold = 1'b0;
  int fabric_oldest = 0;
  int fabric_next_add = 0;
  int fabric_pool [$];
  int fabric_manual [$];
  bit [127:0] extra_beats [$][$];
  bit [127:0] fabric_beats [$];
  int fabric_beat_index = 0;
  int fabric_seq = -1;
  bit fabric_presenting = 1'b0;
  int fabric_idle = 0;
  int header_wait = 0;
  int header_wait_longest = 0;
  longint export_offered = 0;
  longint export_stalled = 0;

  // raster sink
  int raster_mode = RASTER_HIGH;
  int raster_low_per_16 = 1;
  bit raster_held = 1'b0;
  logic [255:0] raster_held_data = '0;
  bit stream_check = 1'b0;
  int stream_records = 0;
  longint stream_busy_cycles = 0;
  longint stream_full_cycles = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_records = 0;
  longint last_retire_cycle = 0;

  // configuration as the block should hold it
  bit [15:0] enable_mask = 16'hFFFF;
  bit [15:0] enable_previous = 16'hFFFF;
  bit [15:0] enable_pending = 16'h0000;
  longint enable_grace_until = 0;
  bit pause_enforced = 1'b0;

  // reset bookkeeping
  bit monitor_on = 1'b0;
  longint assert_cycle = 0;
  longint release_cycle = 0;
  bit [17:0] ready_seen = '0;
  longint cycle_budget = 100000;

  function automatic int beats_for(int bytes);
    return (8 * bytes + 85) / 86;
  endfunction

  function automatic int effective_bytes(int bytes);
    return bytes > 32 ? 32 : bytes;
  endfunction

  function automatic void model_clear();
    command_queue.delete();
    draw_groups_left = 0;
    next_draw_id = '0;
    group_tasks.delete();
    group_bytes.delete();
    group_payload.delete();
    group_first_batch.delete();
    group_batch_count.delete();
    group_taken.delete();
    group_delivered.delete();
    group_delivered_cycle.delete();
    group_first_seen_cycle.delete();
    group_last_beat_cycle.delete();
    group_payload_slot.delete();
    group_completed.delete();
    group_clusters.delete();
    batch_group.delete();
    batch_first_task.delete();
    batch_offset.delete();
    batch_count_m1.delete();
    batch_last.delete();
    batch_draw_id.delete();
    batch_seen.delete();
    batch_seen_cycle.delete();
    batch_cluster.delete();
    batch_completion.delete();
    batch_pair_ports.delete();
    batch_done.delete();
    batch_ready_cycle.delete();
    for (int s = 0; s < 256; s++) slot_owner[s] = -1;
    batch_oldest_unseen = 0;
    batch_prefix_done = 0;
    raster_next = 0;
    recent_done.delete();
    recent_done_cycle.delete();
    expected_draws = 0;
    expected_results = 0;
    expected_issued = 0;
    expected_retired = 0;
    expected_completion_errors = 0;
    expected_result_errors = 0;
    expected_status = '0;
    round_robin_last = CLUSTERS - 1;
    for (int n = 0; n < CLUSTERS; n++) begin
      last_payload_beat[n] = -1;
      last_payload_slot[n] = -1;
      cluster_last_batch[n] = -1;
      cluster_received[n] = 0;
      cluster_retired_estimate[n] = 0;
      raster_cluster_count[n] = 0;
      pair_bonus[n] = 0;
      for (int s = 0; s < 256; s++) if (cluster_slot_group[n][s] >= 0) cluster_slot_group[n][s] = 1 << 30;
      pending_due[n].delete();
      pending_batch[n].delete();
      completion_busy[n] = 1'b0;
      injection_data[n].delete();
      injection_kind[n].delete();
      injection_batch[n].delete();
    end
    blocked_batch = -1;
    injections_pending = 0;
    pair_request = 1'b0;
    pairs_pending = 0;
    command_busy = 1'b0;
    fabric_oldest = 0;
    fabric_next_add = 0;
    fabric_pool.delete();
    fabric_manual.delete();
    extra_beats.delete();
    fabric_beats.delete();
    fabric_beat_index = 0;
    fabric_seq = -1;
    fabric_presenting = 1'b0;
    fabric_idle = 0;
    payload_wait.delete();
    header_wait = 0;
    raster_held = 1'b0;
    enable_mask = 16'hFFFF;
    enable_previous = 16'hFFFF;
    enable_pending = 16'h0000;
    enable_grace_until = 0;
    pause_enforced = 1'b0;
  endfunction

  // draws and groups
  function automatic void new_draw(int groups);
    bit [127:0] record;
    if (draw_groups_left != 0) fail($sformatf("bench: draw %0d left %0d groups undefined", draw_id, draw_groups_left));
    draw_id = next_draw_id;
    next_draw_id++;
    draw_base = random32();
    draw_prefix = '0;
    draw_groups_left = groups;
    record = junk_reserved ? {128'(random256())} : '0;
    record[127:120] = draw_id;
    record[119:96] = 24'(groups);
    record[95:64] = draw_base;
    command_queue.push_back(record);
  endfunction

  function automatic void add_group(int tasks, int bytes);
    int count;
    int seq;
    seq = group_tasks.size();
    count = (tasks + 31) / 32;
    group_tasks.push_back(tasks);
    group_bytes.push_back(bytes);
    group_payload.push_back(random256());
    group_first_batch.push_back(batch_group.size());
    group_batch_count.push_back(count);
    group_taken.push_back(1'b0);
    group_delivered.push_back(1'b0);
    group_delivered_cycle.push_back(0);
    group_first_seen_cycle.push_back(-1);
    group_last_beat_cycle.push_back(-1);
    group_payload_slot.push_back(-1);
    group_completed.push_back(0);
    group_clusters.push_back('0);
    for (int i = 0; i < count; i++) begin
      int size;
      size = tasks - 32 * i;
      if (size > 32) size = 32;
      batch_group.push_back(seq);
      batch_first_task.push_back(draw_base + draw_prefix + 32'(32 * i));
      batch_offset.push_back(32 * i);
      batch_count_m1.push_back(size - 1);
      batch_last.push_back(i == count - 1);
      batch_draw_id.push_back(draw_id);
      batch_seen.push_back(1'b0);
      batch_seen_cycle.push_back(0);
      batch_cluster.push_back(-1);
      batch_completion.push_back('0);
      batch_pair_ports.push_back('0);
      batch_done.push_back(1'b0);
      batch_ready_cycle.push_back(0);
    end
    draw_prefix += 32'(tasks);
    draw_groups_left--;
  endfunction

  function automatic int mixed_tasks();
    int pick;
    case (task_mix)
      MIX_SMALL: return urange(1, 32);
      MIX_LARGE: return urange(257, 2048);
      MIX_FIXED: return fixed_tasks;
      default: begin
        pick = urange(0, 99);
        if (pick < 10) return 0;
        if (pick < 25) return urange(1, 32);
        if (pick < 50) return urange(33, 256);
        if (pick < 85) return urange(257, 512);
        return urange(513, 2048);
      end
    endcase
  endfunction

  function automatic void new_random_draw(int groups);
    new_draw(groups);
    for (int i = 0; i < groups; i++) add_group(mixed_tasks(), urange(bytes_min, bytes_max));
  endfunction

  // ---------------------------------------------------------------------------
  // Cluster ports

  function automatic bit enable_allowed(int n);
    bit [15:0] allowed;
    allowed = enable_mask | enable_pending;
    if (cycle < enable_grace_until) allowed |= enable_previous;
    return allowed[n];
  endfunction

  function automatic void take_payload_beat(int n, int beat, bit [95:0] data);
    int slot;
    int owner;
    bit [257:0] wide;
    slot = int'(data[93:86]);
    if (beat > 0 && !(last_payload_beat[n] == beat - 1 && last_payload_slot[n] == slot))
      fail($sformatf("cluster %0d: payload beat %0d of slot %0d does not follow beat %0d of that slot in the previous cycle",
                     n, beat, slot, beat - 1));
    owner = slot_owner[slot];
    if (owner >= 0 && group_completed[owner] < group_batch_count[owner] && group_clusters[owner][n])
      fail($sformatf("cluster %0d: payload slot %0d replaced while group %0d still holds it (%0d of %0d batches completed)",
                     n, slot, owner, group_completed[owner], group_batch_count[owner]));
    wide = {2'b00, cluster_payload[n][slot]};
    wide[86 * beat +: 86] = data[85:0];
    cluster_payload[n][slot] = wide[255:0];
    cluster_payload_beats[n][slot] = beat + 1;
    payload_beat_cycle[n][slot] = cycle;
    last_payload_beat[n] = beat;
    last_payload_slot[n] = slot;
  endfunction

  function automatic void schedule_completion(int n, int index, bit [47:0] data);
    longint due;
    int position;
    due = cycle + longint'(urange(latency_min, latency_max));
    position = pending_due[n].size();
    while (position > 0 && pending_due[n][position - 1] > due) position--;
    pending_due[n].insert(position, due);
    pending_batch[n].insert(position, index);
    batch_completion[index] = data;
  endfunction

  int round_robin_last = CLUSTERS - 1;
  bit round_robin_check = 1'b0;

  function automatic int next_enabled(int after);
    for (int step = 1; step <= CLUSTERS; step++)
      if (enable_mask[(after + step) % CLUSTERS]) return (after + step) % CLUSTERS;
    return -1;
  endfunction

  // At light load every enabled cluster is eligible, so batches go round robin
  // over the enabled clusters, from cluster 0 after a core reset. Batches of one
  // cycle can reach their ports in any order, so they are checked in batch order.
  function automatic void follow_round_robin(int index);
    int expected;
    expected = next_enabled(round_robin_last);
    if (round_robin_check && batch_cluster[index] != expected)
      fail($sformatf("cluster %0d: batch %0d, round robin over CLUSTER_ENABLE %04h expected cluster %0d after %0d",
                     batch_cluster[index], index, enable_mask, expected, round_robin_last));
    round_robin_last = batch_cluster[index];
  endfunction

  function automatic void check_batch(int n, bit [95:0] data);
    int slot;
    int index;
    int group;
    int payload_slot;
    int bytes;
    int owner;
    bit payload_expected;
    bit [47:0] completion;

    slot = int'(data[93:85]);
    payload_slot = int'(data[84:77]);
    index = batch_oldest_unseen + ((slot - batch_oldest_unseen) & (BATCH_SLOTS - 1));
    if (index >= batch_group.size()) begin
      if (index >= BATCH_SLOTS && batch_seen[index - BATCH_SLOTS])
        fail($sformatf("cluster %0d: batch slot %0d again, batch %0d was sent on cluster %0d in cycle %0d", n, slot,
                       index - BATCH_SLOTS, batch_cluster[index - BATCH_SLOTS], batch_seen_cycle[index - BATCH_SLOTS]));
      else
        fail($sformatf("cluster %0d: batch slot %0d matches no expected batch (%0d batches defined)", n, slot, batch_group.size()));
      return;
    end
    if (batch_seen[index]) begin
      fail($sformatf("cluster %0d: batch %0d (slot %0d) sent again, first on cluster %0d in cycle %0d", n, index, slot,
                     batch_cluster[index], batch_seen_cycle[index]));
      return;
    end
    group = batch_group[index];
    bytes = group_bytes[group];

    if (!group_delivered[group] || group_delivered_cycle[group] >= cycle)
      fail($sformatf("cluster %0d: batch %0d of group %0d before the group's result was taken", n, index, group));
    if (!enable_allowed(n))
      fail($sformatf("cluster %0d: batch %0d sent to a cluster not enabled (CLUSTER_ENABLE %04h)", n, index, enable_mask));
    if (pause_enforced)
      fail($sformatf("cluster %0d: batch %0d dispatched while CONTROL.PAUSE is set", n, index));
    if (index <= cluster_last_batch[n])
      fail($sformatf("cluster %0d: batch %0d after batch %0d", n, index, cluster_last_batch[n]));
    if (data[76] != batch_last[index] || int'(data[74:70]) != batch_count_m1[index] ||
        data[69:38] != batch_first_task[index] || int'(data[37:16]) != batch_offset[index] ||
        data[15:8] != batch_draw_id[index] || data[7:0] != 8'h00)
      fail($sformatf("cluster %0d: batch %0d fields last %0d count_m1 %0d first_task %08h offset %0d draw %0d rsv %02h, expected %0d %0d %08h %0d %0d 00",
                     n, index, data[76], data[74:70], data[69:38], data[37:16], data[15:8], data[7:0],
                     batch_last[index], batch_count_m1[index], batch_first_task[index], batch_offset[index],
                     batch_draw_id[index]));

    if (group_payload_slot[group] < 0) begin
      owner = slot_owner[payload_slot];
      if (owner >= 0 && owner != group && group_completed[owner] < group_batch_count[owner])
        fail($sformatf("cluster %0d: group %0d takes payload slot %0d while group %0d has %0d of %0d batches completed",
                       n, group, payload_slot, owner, group_completed[owner], group_batch_count[owner]));
      slot_owner[payload_slot] = group;
      group_payload_slot[group] = payload_slot;
      group_first_seen_cycle[group] = cycle;
    end else if (group_payload_slot[group] != payload_slot) begin
      fail($sformatf("cluster %0d: batch %0d of group %0d carries payload slot %0d, earlier batches %0d",
                     n, index, group, payload_slot, group_payload_slot[group]));
    end

    payload_expected = bytes > 0 && !group_clusters[group][n];
    if (data[75] != payload_expected)
      fail($sformatf("cluster %0d: batch %0d of group %0d has payload_sent %0d, expected %0d", n, index, group, data[75], payload_expected));
    group_clusters[group] = group_clusters[group] | (16'h0001 << n);

    if (bytes > 0) begin
      int length;
      bit [255:0] stored;
      bit [255:0] wanted;
      length = effective_bytes(bytes);
      if (data[75] && cluster_payload_beats[n][payload_slot] != beats_for(length))
        fail($sformatf("cluster %0d: payload of group %0d (%0d bytes) came in %0d beats, expected %0d",
                       n, group, length, cluster_payload_beats[n][payload_slot], beats_for(length)));
      if (data[75]) begin
        if (cluster_slot_group[n][payload_slot] >= 0 && cluster_slot_group[n][payload_slot] != group) slot_reuses++;
        cluster_slot_group[n][payload_slot] = group;
      end
      stored = cluster_payload[n][payload_slot];
      wanted = group_payload[group];
      for (int k = 0; k < length; k++)
        if (stored[8*k +: 8] != wanted[8*k +: 8]) begin
          fail($sformatf("cluster %0d: batch %0d of group %0d finds payload byte %0d = %02h in slot %0d, expected %02h",
                         n, index, group, k, stored[8*k +: 8], payload_slot, wanted[8*k +: 8]));
          break;
        end
    end

    batch_seen[index] = 1'b1;
    batch_seen_cycle[index] = cycle;
    batch_cluster[index] = n;
    cluster_last_batch[n] = index;
    while (batch_oldest_unseen < batch_group.size() && batch_seen[batch_oldest_unseen]) begin
      follow_round_robin(batch_oldest_unseen);
      batch_oldest_unseen++;
    end
    expected_issued++;
    cluster_received[n]++;
    if (cluster_received[n] - cluster_retired_estimate[n] > CREDITS + pair_bonus[n])
      fail($sformatf("cluster %0d: %0d batches outstanding, above %0d credits", n,
                     cluster_received[n] - cluster_retired_estimate[n], CREDITS + pair_bonus[n]));

    completion = {data[93:85], data[84:77], data[76], data[74:70], 12'(random32()), 13'(random32())};
    schedule_completion(n, index, completion);
  endfunction

  function automatic void watch_clusters();
    for (int n = 0; n < CLUSTERS; n++) begin
      if (cluster_valid[n]) begin
        if (cluster_data[n][95:94] == 2'd0) begin
          check_batch(n, cluster_data[n]);
          last_payload_beat[n] = -1;
        end else begin
          take_payload_beat(n, int'(cluster_data[n][95:94]) - 1, cluster_data[n]);
        end
      end else begin
        last_payload_beat[n] = -1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Completion ports

  function automatic void mark_done(int index, int n);
    if (trace) $display("done: cycle %0d batch %0d port %0d", cycle, index, n);
    batch_done[index] = 1'b1;
    group_completed[batch_group[index]]++;
    recent_done.push_back(index);
    recent_done_cycle.push_back(cycle);
    if (recent_done.size() > 64) begin
      void'(recent_done.pop_front());
      void'(recent_done_cycle.pop_front());
    end
    while (batch_prefix_done < batch_group.size() && batch_done[batch_prefix_done]) begin
      batch_ready_cycle[batch_prefix_done] = cycle;
      cluster_retired_estimate[batch_cluster[batch_prefix_done]]++;
      batch_prefix_done++;
    end
  endfunction

  function automatic void watch_completions();
    int taken_pairs;
    taken_pairs = 0;
    for (int n = 0; n < CLUSTERS; n++) begin
      if (completion_valid[n] && completion_ready[n] && completion_busy[n]) begin
        case (completion_kind[n])
          COMPLETION_NORMAL: mark_done(completion_batch[n], n);
          COMPLETION_PAIR: begin
            if (!batch_done[completion_batch[n]]) mark_done(completion_batch[n], n);
            pairs_pending--;
            taken_pairs++;
          end
          default: begin
            if (trace) $display("dropped: cycle %0d port %0d data %012h", cycle, n, completion_data[n]);
            injections_pending--;
          end
        endcase
        completion_busy[n] = 1'b0;
      end
    end
    if (taken_pairs == 2) pairs_same_cycle++;
  endfunction

  function automatic bit batch_presented(int index);
    for (int n = 0; n < CLUSTERS; n++)
      if (completion_busy[n] && completion_kind[n] != COMPLETION_BOGUS && completion_batch[n] == index) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void present_completion(int n, int kind, int index, bit [47:0] data);
    completion_busy[n] = 1'b1;
    completion_kind[n] = kind;
    completion_batch[n] = index;
    completion_valid[n] <= 1'b1;
    completion_data[n] <= data;
  endfunction

  function automatic void drive_completions();
    for (int n = 0; n < CLUSTERS; n++) begin
      if (completion_busy[n]) continue;
      if (injection_kind[n].size() > 0) begin
        present_completion(n, injection_kind[n].pop_front(), injection_batch[n].pop_front(), injection_data[n].pop_front());
      end else if (pending_due[n].size() > 0 && pending_due[n][0] <= cycle && pending_batch[n][0] != blocked_batch) begin
        int index;
        int partner;
        index = pending_batch[n][0];
        void'(pending_due[n].pop_front());
        void'(pending_batch[n].pop_front());
        partner = -1;
        // the copy goes out only while an older batch is held open, so the slot cannot retire in between
        if (pair_request && blocked_batch < 0 && index > batch_prefix_done && !batch_presented(batch_prefix_done)) begin
          for (int d = 0; d < CLUSTERS; d++)
            if (d != n && !completion_busy[d] && injection_kind[d].size() == 0) begin
              partner = d;
              break;
            end
        end
        if (pair_request && partner >= 0) begin
          int offset;
          offset = urange(0, CLUSTERS - 1);
          for (int step = 0; step < CLUSTERS; step++) begin
            int d;
            d = (offset + step) % CLUSTERS;
            if (d != n && !completion_busy[d] && injection_kind[d].size() == 0) begin
              partner = d;
              break;
            end
          end
        end
        if (partner >= 0) begin
          blocked_batch = batch_prefix_done;
          pair_request = 1'b0;
          pairs_pending = 2;
          batch_pair_ports[index] = 16'h0001 << partner;
          pair_bonus[partner]++;
          expected_completion_errors++;
          expected_status[STATUS_COMPLETION_ERROR] = 1'b1;
          if (trace) $display("pair: cycle %0d batch %0d on ports %0d and %0d", cycle, index, n, partner);
          present_completion(partner, COMPLETION_PAIR, index, batch_completion[index]);
          present_completion(n, COMPLETION_PAIR, index, batch_completion[index]);
        end else begin
          present_completion(n, COMPLETION_NORMAL, index, batch_completion[index]);
        end
      end else begin
        completion_valid[n] <= 1'b0;
      end
    end
  endfunction

  // a completion the block must drop; a duplicate repeats the original fields
  function automatic void inject_completion(int n, int slot, int index);
    bit [47:0] data;
    if (index >= 0) begin
      data = batch_completion[index];
    end else begin
      data = 48'({random32(), random32()});
      data[47:39] = 9'(slot);
    end
    injection_data[n].push_back(data);
    injection_kind[n].push_back(COMPLETION_BOGUS);
    injection_batch[n].push_back(index);
    injections_pending++;
    if (trace) $display("inject: cycle %0d port %0d slot %0d batch %0d", cycle, n, slot, index);
    expected_completion_errors++;
    expected_status[STATUS_COMPLETION_ERROR] = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Raster output

  function automatic void check_record(bit [63:0] record);
    int index;
    int cluster;
    bit [47:0] completion;
    index = raster_next;
    cluster = int'(record[53:50]);
    if (index >= batch_prefix_done) begin
      fail($sformatf("raster: record for batch %0d (slot %0d) before the completions of batches up to it were taken (%0d done in order)",
                     index, record[62:54], batch_prefix_done));
    end else begin
      completion = batch_completion[index];
      if (int'(record[62:54]) != (index & (BATCH_SLOTS - 1)))
        fail($sformatf("raster: record slot %0d, expected batch %0d (slot %0d)", record[62:54], index, index & (BATCH_SLOTS - 1)));
      if (cluster != batch_cluster[index] && !batch_pair_ports[index][cluster])
        fail($sformatf("raster: batch %0d names cluster %0d, its completion came on port %0d", index, cluster, batch_cluster[index]));
      if (record[49] != completion[30] || record[48:44] != completion[29:25] ||
          record[43:32] != completion[24:13] || record[31:19] != completion[12:0] || record[18:0] != '0)
        fail($sformatf("raster: batch %0d record %016h does not match completion %012h", index, record, completion));
    end
    raster_cluster_count[cluster]++;
    raster_next++;
    expected_retired++;
    last_retire_cycle = cycle;
    if (cycle >= window_start && cycle < window_end) window_records++;
  endfunction

  function automatic void take_raster_beat(bit [255:0] data);
    int records;
    bit gap;
    records = 0;
    gap = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (data[64*i + 63]) begin
        if (gap) fail($sformatf("raster: record %0d valid after an empty record", i));
        check_record(data[64*i +: 64]);
        records++;
      end else begin
        gap = 1'b1;
      end
    end
    if (records == 0) fail("raster: beat with no valid record");
    stream_records = records;
  endfunction

  // records whose completions, and all older ones, were taken long enough ago
  function automatic int records_overdue();
    int count;
    count = 0;
    for (int index = raster_next; index < batch_prefix_done && count < 4; index++)
      if (batch_ready_cycle[index] <= cycle - STREAM_LATENCY) count++;
    return count;
  endfunction

  function automatic void watch_raster();
    int overdue;
    if (raster_held && !(ras_valid && ras_data == raster_held_data))
      fail("raster: ras_valid or ras_data changed before ras_ready took the beat");
    overdue = stream_check && ras_ready ? records_overdue() : 0;
    stream_records = 0;
    if (ras_valid && ras_ready) take_raster_beat(ras_data);
    if (overdue > 0) stream_busy_cycles++;
    if (overdue == 4) stream_full_cycles++;
    if (overdue > 0 && stream_records == 0)
      fail($sformatf("raster: no beat although batch %0d could retire since cycle %0d", raster_next, batch_ready_cycle[raster_next]));
    else if (overdue == 4 && stream_records > 0 && stream_records < 4)
      fail($sformatf("raster: beat with %0d records while 4 or more could retire", stream_records));
    raster_held = ras_valid && !ras_ready;
    raster_held_data = ras_data;
  endfunction

  function automatic void drive_raster();
    longint phase;
    case (raster_mode)
      RASTER_PHASES: begin
        phase = (cycle - release_cycle) / 2000;
        ras_ready <= (phase % 4 == 3) ? !chance(1, 16) : 1'b1;
      end
      RASTER_RANDOM: ras_ready <= !chance(raster_low_per_16, 16);
      default: ras_ready <= 1'b1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Command processor

  function automatic void watch_command();
    if (cmd_valid && cmd_ready && command_busy) begin
      void'(command_queue.pop_front());
      command_busy = 1'b0;
      expected_draws++;
    end
  endfunction

  function automatic void drive_command();
    if (command_busy) return;
    if (command_queue.size() > 0) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue[0];
      command_busy = 1'b1;
    end else begin
      cmd_valid <= 1'b0;
    end
  endfunction

  function automatic void generate_draws();
    while (draw_auto && group_tasks.size() < fabric_oldest + 768)
      new_random_draw(urange(draw_min_groups, draw_max_groups));
  endfunction

  // ---------------------------------------------------------------------------
  // Export fabric

  function automatic bit [127:0] header(int seq, int tasks, int bytes);
    bit [127:0] beat;
    beat = junk_reserved ? 128'(random256()) : '0;
    beat[127:112] = 16'(seq);
    beat[111:89] = 23'(tasks);
    beat[88:83] = 6'(bytes);
    return beat;
  endfunction

  function automatic void result_beats(int seq, int tasks, int bytes, bit [255:0] payload, ref bit [127:0] beats [$]);
    int length;
    beats.delete();
    beats.push_back(header(seq, tasks, bytes));
    length = effective_bytes(bytes);
    if (length > 0) beats.push_back(payload[127:0]);
    if (length > 16) beats.push_back(payload[255:128]);
  endfunction

  // a header that is no group of the stream: duplicate or stale
  function automatic void add_extra_result(int seq, int tasks, int bytes);
    bit [127:0] beats [$];
    result_beats(seq, tasks, bytes, random256(), beats);
    extra_beats.push_back(beats);
    fabric_manual.push_back(-extra_beats.size());
  endfunction

  function automatic bit fabric_pick();
    int pick;
    int seq;
    seq = -1;
    if (fabric_auto) begin
      while (fabric_next_add < group_tasks.size() && fabric_next_add <= fabric_oldest + fabric_window) begin
        if (!group_taken[fabric_next_add]) fabric_pool.push_back(fabric_next_add);
        fabric_next_add++;
      end
      if (fabric_pool.size() == 0) return 1'b0;
      pick = urange(0, fabric_pool.size() - 1);
      seq = fabric_pool[pick];
      fabric_pool[pick] = fabric_pool[fabric_pool.size() - 1];
      void'(fabric_pool.pop_back());
    end else begin
      if (fabric_manual.size() == 0) return 1'b0;
      seq = fabric_manual.pop_front();
      if (seq < 0) begin
        fabric_beats = extra_beats[-seq - 1];
        fabric_seq = -1;
        fabric_beat_index = 0;
        return 1'b1;
      end
    end
    group_taken[seq] = 1'b1;
    while (fabric_oldest < group_tasks.size() && group_taken[fabric_oldest]) fabric_oldest++;
    result_beats(seq, group_tasks[seq], group_bytes[seq], group_payload[seq], fabric_beats);
    fabric_seq = seq;
    fabric_beat_index = 0;
    return 1'b1;
  endfunction

  function automatic bit fabric_busy();
    return fabric_beat_index < fabric_beats.size();
  endfunction

  function automatic void watch_export();
    if (exp_valid && cycle >= window_start && cycle < window_end) begin
      export_offered++;
      if (!exp_ready) export_stalled++;
    end
    if (exp_valid && !exp_ready && fabric_presenting && fabric_beat_index == 0) begin
      header_wait++;
      if (header_wait > header_wait_longest) header_wait_longest = header_wait;
    end else begin
      header_wait = 0;
    end
    if (!(exp_valid && exp_ready && fabric_presenting)) return;
    fabric_presenting = 1'b0;
    if (fabric_beat_index == 0) begin
      if (fabric_seq >= 0) begin
        group_delivered[fabric_seq] = 1'b1;
        group_delivered_cycle[fabric_seq] = cycle;
        expected_results++;
        if (group_bytes[fabric_seq] > 32) begin
          expected_result_errors++;
          expected_status[STATUS_BAD_LENGTH] = 1'b1;
        end
      end else begin
        expected_result_errors++;
        expected_status[STATUS_RESULT_ERROR] = 1'b1;
      end
    end
    fabric_beat_index++;
    if (fabric_busy()) fabric_idle = payload_gap_max > 0 ? urange(payload_gap_min, payload_gap_max) : 0;
    if (fabric_beat_index == 1 && payload_wait.exists(fabric_seq)) fabric_idle = payload_wait[fabric_seq];
    if (fabric_seq >= 0 && !fabric_busy()) group_last_beat_cycle[fabric_seq] = cycle;
  endfunction

  function automatic void drive_export();
    if (fabric_presenting) return;
    if (fabric_busy()) begin
      if (fabric_idle > 0) begin
        fabric_idle--;
        exp_valid <= 1'b0;
        return;
      end
      if (chance(fabric_gap, 100)) begin
        exp_valid <= 1'b0;
        return;
      end
    end else if (fabric_hold || !chance(fabric_offer, 100) || !fabric_pick()) begin
      exp_valid <= 1'b0;
      return;
    end
    exp_valid <= 1'b1;
    exp_data <= fabric_beats[fabric_beat_index];
    fabric_presenting = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset behaviour and the cycle loop

  function automatic void check_reset_outputs();
    bit quiet;
    quiet = !cmd_ready && !exp_ready && !ras_valid;
    for (int n = 0; n < CLUSTERS; n++) quiet &= !completion_ready[n] && !cluster_valid[n];
    if (!quiet) fail($sformatf("core reset: %0d cycles after rst_n fell, a ready or valid output is still high", cycle - assert_cycle));
  endfunction

  function automatic void watch_release();
    longint age;
    age = cycle - release_cycle;
    if (age > READY_WITHIN + 1) return;
    if (cmd_ready) ready_seen[16] = 1'b1;
    if (exp_ready) ready_seen[17] = 1'b1;
    for (int n = 0; n < CLUSTERS; n++) if (completion_ready[n]) ready_seen[n] = 1'b1;
    if (age == READY_WITHIN + 1 && ready_seen != '1)
      fail($sformatf("core reset: readies seen high within %0d cycles of release: %05h", READY_WITHIN, ready_seen));
  endfunction

  function automatic bit work_outstanding();
    return raster_next < batch_group.size();
  endfunction

  function automatic void drive_idle();
    cmd_valid <= 1'b0;
    exp_valid <= 1'b0;
    for (int n = 0; n < CLUSTERS; n++) completion_valid[n] <= 1'b0;
    ras_ready <= 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (cycle - assert_cycle > RESET_SETTLE) check_reset_outputs();
      drive_idle();
    end else begin
      if (monitor_on) begin
        watch_clusters();
        watch_raster();
        watch_completions();
        watch_command();
        watch_export();
        watch_release();
        if (work_outstanding() && cycle - last_retire_cycle > WATCHDOG_CYCLES) begin
          fail($sformatf("watchdog: nothing retired for %0d cycles, %0d of %0d batches retired, %0d seen",
                         WATCHDOG_CYCLES, raster_next, batch_group.size(), batch_oldest_unseen));
          $error("watchdog");
          $finish;
        end
      end
      generate_draws();
      drive_command();
      drive_export();
      drive_completions();
      drive_raster();
    end
    if (cycle_budget > 0 && cycle > cycle_budget) begin
      fail($sformatf("run exceeded its budget of %0d cycles", cycle_budget));
      $error("cycle budget");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // APB requester

  bit apb_active = 1'b0;
  bit apb_immediate = 1'b0;
  int apb_low_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      if (apb_low_edges >= APB_RESET_CYCLES && apb_pready)
        fail("APB reset: apb_pready high while the completer is in reset");
    end else begin
      apb_low_edges = 0;
    end
  end

  // requester signals change at the falling edge of pclk, away from the sampling edge
  // Between accesses apb_prdata holds the last access's read data, or zero after
  // a write or an error (interface, APB registers).
  bit [31:0] apb_held_data = '0;
  bit apb_held_known = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) apb_held_known <= 1'b0;
    else if (apb_held_known && !apb_active && apb_prdata !== apb_held_data)
      fail($sformatf("APB: apb_prdata %08h between accesses, expected the last access's %08h", apb_prdata, apb_held_data));
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              input bit check_timing, output bit [31:0] read_data, output bit error,
                              output bit completed);
    int waited;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    if (apb_immediate) apb_immediate = 1'b0;
    else @(negedge pclk);
    if (!presetn) return;
    apb_active = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    if (presetn) begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        waited++;
        if (!presetn) break;
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          completed = 1'b1;
          apb_held_data = (write || error) ? 32'd0 : apb_prdata;
          apb_held_known = 1'b1;
          break;
        end
        if (waited > 16) begin
          fail($sformatf("APB: no apb_pready %0d cycles into the access to %03h", waited, address));
          break;
        end
      end
      if (completed && check_timing && (waited < 3 || waited > 7))
        fail($sformatf("APB: apb_pready %0d pclk cycles after the access phase began (%03h)", waited, address));
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_active = 1'b0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, '0, 1'b1, data, error, completed);
    if (!completed) fail($sformatf("APB: read of %03h did not complete", address));
    else if (error) fail($sformatf("APB: read of %03h ended with apb_pslverr", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit completed;
    apb_transfer(1'b1, address, data, 1'b1, unused, error, completed);
    if (!completed) fail($sformatf("APB: write of %03h did not complete", address));
    else if (error) fail($sformatf("APB: write of %03h ended with apb_pslverr", address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    apb_read(address, data);
    if (data != expected) fail($sformatf("APB: %s reads %08h, expected %08h", name, data, expected));
  endtask

  task automatic write_cluster_enable(input bit [15:0] value);
    enable_pending = value;
    apb_write(ADDR_CLUSTER_ENABLE, {16'h0000, value});
    enable_previous = enable_mask;
    enable_mask = value;
    enable_pending = '0;
    enable_grace_until = cycle + ENABLE_GRACE;
  endtask

  task automatic set_pause(input bit value);
    if (!value) pause_enforced = 1'b0;
    apb_write(ADDR_CONTROL, {31'd0, value});
    if (value) begin
      wait_cycles(int'(ENABLE_GRACE));
      pause_enforced = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence helpers, all acting at the falling edge of clk

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    assert_cycle = cycle;
    monitor_on = 1'b0;
    model_clear();
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    last_retire_cycle = cycle;
    ready_seen = '0;
    monitor_on = 1'b1;
  endtask

  task automatic core_reset(input int length);
    assert_core_reset();
    wait_cycles(length - 1);
    release_core_reset();
  endtask

  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
  endtask

  function automatic bit model_idle();
    bit idle;
    idle = command_queue.size() == 0 && !fabric_busy() && fabric_manual.size() == 0 &&
           (!fabric_auto || fabric_oldest >= group_tasks.size()) &&
           raster_next == batch_group.size() && injections_pending == 0 && pairs_pending == 0;
    for (int n = 0; n < CLUSTERS; n++) idle &= pending_due[n].size() == 0 && !completion_busy[n];
    return idle;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!model_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: not idle after %0d cycles (%0d of %0d batches retired, %0d of %0d groups taken)",
                       limit, raster_next, batch_group.size(), fabric_oldest, group_tasks.size()));
        return;
      end
    end
    wait_cycles(16);
  endtask

  task automatic wait_group_retired(input int group, input int limit);
    int waited;
    waited = 0;
    while (!(group_delivered[group] && raster_next >= group_first_batch[group] + group_batch_count[group])) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("group %0d not retired after %0d cycles", group, limit));
        return;
      end
    end
  endtask

  task automatic check_counters();
    bit [31:0] data;
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_DRAWS, 32'(expected_draws), "DRAWS");
    apb_expect(ADDR_RESULTS, 32'(expected_results), "RESULTS");
    apb_expect(ADDR_BATCHES_ISSUED, 32'(expected_issued), "BATCHES_ISSUED");
    apb_expect(ADDR_BATCHES_RETIRED, 32'(expected_retired), "BATCHES_RETIRED");
    apb_expect(ADDR_COMPLETION_ERRORS, 32'(expected_completion_errors), "COMPLETION_ERRORS");
    apb_expect(ADDR_RESULT_ERRORS, 32'(expected_result_errors), "RESULT_ERRORS");
    apb_expect(ADDR_STATUS, {29'd0, expected_status}, "STATUS");
    for (int n = 0; n < CLUSTERS; n++)
      apb_expect(ADDR_CREDIT + 12'(4 * n), 32'(CREDITS - cluster_received[n] + raster_cluster_count[n]),
                 $sformatf("CREDIT%0d", n));
  endtask

  task automatic finish_run();
    wait_idle(20000);
    check_counters();
    $display("run %s: %0d batches retired, %0d draws, %0d results, cycle %0d", test_name, expected_retired,
             expected_draws, expected_results, cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic configure_traffic();
    task_mix = MIX_WORKLOAD;
    bytes_min = 0;
    bytes_max = 32;
    draw_min_groups = 32;
    draw_max_groups = 256;
    fabric_auto = 1'b1;
    fabric_window = 255;
    fabric_offer = 95;
    fabric_gap = 5;
    payload_gap_min = 0;
    payload_gap_max = 0;
    latency_min = 40;
    latency_max = 160;
    raster_mode = RASTER_HIGH;
  endtask

  task automatic run_workload();
    bit [31:0] lanes;
    configure_traffic();
    raster_mode = RASTER_PHASES;
    window_start = release_cycle + 4000;
    window_end = window_start + 20000;
    cycle_budget = window_end + 20000;
    draw_auto = 1'b1;
    while (cycle < window_end) @(negedge clk);
    draw_auto = 1'b0;
    apb_read(ADDR_LANES, lanes);
    finish_run();
    $display("workload: export link offered in %0d and stalled in %0d of %0d window cycles", export_offered,
             export_stalled, window_end - window_start);
    $display("FIGURE batches_per_kcycle %0d", window_records * 1000 / (window_end - window_start));
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic run_latency();
    int tasks [9] = '{40, 1, 32, 33, 100, 2048, 5, 64, 17};
    int bytes [9] = '{32, 0, 16, 17, 10, 32, 1, 21, 22};
    int worst;
    int latency;
    configure_traffic();
    fabric_auto = 1'b0;
    fabric_offer = 100;
    fabric_gap = 0;
    new_draw(9);
    for (int i = 0; i < 9; i++) add_group(tasks[i], bytes[i]);
    wait_cycles(40);
    worst = 0;
    for (int i = 0; i < 9; i++) begin
      fabric_manual.push_back(i);
      wait_group_retired(i, 5000);
      wait_cycles(30);
      latency = int'(group_first_seen_cycle[i] - group_delivered_cycle[i]);
      $display("latency: group %0d with %0d tasks and %0d bytes, first batch in cycle %0d", i, tasks[i], bytes[i], latency);
      if (latency > worst) worst = latency;
    end
    if (worst > 12) fail($sformatf("latency: first batch %0d cycles after the header, limit 12", worst));
    finish_run();
    $display("FIGURE first_batch_cycles %0d", worst);
  endtask

  // core reset in traffic, with first-cycle accesses and an APB access inside it
  task automatic core_reset_in_traffic();
    bit [31:0] data;
    bit error;
    bit completed;
    assert_core_reset();
    fork
      begin
        repeat (2) @(posedge pclk);
        apb_transfer(1'b1, ADDR_CONTROL, 32'h1, 1'b0, data, error, completed);
        if (!completed || !error) fail($sformatf("core reset: APB write during the reset ended with pslverr %0d (completed %0d)", error, completed));
      end
      begin
        wait_cycles(CORE_RESET_CYCLES - 1);
        release_core_reset();
        // first-cycle completion for a slot that was never issued
        inject_completion(5, 300, -1);
      end
    join
  endtask

  task automatic run_reset_core();
    bit [31:0] data;
    bit [31:0] value;
    bit error;
    bit completed;
    configure_traffic();
    draw_auto = 1'b1;
    wait_cycles(3000);
    core_reset_in_traffic();
    wait_cycles(200);
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after a write during core reset");
    wait_cycles(1500);
    draw_auto = 1'b0;
    finish_run();

    // core reset against every pclk cycle of a write
    for (int k = 0; k < 10; k++) begin
      value = 32'h0000_5A00 | 32'(k);
      fork
        apb_transfer(1'b1, ADDR_CLUSTER_ENABLE, value, 1'b0, data, error, completed);
        begin
          repeat (k + 1) @(posedge pclk);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      repeat (20) @(posedge pclk);
      apb_read(ADDR_CLUSTER_ENABLE, data);
      if (data != 32'h0000_FFFF && data != value)
        fail($sformatf("core reset in pclk cycle %0d of a write: CLUSTER_ENABLE reads %08h", k, data));
      apb_expect(ADDR_CONTROL, 32'h0, "CONTROL");
      apb_write(ADDR_CLUSTER_ENABLE, 32'h0000_FFFF);
      apb_expect(ADDR_CLUSTER_ENABLE, 32'h0000_FFFF, "CLUSTER_ENABLE");
    end
    draw_auto = 1'b1;
    wait_cycles(1500);
    draw_auto = 1'b0;
    finish_run();
  endtask

  task automatic run_reset_apb();
    bit [11:0] unlisted [6] = '{12'h014, 12'h01C, 12'h038, 12'h03C, 12'h080, 12'hFFC};
    bit [31:0] data;
    bit [31:0] value;
    bit error;
    bit completed;

    // register map
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    apb_expect(ADDR_CLUSTER_ENABLE, 32'h0000_FFFF, "CLUSTER_ENABLE");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS");
    apb_read(ADDR_LANES, data);
    if (data != 32'd3 && data != 32'd4) fail($sformatf("LANES reads %0d", data));
    apb_expect(ADDR_LANES | 12'h003, data, "LANES at a byte address");
    for (int n = 0; n < CLUSTERS; n++) apb_expect(ADDR_CREDIT + 12'(4 * n), CREDITS, $sformatf("CREDIT%0d", n));
    foreach (unlisted[i]) begin
      bit [11:0] address;
      address = unlisted[i];
      apb_transfer(1'b0, address, '0, 1'b0, data, error, completed);
      if (!completed || !error || data != 0) fail($sformatf("APB: read of unlisted %03h gave pslverr %0d data %08h", address, error, data));
      apb_transfer(1'b1, address, 32'hFFFF_FFFF, 1'b0, data, error, completed);
      if (!completed || !error) fail($sformatf("APB: write of unlisted %03h gave pslverr %0d", address, error));
    end
    apb_transfer(1'b1, ADDR_ID, 32'h1234_5678, 1'b1, data, error, completed);
    if (!completed || error) fail("APB: write to ID answered with an error");
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_transfer(1'b1, ADDR_DRAWS, 32'h1234_5678, 1'b1, data, error, completed);
    if (!completed || error) fail("APB: write to DRAWS answered with an error");
    apb_expect(ADDR_DRAWS, 32'h0, "DRAWS after a write");
    apb_write(ADDR_CLUSTER_ENABLE, 32'hFFFF_A5A5);
    apb_expect(ADDR_CLUSTER_ENABLE, 32'h0000_A5A5, "CLUSTER_ENABLE");
    apb_write(ADDR_CLUSTER_ENABLE, 32'h0000_FFFF);
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    apb_read(ADDR_CONTROL, data);
    if (data[0] != 1'b1) fail($sformatf("CONTROL reads %08h after writing ones", data));
    apb_write(ADDR_CONTROL, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS");

    configure_traffic();
    draw_auto = 1'b1;
    wait_cycles(2000);

    // APB reset during a read, access in the first cycle after it
    fork
      apb_transfer(1'b0, ADDR_BATCHES_ISSUED, '0, 1'b0, data, error, completed);
      begin
        repeat (2) @(posedge pclk);
        apb_reset(APB_RESET_CYCLES);
      end
    join
    apb_immediate = 1'b1;
    apb_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after APB reset");

    // APB reset against every pclk cycle of a write to the core
    for (int k = 0; k < 10; k++) begin
      value = 32'h0000_FFFF ^ (32'h1 << (k + 4));
      enable_pending = value[15:0];
      fork
        apb_transfer(1'b1, ADDR_CLUSTER_ENABLE, value, 1'b0, data, error, completed);
        begin
          repeat (k + 1) @(posedge pclk);
          apb_reset(APB_RESET_CYCLES);
        end
      join
      apb_immediate = 1'b1;
      apb_read(ADDR_CLUSTER_ENABLE, data);
      if (data != 32'h0000_FFFF && data != value)
        fail($sformatf("APB reset in pclk cycle %0d of a write: CLUSTER_ENABLE reads %08h", k, data));
      apb_expect(ADDR_CONTROL, 32'h0, "CONTROL");
      write_cluster_enable(16'hFFFF);
      wait_cycles(300);
    end

    // cluster enable and pause in traffic
    write_cluster_enable(16'h0F0F);
    wait_cycles(1500);
    write_cluster_enable(16'hFFFF);
    wait_cycles(500);
    set_pause(1'b1);
    wait_cycles(800);
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL");
    set_pause(1'b0);
    wait_cycles(1000);
    draw_auto = 1'b0;
    finish_run();
  endtask

  task automatic run_reset_both();
    bit [31:0] data;
    bit error;
    bit completed;
    configure_traffic();
    draw_auto = 1'b1;
    wait_cycles(2500);

    // presetn released first
    fork
      apb_reset(APB_RESET_CYCLES);
      core_reset(CORE_RESET_CYCLES);
      begin
        @(negedge presetn);
        @(posedge presetn);
        apb_immediate = 1'b1;
        apb_transfer(1'b0, ADDR_ID, '0, 1'b0, data, error, completed);
        if (!completed || (!error && data != ID_VALUE))
          fail($sformatf("reset both: first read after presetn gave pslverr %0d data %08h", error, data));
      end
    join
    wait_cycles(2500);

    // rst_n released first
    fork
      apb_reset(12);
      core_reset(CORE_RESET_CYCLES);
      begin
        @(negedge presetn);
        @(posedge presetn);
        apb_immediate = 1'b1;
        apb_transfer(1'b0, ADDR_ID, '0, 1'b1, data, error, completed);
        if (!completed || error || data != ID_VALUE)
          fail($sformatf("reset both: first read after presetn gave pslverr %0d data %08h", error, data));
      end
    join
    wait_cycles(2000);
    draw_auto = 1'b0;
    finish_run();
  endtask

  task automatic run_raster();
    configure_traffic();
    latency_min = 20;
    latency_max = 60;
    junk_reserved = 1'b1;
    draw_auto = 1'b1;
    wait_cycles(500);
    stream_check = 1'b1;
    wait_cycles(4000);
    stream_check = 1'b0;
    $display("raster: %0d cycles with a record due, %0d with four or more", stream_busy_cycles, stream_full_cycles);
    if (stream_full_cycles == 0) fail("raster: the busy stretch never had four records due");
    raster_mode = RASTER_RANDOM;
    raster_low_per_16 = 8;
    wait_cycles(2500);
    draw_auto = 1'b0;
    raster_low_per_16 = 14;
    wait_cycles(1000);
    raster_low_per_16 = 4;
    finish_run();
  endtask

  task automatic reuse_groups(input int count);
    configure_traffic();
    fabric_auto = 1'b0;
    fabric_offer = 100;
    fabric_gap = 0;
    latency_min = 8;
    latency_max = 24;
    new_draw(count);
    for (int i = 0; i < count; i++) add_group(urange(1, 32), urange(1, 32));
    for (int i = 0; i < count; i++) begin
      fabric_manual.push_back(i);
      wait_group_retired(i, 2000);
    end
  endtask

  // groups of up to LANES batches, one at a time, under changing CLUSTER_ENABLE masks
  task automatic reuse_enabled(input int count);
    bit [31:0] lanes;
    bit [15:0] mask;
    int base;
    apb_read(ADDR_LANES, lanes);
    configure_traffic();
    fabric_auto = 1'b0;
    fabric_offer = 100;
    fabric_gap = 0;
    latency_min = 8;
    latency_max = 24;
    base = group_tasks.size();
    new_draw(count);
    for (int i = 0; i < count; i++) add_group(urange(1, 32 * int'(lanes)), urange(0, 32));
    for (int i = 0; i < count; i++) begin
      // A cycle's batches are placed together on different clusters, and with
      // fewer enabled clusters than lanes the block stops dispatching.
      if (i % 2 == 0) begin
        do mask = 16'(random32()) & (chance(1, 2) ? 16'(random32()) : 16'hFFFF);
        while ($countones(mask) < int'(lanes));
        write_cluster_enable(mask);
      end
      fabric_manual.push_back(base + i);
      wait_group_retired(base + i, 2000);
    end
    write_cluster_enable(16'hFFFF);
  endtask

  task automatic run_slot_reuse();
    round_robin_check = 1'b1;
    reuse_groups(300);
    finish_run();
    $display("slot_reuse: %0d payload deliveries into a slot that held another group", slot_reuses);
    if (slot_reuses == 0) fail("slot_reuse: no cluster received a reused payload slot");
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(20);
    reuse_groups(80);
    reuse_enabled(160);
    finish_run();
  endtask

  task automatic run_culled();
    configure_traffic();
    junk_reserved = 1'b1;
    fabric_window = 0;
    new_draw(300);
    for (int i = 0; i < 300; i++) add_group(0, urange(1, 32));
    wait_cycles(1200);
    fabric_window = 255;
    draw_auto = 1'b1;
    wait_cycles(3000);
    draw_auto = 1'b0;
    finish_run();
  endtask

  // Bypassed groups wait under PAUSE with their payload entries taken, and the
  // groups read from the store behind them must find other entries.
  task automatic paused_bypass(input int count);
    int base;
    configure_traffic();
    fabric_auto = 1'b0;
    fabric_offer = 100;
    fabric_gap = 0;
    set_pause(1'b1);
    base = group_tasks.size();
    new_draw(count);
    for (int i = 0; i < count; i++) add_group(urange(1, 64), urange(1, 32));
    wait_cycles(40);
    for (int i = 0; i < count; i++) begin
      fabric_manual.push_back(base + i);
      wait_cycles(urange(12, 24));
    end
    while (fabric_busy() || fabric_manual.size() > 0) @(negedge clk);
    wait_cycles(50);
    set_pause(1'b0);
  endtask

  task automatic run_payload_delay();
    configure_traffic();
    payload_gap_min = 1;
    payload_gap_max = 20;
    fabric_auto = 1'b0;
    fabric_offer = 100;
    fabric_gap = 0;
    new_draw(40);
    for (int i = 0; i < 40; i++) add_group(urange(1, 100), urange(1, 32));
    for (int i = 0; i < 40; i++) begin
      fabric_manual.push_back(i);
      wait_group_retired(i, 3000);
    end

    // backlog of long groups with late payloads
    fabric_auto = 1'b1;
    fabric_oldest = 40;
    fabric_next_add = 40;
    fabric_window = 0;
    task_mix = MIX_LARGE;
    bytes_min = 1;
    draw_auto = 1'b1;
    wait_cycles(3000);
    draw_auto = 1'b0;
    finish_run();

    paused_bypass(24);
    finish_run();

    held_entries();
    finish_run();
  endtask

  // A group read from the payload store while six payload buffer entries are
  // held by deliveries waiting on the west edge. Two entries are free, one of
  // them kept for an idle bypass, so the group must reach its port as soon as
  // on an idle block.
  task automatic held_entries();
    int base;
    int filler;
    int held;
    int two_free;
    longint reference;
    longint store_read;
    longint latency;
    configure_traffic();
    fabric_auto = 1'b0;
    fabric_offer = 100;
    fabric_gap = 0;
    latency_min = 40;
    latency_max = 40;

    // idle block, header behind a bypassed group and payload 30 cycles later
    base = group_tasks.size();
    new_draw(2);
    add_group(32, 32);
    add_group(32, 32);
    payload_wait[base + 1] = 30;
    fabric_manual.push_back(base);
    fabric_manual.push_back(base + 1);
    wait_idle(5000);
    reference = group_first_seen_cycle[base + 1] - group_last_beat_cycle[base + 1];
    $display("held entries: idle block, first batch %0d cycles after the last payload beat", reference);
    if (reference > RING_LATENCY)
      fail($sformatf("held entries: first batch %0d cycles after the last payload beat on an idle block, limit %0d",
                     reference, RING_LATENCY));

    two_free = 0;
    for (int gap = 0; gap < 3; gap++) begin
      // round-robin pointer back to cluster 0
      filler = (CLUSTERS - 1 - round_robin_last) % CLUSTERS;
      if (filler > 0) begin
        base = group_tasks.size();
        new_draw(1);
        add_group(32 * filler, 0);
        fabric_manual.push_back(base);
        wait_idle(5000);
      end

      // Groups 1 to 7 wait in the ring for group 0, which is bypassed with its
      // payload held back. All eight entries are then taken, and the west edge
      // sends the eight payloads in order. Group 8 follows group 0's payload
      // on the link and goes through the ring to cluster 8.
      base = group_tasks.size();
      new_draw(9);
      for (int i = 0; i < 9; i++) add_group(32, 32);
      for (int i = 1; i < 8; i++) fabric_manual.push_back(base + i);
      fabric_manual.push_back(base);
      fabric_manual.push_back(base + 8);
      payload_wait[base] = 16;
      payload_wait[base + 8] = gap;
      wait_idle(5000);

      for (int i = 0; i <= 8; i++)
        if (batch_cluster[group_first_batch[base + i]] != i)
          fail($sformatf("held entries: group %0d on cluster %0d, the run needs cluster %0d",
                         i, batch_cluster[group_first_batch[base + i]], i));
      store_read = group_last_beat_cycle[base + 8] + RING_STORE_READ;
      held = 0;
      for (int i = 0; i < 8; i++)
        if (payload_beat_cycle[i][group_payload_slot[base + i]] - 1 > store_read) held++;
      latency = group_first_seen_cycle[base + 8] - group_last_beat_cycle[base + 8];
      $display("held entries: gap %0d, %0d entries held at the store read, first batch after %0d cycles",
               gap, held, latency);
      if (held == 6) two_free++;
      if (held <= 6 && latency > reference)
        fail($sformatf("held entries: group read with %0d entries held reached its port after %0d cycles, %0d on an idle block",
                       held, latency, reference));
    end
    if (two_free == 0) fail("held entries: no store read found exactly two entries free");
  endtask

  // holds new results back until a completion that must be dropped has been taken
  task automatic inject_early(input int offset);
    int first;
    int target;
    int port;
    fabric_hold = 1'b1;
    while (fabric_busy()) @(negedge clk);
    first = fabric_oldest < group_tasks.size() ? group_first_batch[fabric_oldest] : batch_group.size();
    target = first + offset;
    if (target - BATCH_SLOTS < 0 || (batch_seen[target - BATCH_SLOTS] && batch_done[target - BATCH_SLOTS])) begin
      port = urange(0, CLUSTERS - 1);
      inject_completion(port, target % BATCH_SLOTS, -1);
      while (injections_pending > 0) @(negedge clk);
    end
    fabric_hold = 1'b0;
  endtask

  // a duplicate of a completion taken in the last edge (soon) or some time ago
  task automatic inject_duplicate(input bit soon);
    int chosen;
    int chosen_cycle;
    int port;
    for (int tries = 0; tries < 500; tries++) begin
      chosen = -1;
      chosen_cycle = 0;
      if (!batch_presented(batch_prefix_done) && batch_prefix_done < batch_group.size())
        foreach (recent_done[i])
          if (recent_done[i] > batch_prefix_done && (!soon || recent_done_cycle[i] == cycle)) begin
            chosen = recent_done[i];
            chosen_cycle = recent_done_cycle[i];
          end
      if (chosen >= 0) begin
        blocked_batch = batch_prefix_done;
        port = urange(0, CLUSTERS - 1);
        // The original may still wait for its bank's write; either one may then be
        // taken (interface, completion ports).
        if (cycle - chosen_cycle <= DUPLICATE_RACE_CYCLES) batch_pair_ports[chosen][port] = 1'b1;
        inject_completion(port, chosen % BATCH_SLOTS, chosen);
        while (injections_pending > 0) @(negedge clk);
        blocked_batch = -1;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic inject_pair();
    pair_request = 1'b1;
    for (int tries = 0; tries < 2000 && (pair_request || pairs_pending > 0); tries++) @(negedge clk);
    pair_request = 1'b0;
    while (pairs_pending > 0) @(negedge clk);
    blocked_batch = -1;
  endtask

  task automatic run_bad_completions();
    bit [31:0] data;
    longint errors_before;
    configure_traffic();
    latency_min = 40;
    latency_max = 100;
    // every slot, none issued yet
    for (int slot = 0; slot < BATCH_SLOTS; slot++) inject_completion(urange(0, CLUSTERS - 1), slot, -1);
    while (injections_pending > 0) @(negedge clk);
    draw_auto = 1'b1;
    wait_cycles(1000);
    for (int round = 0; round < 24; round++) begin
      inject_early(urange(0, 20));
      wait_cycles(urange(20, 80));
      inject_duplicate(round % 2);
      wait_cycles(urange(20, 80));
      inject_early(urange(100, 400));
      wait_cycles(urange(20, 80));
    end
    for (int round = 0; round < 8; round++) begin
      inject_pair();
      wait_cycles(urange(50, 150));
    end
    draw_auto = 1'b0;
    finish_run();
    $display("bad completions: %0d dropped, %0d pairs taken in one cycle", expected_completion_errors, pairs_same_cycle);
    if (pairs_same_cycle == 0) fail("bad completions: no pair of completions arrived in the same cycle");
    // STATUS is sticky: a write of ones to another register leaves it set
    write_cluster_enable(16'hFFFF);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after writing FFFF to CLUSTER_ENABLE");
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after writing zero");
    apb_write(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing");
    // An error after a clear sets the bit again and it stays set. No access comes
    // between the clearing write and the error.
    errors_before = expected_completion_errors;
    apb_write(ADDR_STATUS, 32'h1);
    inject_early(0);
    if (expected_completion_errors == errors_before)
      fail("bad completions: no completion error injected after the clear");
    wait_cycles(64);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after a completion error that follows a clear");
    apb_expect(ADDR_COMPLETION_ERRORS, 32'(expected_completion_errors), "COMPLETION_ERRORS after the clear");
    apb_write(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing again");
  endtask

  task automatic run_group_sizes();
    longint start;
    longint records;
    int first_group;
    int last_group;
    int first_batch;
    int bound;
    bit [31:0] lanes;
    configure_traffic();
    apb_read(ADDR_LANES, lanes);
    fabric_window = 0;
    fabric_offer = 100;
    fabric_gap = 0;
    latency_min = 40;
    latency_max = 40;
    bytes_min = 32;
    task_mix = MIX_FIXED;
    for (int size = 4; size <= 16; size++) begin
      int groups;
      // the stream must outlast the measurement, at three export beats or size/4 cycles per group
      groups = size > 12 ? 1400 * 4 / size : 1400 / 3;
      first_group = group_tasks.size();
      first_batch = batch_group.size();
      new_draw(groups);
      for (int i = 0; i < groups; i++) add_group(32 * size, 32);
      while (raster_next <= first_batch) @(negedge clk);
      wait_cycles(150);
      start = expected_retired;
      wait_cycles(800);
      records = expected_retired - start;
      $display("rate B=%0d %0d", size, records * 1000 / 800);
      // The export link allows size/3 batches a cycle and the lanes LANES; the
      // specification's rates lie within 5% of the lower bound.
      bound = size * 1000 / 3 < int'(lanes) * 1000 ? size * 1000 / 3 : int'(lanes) * 1000;
      if (records * 1000 / 800 < bound * 95 / 100)
        fail($sformatf("group_sizes: %0d batches per kcycle for groups of %0d, under 95%% of %0d", records * 1000 / 800, size, bound));
    end
    wait_idle(20000);
    backlog_drain();
    finish_run();
  endtask

  // One-batch groups with 32-byte payloads wait in the ring until the result of
  // the first one arrives, and then each batch needs a delivery of three beats
  // on its edge. Both edge senders busy would take 384 cycles for 256 groups.
  // The payload buffer's eight entries keep the drain within an eighth of
  // that, and a lost entry costs more.
  task automatic backlog_drain();
    localparam int GROUPS = 256;
    int base;
    int span;
    int limit;
    configure_traffic();
    fabric_auto = 1'b0;
    fabric_offer = 100;
    fabric_gap = 0;
    latency_min = 40;
    latency_max = 40;
    base = group_tasks.size();
    new_draw(GROUPS);
    for (int i = 0; i < GROUPS; i++) add_group(32, 32);
    for (int i = 1; i < GROUPS; i++) fabric_manual.push_back(base + i);
    fabric_manual.push_back(base);
    wait_idle(20000);
    span = int'(group_first_seen_cycle[base + GROUPS - 1] - group_first_seen_cycle[base]);
    limit = GROUPS * 3 / 2 * 9 / 8;
    $display("backlog: %0d one-batch groups with 32-byte payloads left in %0d cycles, limit %0d", GROUPS, span, limit);
    if (span > limit)
      fail($sformatf("backlog: %0d one-batch groups took %0d cycles from the first batch to the last, limit %0d", GROUPS, span, limit));
  endtask

  // Stale results around one head: each head nibble set to every value, with
  // bit 15 kept and flipped, and fixed distances behind the head and behind
  // half the sequence space. Only those with a distance of 32,768 or more are sent.
  function automatic int add_stale_results(bit [15:0] head);
    int distances [$] = {1, 2, 3, 4, 5, 8, 16, 17, 48, 256, 4096};
    bit [15:0] seq [$];
    bit [15:0] probe;
    for (int n = 0; n < 4; n++)
      for (int value = 0; value < 32; value++) begin
        probe = head;
        probe[4*n +: 4] = 4'(value);
        probe[15] ^= value[4];
        seq.push_back(probe);
      end
    foreach (distances[i]) begin
      seq.push_back(head - 16'(distances[i]));
      seq.push_back(head + 16'h8000 + 16'(distances[i]));
    end
    seq.push_back(head - 16'd32767);
    seq.push_back(head - 16'd32768);
    add_stale_results = 0;
    foreach (seq[i]) begin
      if (seq[i] - head < 16'h8000) continue;
      add_extra_result(int'(seq[i]), urange(0, 3) == 0 ? 0 : urange(1, 4096), urange(0, 32));
      add_stale_results++;
    end
  endfunction

  task automatic run_window();
    bit [31:0] data;
    int base;
    int head;
    int probes;
    configure_traffic();
    fabric_auto = 1'b0;
    fabric_offer = 100;
    fabric_gap = 0;
    latency_min = 100;
    latency_max = 160;

    // (a) a long group 0, then zero-task results
    new_draw(601);
    add_group(1 << 17, 32);
    for (int i = 1; i <= 600; i++) add_group(0, (i % 50 == 0) ? urange(1, 32) : 0);
    for (int i = 0; i <= 600; i++) fabric_manual.push_back(i);
    wait_idle(20000);
    $display("window: zero-task results, longest header wait %0d cycles", header_wait_longest);

    // (a) again with one-task groups, which the head cannot pass while the long group is cut
    header_wait_longest = 0;
    base = group_tasks.size();
    new_draw(601);
    add_group(1 << 16, 32);
    for (int i = 1; i <= 600; i++) add_group(1, 0);
    for (int i = 0; i <= 600; i++) fabric_manual.push_back(base + i);
    wait_idle(20000);
    $display("window: one-task results, longest header wait %0d cycles", header_wait_longest);
    if (header_wait_longest < 20) fail($sformatf("window: no header waited for the head (longest wait %0d cycles)", header_wait_longest));
    latency_min = 40;
    latency_max = 160;

    // (b) idle bypass of group k, then a ring wrap with k+512 last
    base = group_tasks.size();
    new_draw(521);
    add_group(40, 20);
    for (int i = 1; i <= 520; i++) add_group(i == 512 ? 70 : urange(1, 32), urange(0, 32));
    fabric_manual.push_back(base);
    wait_group_retired(base, 3000);
    for (int i = 1; i <= 520; i++) if (i != 512) fabric_manual.push_back(base + i);
    fabric_manual.push_back(base + 512);
    wait_idle(20000);

    // (c) duplicate and stale results, (d) an overlong payload
    base = group_tasks.size();
    new_draw(20);
    for (int i = 0; i < 20; i++) add_group(urange(1, 64), i == 10 ? 40 : urange(0, 32));
    fabric_manual.push_back(base + 5);
    add_extra_result(base + 5, 90, 32);
    add_extra_result(base + 5, 0, 7);
    for (int i = 0; i < 20; i++) if (i != 5) fabric_manual.push_back(base + i);
    wait_idle(5000);
    add_extra_result(base - 1, 33, 20);
    add_extra_result(base - 300, 5, 0);
    add_extra_result(base + 20 - 32768, 1, 1);
    wait_idle(2000);

    // (e) stale results at 16 heads over the whole sequence space
    // Steps of 4369 culled groups take the head past 32,768 and round the wrap.
    // A stale header that waits is being held as ahead of the window and
    // blocks the link, so the run stops there.
    cycle_budget = cycle + 200000;
    for (int stop = 0; stop < 16; stop++) begin
      head = group_tasks.size();
      probes = add_stale_results(16'(head));
      while (!model_idle()) begin
        @(negedge clk);
        if (header_wait > 64) begin
          fail($sformatf("window: stale result %0d held for %0d cycles at head %0d",
                         fabric_beats[0][127:112], header_wait, head % 65536));
          return;
        end
      end
      wait_cycles(16);
      apb_expect(ADDR_RESULT_ERRORS, 32'(expected_result_errors),
                 $sformatf("RESULT_ERRORS after %0d stale results at head %0d", probes, head % 65536));
      if (stop == 15) break;

      // next step, with its first 256 results in reverse order and a duplicate
      new_draw(4369);
      for (int i = 0; i < 4369; i++) add_group(0, i % 7 == 0 ? urange(1, 32) : 0);
      fabric_manual.push_back(head + 255);
      add_extra_result(head + 255, 0, urange(0, 32));
      for (int i = 254; i >= 0; i--) fabric_manual.push_back(head + i);
      for (int i = 256; i < 4369; i++) fabric_manual.push_back(head + i);
      wait_idle(20000);
      apb_expect(ADDR_RESULTS, 32'(expected_results), $sformatf("RESULTS after the step to head %0d", group_tasks.size() % 65536));
    end
    finish_run();
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h6, "STATUS after writing zero");
    apb_write(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_STATUS, 32'h4, "STATUS after clearing RESULT_ERROR");
    apb_write(ADDR_STATUS, 32'h4);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing BAD_LENGTH");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    int seed;
    for (int n = 0; n < CLUSTERS; n++) begin
      completion_valid[n] = 1'b0;
      completion_data[n] = '0;
      completion_busy[n] = 1'b0;
      for (int s = 0; s < 256; s++) begin
        cluster_slot_group[n][s] = -1;
        cluster_payload[n][s] = '0;
        cluster_payload_beats[n][s] = 0;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 4; i++) void'(random32());
    model_clear();

    // both resets from time zero
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (APB_RESET_CYCLES + 2) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        wait_cycles(CORE_RESET_CYCLES + 16);
        release_core_reset();
      end
    join
    wait_cycles(20);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "raster": run_raster();
      "slot_reuse": run_slot_reuse();
      "culled": run_culled();
      "payload_delay": run_payload_delay();
      "bad_completions": run_bad_completions();
      "group_sizes": run_group_sizes();
      "window": run_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures > 0) begin
      $display("BENCH FAIL %0d mismatches in run %s", failures, test_name);
      $error("run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
