// ctd_alloc and ctd_place, with every other unit's output left free
module lane_rules_top #(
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
  input logic [1:0]           send_ready,
  input logic [15:0]          port_pop,
  input logic [16*4-1:0]      credit_return,
  input logic                 cfg_pause,
  input logic [15:0]          cfg_cluster_enable,
  input logic [2*8-1:0]       send_busy,
  input logic [1:0]           send_read_valid,
  input logic [2*3-1:0]       send_read_entry,
  input logic [2*2-1:0]       send_read_beat
);

  // between the units
  logic [LANES-1:0]     batch_valid;
  logic [LANES*9-1:0]   batch_slot;
  logic                 dispatch;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*4-1:0]   lane_cluster;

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
    .lane_marked         (),
    .lane_last           (),
    .lane_entry          (),
    .lane_bytes          (),
    .lane_slot           (),
    .entry_valid         (),
    .send_busy           (send_busy),
    .send_read_valid     (send_read_valid),
    .send_read_entry     (send_read_entry),
    .send_read_beat      (send_read_beat),
    .send_read_data      ()
  );

  ctd_place #(.LANES(LANES)) u_place (
    .clk                (clk),
    .rst                (rst),
    .batch_valid        (batch_valid),
    .batch_slot         (batch_slot),
    .dispatch           (dispatch),
    .send_ready         (send_ready),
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

endmodule
