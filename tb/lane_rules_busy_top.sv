// ctd_alloc, ctd_place and the west ctd_psend, with every other unit's output left free
module lane_rules_busy_top #(
  parameter int LANES = 3
) (
  input logic clk,
  input logic rst,

  // free inputs
  input logic                 draw_valid,
  input logic [7:0]           draw_id,
  input logic [23:0]          draw_groups,
  input logic [31:0]          draw_base,
  input logic [LANES-1:0]     group_valid,
  input logic [LANES*23-1:0]  group_count,
  input logic [LANES*8-1:0]   group_slot,
  input logic [LANES*6-1:0]   group_bytes,
  input logic [LANES-1:0]     group_bypass,
  input logic                 bypass_beat_valid,
  input logic                 bypass_beat_index,
  input logic [127:0]         bypass_beat_data,
  input logic [255:0]         payload_read_data,
  input logic                 east_ready,
  input logic [15:0]          port_pop,
  input logic [16*4-1:0]      credit_return,
  input logic                 cfg_pause,
  input logic [15:0]          cfg_cluster_enable,
  input logic [7:0]           east_busy,
  input logic                 east_read_valid,
  input logic [2:0]           east_read_entry,
  input logic [1:0]           east_read_beat
);

  // between the units
  logic [LANES-1:0]     batch_valid;
  logic [LANES*9-1:0]   batch_slot;
  logic                 dispatch;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*4-1:0]   lane_cluster;
  logic [LANES-1:0]     lane_marked;
  logic [LANES-1:0]     lane_last;
  logic [LANES*3-1:0]   lane_entry;
  logic [LANES*6-1:0]   lane_bytes;
  logic [LANES*8-1:0]   lane_slot;
  logic [8*2-1:0]       entry_valid;
  logic [2*86-1:0]      send_read_data;
  logic                 west_ready;
  logic [7:0]           west_busy;
  logic                 west_read_valid;
  logic [2:0]           west_read_entry;
  logic [1:0]           west_read_beat;

  ctd_alloc #(.LANES(LANES)) u_alloc (
    .clk                 (clk),
    .rst                 (rst),
    .draw_valid          (draw_valid),
    .draw_ready          (),
    .draw_id             (draw_id),
    .draw_groups         (draw_groups),
    .draw_base           (draw_base),
    .group_valid         (group_valid),
    .group_count         (group_count),
    .group_slot          (group_slot),
    .group_bytes         (group_bytes),
    .group_bypass        (group_bypass),
    .group_credit_return (),
    .bypass_ready        (),
    .bypass_beat_valid   (bypass_beat_valid),
    .bypass_beat_index   (bypass_beat_index),
    .bypass_beat_data    (bypass_beat_data),
    .payload_read_valid  (),
    .payload_read_slot   (),
    .payload_read_data   (payload_read_data),
    .batch_valid         (batch_valid),
    .batch_slot          (batch_slot),
    .dispatch            (dispatch),
    .lane_valid          (lane_valid),
    .lane_cluster        (lane_cluster),
    .lane_beat           (),
    .lane_marked         (lane_marked),
    .lane_last           (lane_last),
    .lane_entry          (lane_entry),
    .lane_bytes          (lane_bytes),
    .lane_slot           (lane_slot),
    .entry_valid         (entry_valid),
    .send_busy           ({east_busy, west_busy}),
    .send_read_valid     ({east_read_valid, west_read_valid}),
    .send_read_entry     ({east_read_entry, west_read_entry}),
    .send_read_beat      ({east_read_beat, west_read_beat}),
    .send_read_data      (send_read_data)
  );

  ctd_place #(.LANES(LANES)) u_place (
    .clk                (clk),
    .rst                (rst),
    .batch_valid        (batch_valid),
    .batch_slot         (batch_slot),
    .dispatch           (dispatch),
    .send_ready         ({east_ready, west_ready}),
    .lane_valid         (lane_valid),
    .lane_cluster       (lane_cluster),
    .port_pop           (port_pop),
    .credit_return      (credit_return),
    .cfg_pause          (cfg_pause),
    .cfg_cluster_enable (cfg_cluster_enable),
    .issue_valid        (),
    .issue_slot         (),
    .event_issued       (),
    .credit_count       ()
  );

  ctd_psend #(.LANES(LANES), .EDGE(1'b0)) u_psend_west (
    .clk          (clk),
    .rst          (rst),
    .lane_valid   (lane_valid),
    .lane_cluster (lane_cluster),
    .lane_marked  (lane_marked),
    .lane_last    (lane_last),
    .lane_entry   (lane_entry),
    .lane_bytes   (lane_bytes),
    .lane_slot    (lane_slot),
    .send_ready   (west_ready),
    .entry_valid  (entry_valid),
    .entry_busy   (west_busy),
    .read_valid   (west_read_valid),
    .read_entry   (west_read_entry),
    .read_beat    (west_read_beat),
    .read_data    (send_read_data[85:0]),
    .beat_valid   (),
    .beat_last    (),
    .beat_data    ()
  );

endmodule
