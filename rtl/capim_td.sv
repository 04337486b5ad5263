// Capim-TD mesh-task distributor, top level
module capim_td #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // command link
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // export link
  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic [127:0] exp_data,

  // cluster ports
  output logic         clu0_valid,
  output logic [95:0]  clu0_data,
  output logic         clu1_valid,
  output logic [95:0]  clu1_data,
  output logic         clu2_valid,
  output logic [95:0]  clu2_data,
  output logic         clu3_valid,
  output logic [95:0]  clu3_data,
  output logic         clu4_valid,
  output logic [95:0]  clu4_data,
  output logic         clu5_valid,
  output logic [95:0]  clu5_data,
  output logic         clu6_valid,
  output logic [95:0]  clu6_data,
  output logic         clu7_valid,
  output logic [95:0]  clu7_data,
  output logic         clu8_valid,
  output logic [95:0]  clu8_data,
  output logic         clu9_valid,
  output logic [95:0]  clu9_data,
  output logic         clu10_valid,
  output logic [95:0]  clu10_data,
  output logic         clu11_valid,
  output logic [95:0]  clu11_data,
  output logic         clu12_valid,
  output logic [95:0]  clu12_data,
  output logic         clu13_valid,
  output logic [95:0]  clu13_data,
  output logic         clu14_valid,
  output logic [95:0]  clu14_data,
  output logic         clu15_valid,
  output logic [95:0]  clu15_data,

  // completion ports
  input  logic         cmp0_valid,
  output logic         cmp0_ready,
  input  logic [47:0]  cmp0_data,
  input  logic         cmp1_valid,
  output logic         cmp1_ready,
  input  logic [47:0]  cmp1_data,
  input  logic         cmp2_valid,
  output logic         cmp2_ready,
  input  logic [47:0]  cmp2_data,
  input  logic         cmp3_valid,
  output logic         cmp3_ready,
  input  logic [47:0]  cmp3_data,
  input  logic         cmp4_valid,
  output logic         cmp4_ready,
  input  logic [47:0]  cmp4_data,
  input  logic         cmp5_valid,
  output logic         cmp5_ready,
  input  logic [47:0]  cmp5_data,
  input  logic         cmp6_valid,
  output logic         cmp6_ready,
  input  logic [47:0]  cmp6_data,
  input  logic         cmp7_valid,
  output logic         cmp7_ready,
  input  logic [47:0]  cmp7_data,
  input  logic         cmp8_valid,
  output logic         cmp8_ready,
  input  logic [47:0]  cmp8_data,
  input  logic         cmp9_valid,
  output logic         cmp9_ready,
  input  logic [47:0]  cmp9_data,
  input  logic         cmp10_valid,
  output logic         cmp10_ready,
  input  logic [47:0]  cmp10_data,
  input  logic         cmp11_valid,
  output logic         cmp11_ready,
  input  logic [47:0]  cmp11_data,
  input  logic         cmp12_valid,
  output logic         cmp12_ready,
  input  logic [47:0]  cmp12_data,
  input  logic         cmp13_valid,
  output logic         cmp13_ready,
  input  logic [47:0]  cmp13_data,
  input  logic         cmp14_valid,
  output logic         cmp14_ready,
  input  logic [47:0]  cmp14_data,
  input  logic         cmp15_valid,
  output logic         cmp15_ready,
  input  logic [47:0]  cmp15_data,

  // raster output
  output logic         ras_valid,
  input  logic         ras_ready,
  output logic [255:0] ras_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // port vectors, port n in the low bits
  logic [15:0]      clu_valid;
  logic [16*96-1:0] clu_data;
  logic [15:0]      cmp_valid;
  logic [15:0]      cmp_ready;
  logic [16*48-1:0] cmp_data;

  assign clu0_valid = clu_valid[0];
  assign clu0_data = clu_data[0*96 +: 96];
  assign clu1_valid = clu_valid[1];
  assign clu1_data = clu_data[1*96 +: 96];
  assign clu2_valid = clu_valid[2];
  assign clu2_data = clu_data[2*96 +: 96];
  assign clu3_valid = clu_valid[3];
  assign clu3_data = clu_data[3*96 +: 96];
  assign clu4_valid = clu_valid[4];
  assign clu4_data = clu_data[4*96 +: 96];
  assign clu5_valid = clu_valid[5];
  assign clu5_data = clu_data[5*96 +: 96];
  assign clu6_valid = clu_valid[6];
  assign clu6_data = clu_data[6*96 +: 96];
  assign clu7_valid = clu_valid[7];
  assign clu7_data = clu_data[7*96 +: 96];
  assign clu8_valid = clu_valid[8];
  assign clu8_data = clu_data[8*96 +: 96];
  assign clu9_valid = clu_valid[9];
  assign clu9_data = clu_data[9*96 +: 96];
  assign clu10_valid = clu_valid[10];
  assign clu10_data = clu_data[10*96 +: 96];
  assign clu11_valid = clu_valid[11];
  assign clu11_data = clu_data[11*96 +: 96];
  assign clu12_valid = clu_valid[12];
  assign clu12_data = clu_data[12*96 +: 96];
  assign clu13_valid = clu_valid[13];
  assign clu13_data = clu_data[13*96 +: 96];
  assign clu14_valid = clu_valid[14];
  assign clu14_data = clu_data[14*96 +: 96];
  assign clu15_valid = clu_valid[15];
  assign clu15_data = clu_data[15*96 +: 96];

  assign cmp_valid[0] = cmp0_valid;
  assign cmp_data[0*48 +: 48] = cmp0_data;
  assign cmp0_ready = cmp_ready[0];
  assign cmp_valid[1] = cmp1_valid;
  assign cmp_data[1*48 +: 48] = cmp1_data;
  assign cmp1_ready = cmp_ready[1];
  assign cmp_valid[2] = cmp2_valid;
  assign cmp_data[2*48 +: 48] = cmp2_data;
  assign cmp2_ready = cmp_ready[2];
  assign cmp_valid[3] = cmp3_valid;
  assign cmp_data[3*48 +: 48] = cmp3_data;
  assign cmp3_ready = cmp_ready[3];
  assign cmp_valid[4] = cmp4_valid;
  assign cmp_data[4*48 +: 48] = cmp4_data;
  assign cmp4_ready = cmp_ready[4];
  assign cmp_valid[5] = cmp5_valid;
  assign cmp_data[5*48 +: 48] = cmp5_data;
  assign cmp5_ready = cmp_ready[5];
  assign cmp_valid[6] = cmp6_valid;
  assign cmp_data[6*48 +: 48] = cmp6_data;
  assign cmp6_ready = cmp_ready[6];
  assign cmp_valid[7] = cmp7_valid;
  assign cmp_data[7*48 +: 48] = cmp7_data;
  assign cmp7_ready = cmp_ready[7];
  assign cmp_valid[8] = cmp8_valid;
  assign cmp_data[8*48 +: 48] = cmp8_data;
  assign cmp8_ready = cmp_ready[8];
  assign cmp_valid[9] = cmp9_valid;
  assign cmp_data[9*48 +: 48] = cmp9_data;
  assign cmp9_ready = cmp_ready[9];
  assign cmp_valid[10] = cmp10_valid;
  assign cmp_data[10*48 +: 48] = cmp10_data;
  assign cmp10_ready = cmp_ready[10];
  assign cmp_valid[11] = cmp11_valid;
  assign cmp_data[11*48 +: 48] = cmp11_data;
  assign cmp11_ready = cmp_ready[11];
  assign cmp_valid[12] = cmp12_valid;
  assign cmp_data[12*48 +: 48] = cmp12_data;
  assign cmp12_ready = cmp_ready[12];
  assign cmp_valid[13] = cmp13_valid;
  assign cmp_data[13*48 +: 48] = cmp13_data;
  assign cmp13_ready = cmp_ready[13];
  assign cmp_valid[14] = cmp14_valid;
  assign cmp_data[14*48 +: 48] = cmp14_data;
  assign cmp14_ready = cmp_ready[14];
  assign cmp_valid[15] = cmp15_valid;
  assign cmp_data[15*48 +: 48] = cmp15_data;
  assign cmp15_ready = cmp_ready[15];

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // resets
  logic        rst_intake;
  logic        rst_ring;
  logic        rst_pstore;
  logic        rst_alloc;
  logic        rst_place;
  logic        rst_xbar;
  logic [15:0] rst_port;
  logic        rst_psend_west;
  logic        rst_psend_east;
  logic [15:0] rst_cmpin;
  logic        rst_score;
  logic        rst_retire;
  logic        rst_ctrl;
  logic        core_in_reset;
  logic        prst;

  // draw records
  logic        draw_valid;
  logic        draw_ready;
  logic [7:0]  draw_id;
  logic [23:0] draw_groups;
  logic [31:0] draw_base;

  // header classification
  logic        header_valid;
  logic [15:0] header_seq;
  logic [22:0] header_count;
  logic [5:0]  header_bytes;
  logic        slot_valid;
  logic [7:0]  slot;
  logic        header_take;
  logic        header_accept;
  logic        header_bypass;
  logic        header_empty;
  logic        header_load;
  logic [15:0] header_load_seq;

  // payload store
  logic         payload_write_valid;
  logic [7:0]   payload_write_slot;
  logic         payload_write_beat;
  logic [127:0] payload_write_data;
  logic         payload_write_last;
  logic [8:0]   payload_write_index;
  logic         payload_write_ready;
  logic         pstore_done_valid;
  logic [8:0]   pstore_done_index;
  logic         payload_read_valid;
  logic [7:0]   payload_read_slot;
  logic [255:0] payload_read_data;

  // group stream and bypass
  logic [LANES-1:0]    group_valid;
  logic [LANES*23-1:0] group_count;
  logic [LANES*8-1:0]  group_slot;
  logic [LANES*6-1:0]  group_bytes;
  logic [LANES-1:0]    group_bypass;
  logic [3:0]          group_credit_return;
  logic                bypass_ready;
  logic                bypass_beat_valid;
  logic                bypass_beat_index;
  logic [127:0]        bypass_beat_data;

  // cluster choice and marking
  logic [LANES-1:0]    batch_valid;
  logic [LANES*9-1:0]  batch_slot;
  logic                dispatch;
  logic [1:0]          send_ready;
  logic [LANES-1:0]    lane_valid;
  logic [LANES*4-1:0]  lane_cluster;
  logic [LANES*96-1:0] lane_beat;
  logic [LANES-1:0]    lane_marked;
  logic [LANES-1:0]    lane_last;
  logic [LANES*3-1:0]  lane_entry;
  logic [LANES*6-1:0]  lane_bytes;
  logic [LANES*8-1:0]  lane_slot;
  logic [15:0]         port_pop;

  // payload buffer reads for the edge senders, west 0 and east 1
  logic [8*2-1:0]      entry_valid;
  logic [2*8-1:0]      send_busy;
  logic [1:0]          send_read_valid;
  logic [2*3-1:0]      send_read_entry;
  logic [2*2-1:0]      send_read_beat;
  logic [2*86-1:0]     send_read_data;
  logic [15:0]         send_beat_valid;
  logic [1:0]          send_beat_last;
  logic [2*96-1:0]     send_beat_data;

  // crossbar to ports
  logic [15:0]         port_valid;
  logic [16*96-1:0]    port_beat;

  // completions and scoreboard
  logic [LANES-1:0]    issue_valid;
  logic [LANES*9-1:0]  issue_slot;
  logic [15:0]         completion_valid;
  logic [16*48-1:0]    completion_data;
  logic [16*8-1:0]     completion_bank;
  logic [15:0]         completion_pop;
  logic [511:0]        done;
  logic [7:0]          bank_read_enable;
  logic [8*6-1:0]      bank_read_row;
  logic [8*64-1:0]     bank_read_data;
  logic [7:0]          retire_valid;
  logic [8*6-1:0]      retire_row;

  // returns
  logic [16*4-1:0]     credit_return;
  logic [7:0]          release_valid;
  logic [8*8-1:0]      release_slot;

  // configuration and events
  logic                cfg_pause;
  logic [15:0]         cfg_cluster_enable;
  logic [16*6-1:0]     credit_count;
  logic                event_draw;
  logic                event_result;
  logic                event_result_error;
  logic                event_bad_length;
  logic [2:0]          event_issued;
  logic [3:0]          event_retired;
  logic [3:0]          event_completion_error;

  ctd_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .rst_intake     (rst_intake),
    .rst_ring       (rst_ring),
    .rst_pstore     (rst_pstore),
    .rst_alloc      (rst_alloc),
    .rst_place      (rst_place),
    .rst_xbar       (rst_xbar),
    .rst_port       (rst_port),
    .rst_psend_west (rst_psend_west),
    .rst_psend_east (rst_psend_east),
    .rst_cmpin      (rst_cmpin),
    .rst_score      (rst_score),
    .rst_retire     (rst_retire),
    .rst_ctrl       (rst_ctrl),
    .core_in_reset  (core_in_reset),
    .prst           (prst)
  );

  // front end
  ctd_intake u_intake (
    .clk                 (clk),
    .rst                 (rst_intake),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .exp_valid           (exp_valid),
    .exp_ready           (exp_ready),
    .exp_data            (exp_data),
    .draw_valid          (draw_valid),
    .draw_ready          (draw_ready),
    .draw_id             (draw_id),
    .draw_groups         (draw_groups),
    .draw_base           (draw_base),
    .header_valid        (header_valid),
    .header_seq          (header_seq),
    .header_count        (header_count),
    .header_bytes        (header_bytes),
    .slot_valid          (slot_valid),
    .slot                (slot),
    .header_take         (header_take),
    .header_accept       (header_accept),
    .header_bypass       (header_bypass),
    .header_empty        (header_empty),
    .header_load         (header_load),
    .header_load_seq     (header_load_seq),
    .payload_write_valid (payload_write_valid),
    .payload_write_slot  (payload_write_slot),
    .payload_write_beat  (payload_write_beat),
    .payload_write_data  (payload_write_data),
    .payload_write_last  (payload_write_last),
    .payload_write_index (payload_write_index),
    .payload_write_ready (payload_write_ready),
    .bypass_beat_valid   (bypass_beat_valid),
    .bypass_beat_index   (bypass_beat_index),
    .bypass_beat_data    (bypass_beat_data),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .event_draw          (event_draw),
    .event_result        (event_result),
    .event_result_error  (event_result_error),
    .event_bad_length    (event_bad_length)
  );

  ctd_ring #(.LANES(LANES)) u_ring (
    .clk                 (clk),
    .rst                 (rst_ring),
    .header_valid        (header_valid),
    .header_seq          (header_seq),
    .header_count        (header_count),
    .header_bytes        (header_bytes),
    .slot_valid          (slot_valid),
    .slot                (slot),
    .header_take         (header_take),
    .header_accept       (header_accept),
    .header_bypass       (header_bypass),
    .header_empty        (header_empty),
    .header_load         (header_load),
    .header_load_seq     (header_load_seq),
    .pstore_done_valid   (pstore_done_valid),
    .pstore_done_index   (pstore_done_index),
    .group_valid         (group_valid),
    .group_count         (group_count),
    .group_slot          (group_slot),
    .group_bytes         (group_bytes),
    .group_bypass        (group_bypass),
    .group_credit_return (group_credit_return),
    .bypass_ready        (bypass_ready)
  );

  ctd_pstore u_pstore (
    .clk                 (clk),
    .rst                 (rst_pstore),
    .payload_write_valid (payload_write_valid),
    .payload_write_slot  (payload_write_slot),
    .payload_write_beat  (payload_write_beat),
    .payload_write_data  (payload_write_data),
    .payload_write_last  (payload_write_last),
    .payload_write_index (payload_write_index),
    .payload_write_ready (payload_write_ready),
    .payload_read_valid  (payload_read_valid),
    .payload_read_slot   (payload_read_slot),
    .payload_read_data   (payload_read_data),
    .pstore_done_valid   (pstore_done_valid),
    .pstore_done_index   (pstore_done_index)
  );

  // dispatch
  ctd_alloc #(.LANES(LANES)) u_alloc (
    .clk                 (clk),
    .rst                 (rst_alloc),
    .draw_valid          (draw_valid),
    .draw_ready          (draw_ready),
    .draw_id             (draw_id),
    .draw_groups         (draw_groups),
    .draw_base           (draw_base),
    .group_valid         (group_valid),
    .group_count         (group_count),
    .group_slot          (group_slot),
    .group_bytes         (group_bytes),
    .group_bypass        (group_bypass),
    .group_credit_return (group_credit_return),
    .bypass_ready        (bypass_ready),
    .bypass_beat_valid   (bypass_beat_valid),
    .bypass_beat_index   (bypass_beat_index),
    .bypass_beat_data    (bypass_beat_data),
    .payload_read_valid  (payload_read_valid),
    .payload_read_slot   (payload_read_slot),
    .payload_read_data   (payload_read_data),
    .batch_valid         (batch_valid),
    .batch_slot          (batch_slot),
    .dispatch            (dispatch),
    .lane_valid          (lane_valid),
    .lane_cluster        (lane_cluster),
    .lane_beat           (lane_beat),
    .lane_marked         (lane_marked),
    .lane_last           (lane_last),
    .lane_entry          (lane_entry),
    .lane_bytes          (lane_bytes),
    .lane_slot           (lane_slot),
    .entry_valid         (entry_valid),
    .send_busy           (send_busy),
    .send_read_valid     (send_read_valid),
    .send_read_entry     (send_read_entry),
    .send_read_beat      (send_read_beat),
    .send_read_data      (send_read_data)
  );

  ctd_place #(.LANES(LANES)) u_place (
    .clk                (clk),
    .rst                (rst_place),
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
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .event_issued       (event_issued),
    .credit_count       (credit_count)
  );

  ctd_xbar #(.LANES(LANES)) u_xbar (
    .clk          (clk),
    .rst          (rst_xbar),
    .lane_valid   (lane_valid),
    .lane_cluster (lane_cluster),
    .lane_beat    (lane_beat),
    .port_valid   (port_valid),
    .port_beat    (port_beat)
  );

  ctd_psend #(.LANES(LANES), .EDGE(1'b0)) u_psend_west (
    .clk          (clk),
    .rst          (rst_psend_west),
    .lane_valid   (lane_valid),
    .lane_cluster (lane_cluster),
    .lane_marked  (lane_marked),
    .lane_last    (lane_last),
    .lane_entry   (lane_entry),
    .lane_bytes   (lane_bytes),
    .lane_slot    (lane_slot),
    .send_ready   (send_ready[0]),
    .entry_valid  (entry_valid),
    .entry_busy   (send_busy[7:0]),
    .read_valid   (send_read_valid[0]),
    .read_entry   (send_read_entry[2:0]),
    .read_beat    (send_read_beat[1:0]),
    .read_data    (send_read_data[85:0]),
    .beat_valid   (send_beat_valid[7:0]),
    .beat_last    (send_beat_last[0]),
    .beat_data    (send_beat_data[95:0])
  );

  ctd_psend #(.LANES(LANES), .EDGE(1'b1)) u_psend_east (
    .clk          (clk),
    .rst          (rst_psend_east),
    .lane_valid   (lane_valid),
    .lane_cluster (lane_cluster),
    .lane_marked  (lane_marked),
    .lane_last    (lane_last),
    .lane_entry   (lane_entry),
    .lane_bytes   (lane_bytes),
    .lane_slot    (lane_slot),
    .send_ready   (send_ready[1]),
    .entry_valid  (entry_valid),
    .entry_busy   (send_busy[15:8]),
    .read_valid   (send_read_valid[1]),
    .read_entry   (send_read_entry[5:3]),
    .read_beat    (send_read_beat[3:2]),
    .read_data    (send_read_data[171:86]),
    .beat_valid   (send_beat_valid[15:8]),
    .beat_last    (send_beat_last[1]),
    .beat_data    (send_beat_data[191:96])
  );

  for (genvar n = 0; n < 16; n++) begin : g_port
    ctd_port u_port (
      .clk           (clk),
      .rst           (rst_port[n]),
      .batch_valid   (port_valid[n]),
      .batch_beat    (port_beat[n*96 +: 96]),
      .payload_valid (send_beat_valid[n]),
      .payload_last  (send_beat_last[n / 8]),
      .payload_beat  (send_beat_data[(n / 8)*96 +: 96]),
      .queue_pop     (port_pop[n]),
      .clu_valid     (clu_valid[n]),
      .clu_data      (clu_data[n*96 +: 96])
    );
  end

  // completion
  for (genvar n = 0; n < 16; n++) begin : g_cmpin
    ctd_cmpin u_cmpin (
      .clk              (clk),
      .rst              (rst_cmpin[n]),
      .cmp_valid        (cmp_valid[n]),
      .cmp_data         (cmp_data[n*48 +: 48]),
      .cmp_ready        (cmp_ready[n]),
      .completion_valid (completion_valid[n]),
      .completion_data  (completion_data[n*48 +: 48]),
      .completion_bank  (completion_bank[n*8 +: 8]),
      .completion_pop   (completion_pop[n])
    );
  end

  ctd_score #(.LANES(LANES)) u_score (
    .clk                    (clk),
    .rst                    (rst_score),
    .issue_valid            (issue_valid),
    .issue_slot             (issue_slot),
    .completion_valid       (completion_valid),
    .completion_data        (completion_data),
    .completion_bank        (completion_bank),
    .completion_pop         (completion_pop),
    .done                   (done),
    .bank_read_enable       (bank_read_enable),
    .bank_read_row          (bank_read_row),
    .bank_read_data         (bank_read_data),
    .retire_valid           (retire_valid),
    .retire_row             (retire_row),
    .event_completion_error (event_completion_error)
  );

  ctd_retire u_retire (
    .clk              (clk),
    .rst              (rst_retire),
    .done             (done),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (bank_read_row),
    .bank_read_data   (bank_read_data),
    .retire_valid     (retire_valid),
    .retire_row       (retire_row),
    .ras_valid        (ras_valid),
    .ras_ready        (ras_ready),
    .ras_data         (ras_data),
    .credit_return    (credit_return),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .event_retired    (event_retired)
  );

  // control
  ctd_ctrl #(.LANES(LANES)) u_ctrl (
    .clk                    (clk),
    .rst                    (rst_ctrl),
    .pclk                   (pclk),
    .prst                   (prst),
    .core_in_reset          (core_in_reset),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .cfg_pause              (cfg_pause),
    .cfg_cluster_enable     (cfg_cluster_enable),
    .credit_count           (credit_count),
    .event_draw             (event_draw),
    .event_result           (event_result),
    .event_result_error     (event_result_error),
    .event_bad_length       (event_bad_length),
    .event_issued           (event_issued),
    .event_retired          (event_retired),
    .event_completion_error (event_completion_error)
  );

endmodule
