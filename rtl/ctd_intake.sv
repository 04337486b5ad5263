// Front-end intake: the command and export links, the draw-record FIFO, the
// export header decode and the payload slot free map. Headers are classified
// together with ctd_ring, which owns the head and the present bits. Free slots
// are picked from the map a cycle ahead into a two-entry pool, whose oldest
// entry is the slot on offer to the next header. Payload
// beats of an accepted result go to the payload store, or to the allocator as
// bypass beats when the ring sent the result straight on, and are dropped
// otherwise.
module ctd_intake (
  input  logic         clk,
  input  logic         rst,

  // command link
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // export link
  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic [127:0] exp_data,

  // draw records to ctd_alloc
  output logic         draw_valid,
  input  logic         draw_ready,
  output logic [7:0]   draw_id,
  output logic [23:0]  draw_groups,
  output logic [31:0]  draw_base,

  // header classification with ctd_ring
  output logic         header_valid,
  output logic [15:0]  header_seq,
  output logic [22:0]  header_count,
  output logic [5:0]   header_bytes,
  output logic         slot_valid,
  output logic [7:0]   slot,
  input  logic         header_take,
  input  logic         header_accept,
  input  logic         header_bypass,
  output logic         header_empty,
  output logic         header_load,
  output logic [15:0]  header_load_seq,

  // payload beats to ctd_pstore
  output logic         payload_write_valid,
  output logic [7:0]   payload_write_slot,
  output logic         payload_write_beat,
  output logic [127:0] payload_write_data,
  output logic         payload_write_last,
  output logic [8:0]   payload_write_index,
  input  logic         payload_write_ready,

  // bypass beats to ctd_alloc
  output logic         bypass_beat_valid,
  output logic         bypass_beat_index,
  output logic [127:0] bypass_beat_data,

  // payload slot release from ctd_retire
  input  logic [7:0]   release_valid,
  input  logic [63:0]  release_slot,

  // events
  output logic         event_draw,
  output logic         event_result,
  output logic         event_result_error,
  output logic         event_bad_length
);

  localparam int DRAW_DEPTH = 8;

  typedef enum logic [1:0] {
    PAYLOAD_DROP,
    PAYLOAD_STORE,
    PAYLOAD_BYPASS
  } payload_mode_t;

  // command link and draw FIFO
  logic         cmd_in_valid;
  logic [63:0]  cmd_in_record;
  logic [63:0]  draw_entry [DRAW_DEPTH];
  logic [3:0]   draw_count;
  logic [3:0]   draw_count_next;
  logic         draw_push;
  logic         draw_pop;
  logic [DRAW_DEPTH-1:0] draw_full;
  logic [DRAW_DEPTH-1:0] draw_first_free;
  logic [DRAW_DEPTH-1:0] draw_last_full;
  logic [DRAW_DEPTH-1:0] draw_load;

  // export link
  logic         exp_push;
  logic         exp_pop;
  logic         exp_head_valid;
  logic [127:0] exp_head_data;
  logic         exp_skid_valid;
  logic [127:0] exp_skid_data;
  logic         exp_skid_valid_next;
  logic         exp_head_free;
  logic [127:0] exp_load_data;

  // result state
  logic [1:0]   payload_remaining;
  payload_mode_t payload_mode;
  logic         payload_beat;
  logic [7:0]   payload_slot;
  logic [8:0]   payload_index;
  logic         payload_at_head;
  logic         payload_pop;
  logic [5:0]   bytes_field;
  logic         bad_length;
  logic [1:0]   header_beats;
  logic         slot_take;

  // slot free map and pool
  localparam int POOL_DEPTH = 2;
  logic [255:0] free_map;
  logic [255:0] release_mask;
  logic [255:0] pick_mask;
  logic [7:0]   pick;
  logic         pick_valid;
  logic         refill;
  logic [7:0]   pool [POOL_DEPTH];
  logic [1:0]   pool_count;
  logic [1:0]   pool_count_next;

  // command link edge register
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_in_valid <= 1'b0;
    end else begin
      cmd_in_valid <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      cmd_in_record <= cmd_data[127:64];
    end
  end

  // draw-record FIFO, head in entry 0, with one occupancy bit per entry
  always_comb begin
    draw_push = cmd_in_valid;
    draw_pop = draw_valid && draw_ready;
    draw_count_next = draw_count + {3'd0, draw_push} - {3'd0, draw_pop};
    for (int i = 0; i < DRAW_DEPTH; i++) begin
      draw_first_free[i] = !draw_full[i] && (i == 0 || draw_full[(i + DRAW_DEPTH - 1) % DRAW_DEPTH]);
      draw_last_full[i] = draw_full[i] && (i == DRAW_DEPTH - 1 || !draw_full[(i + 1) % DRAW_DEPTH]);
      draw_load[i] = draw_push && (draw_pop ? draw_last_full[i] : draw_first_free[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DRAW_DEPTH; i++) begin
      if (draw_load[i]) begin
        draw_entry[i] <= cmd_in_record;
      end else if (draw_pop && (i < DRAW_DEPTH - 1)) begin
        draw_entry[i] <= draw_entry[(i + 1) % DRAW_DEPTH];
      end
    end
  end

  // A record transferred now is still one cycle from the FIFO, so ready
  // keeps room for it and for the next transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      draw_count <= 4'd0;
      draw_full <= '0;
      cmd_ready <= 1'b0;
    end else begin
      draw_count <= draw_count_next;
      for (int i = 0; i < DRAW_DEPTH; i++) begin
        if (draw_load[i]) begin
          draw_full[i] <= 1'b1;
        end else if (draw_pop) begin
          draw_full[i] <= (i < DRAW_DEPTH - 1) && draw_full[(i + 1) % DRAW_DEPTH];
        end
      end
      cmd_ready <= (draw_count_next + {3'd0, cmd_ready}) < 4'(DRAW_DEPTH);
    end
  end

  assign draw_valid = draw_full[0];
  assign draw_id = draw_entry[0][63:56];
  assign draw_groups = draw_entry[0][55:32];
  assign draw_base = draw_entry[0][31:0];

  // export link: head register and skid register
  always_comb begin
    exp_push = exp_valid && exp_ready;
    exp_head_free = !exp_head_valid || exp_pop;
    if (exp_head_free) begin
      exp_skid_valid_next = exp_skid_valid && exp_push;
    end else begin
      exp_skid_valid_next = exp_skid_valid || exp_push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exp_head_valid <= 1'b0;
      exp_skid_valid <= 1'b0;
      exp_ready <= 1'b0;
    end else begin
      if (exp_head_free) begin
        exp_head_valid <= exp_skid_valid || exp_push;
      end
      exp_skid_valid <= exp_skid_valid_next;
      exp_ready <= !exp_skid_valid_next;
    end
  end

  // The ring works out the classification of the next header from its
  // sequence number as it enters the head register.
  always_comb begin
    exp_load_data = exp_skid_valid ? exp_skid_data : exp_data;
    header_load = exp_head_free && (exp_skid_valid || exp_push);
    header_load_seq = exp_load_data[127:112];
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      exp_head_data <= exp_load_data;
      header_empty <= exp_load_data[111:89] == 23'd0;
    end
    if (exp_push && (exp_head_free ? exp_skid_valid : !exp_skid_valid)) begin
      exp_skid_data <= exp_data;
    end
  end

  // header decode
  always_comb begin
    header_valid = exp_head_valid && (payload_remaining == 2'd0);
    header_seq = exp_head_data[127:112];
    header_count = exp_head_data[111:89];
    bytes_field = exp_head_data[88:83];
    bad_length = bytes_field > 6'd32;
    header_bytes = bad_length ? 6'd32 : bytes_field;
    if (header_bytes == 6'd0) begin
      header_beats = 2'd0;
    end else if (header_bytes <= 6'd16) begin
      header_beats = 2'd1;
    end else begin
      header_beats = 2'd2;
    end
    slot_take = header_take && header_accept && !header_empty;
  end

  // payload beats
  always_comb begin
    payload_at_head = exp_head_valid && (payload_remaining != 2'd0);
    payload_pop = payload_at_head && ((payload_mode != PAYLOAD_STORE) || payload_write_ready);
    exp_pop = header_take || payload_pop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_remaining <= 2'd0;
    end else if (header_take) begin
      payload_remaining <= header_beats;
    end else if (payload_pop) begin
      payload_remaining <= payload_remaining - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      payload_beat <= 1'b0;
      payload_slot <= slot;
      payload_index <= header_seq[8:0];
      if (!header_accept || header_empty) begin
        payload_mode <= PAYLOAD_DROP;
      end else if (header_bypass) begin
        payload_mode <= PAYLOAD_BYPASS;
      end else begin
        payload_mode <= PAYLOAD_STORE;
      end
    end else if (payload_pop) begin
      payload_beat <= 1'b1;
    end
  end

  // payload store writes
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_write_valid <= 1'b0;
    end else begin
      payload_write_valid <= payload_pop && (payload_mode == PAYLOAD_STORE);
    end
  end

  always_ff @(posedge clk) begin
    if (payload_pop && (payload_mode == PAYLOAD_STORE)) begin
      payload_write_slot <= payload_slot;
      payload_write_beat <= payload_beat;
      payload_write_data <= exp_head_data;
      payload_write_last <= payload_remaining == 2'd1;
      payload_write_index <= payload_index;
    end
  end

  // Bypass beats leave straight from the head register. The allocator takes
  // every beat, and this saves a cycle on the idle latency.
  assign bypass_beat_valid = payload_at_head && (payload_mode == PAYLOAD_BYPASS);
  assign bypass_beat_index = payload_beat;
  assign bypass_beat_data = exp_head_data;

  // released slots
  always_comb begin
    release_mask = '0;
    for (int i = 0; i < 8; i++) begin
      if (release_valid[i]) begin
        release_mask[release_slot[i*8 +: 8]] = 1'b1;
      end
    end
  end

  // lowest free slot as a mask, then encoded from the mask
  always_comb begin
    logic [15:0] group_any;
    logic [15:0] group_pick;
    logic [15:0] slot_pick;
    logic        lower_group;
    logic        lower_slot;
    lower_group = 1'b0;
    slot_pick = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[g*16 +: 16];
      group_pick[g] = group_any[g] && !lower_group;
      lower_group = lower_group || group_any[g];
      lower_slot = 1'b0;
      for (int i = 0; i < 16; i++) begin
        pick_mask[g*16 + i] = group_pick[g] && free_map[g*16 + i] && !lower_slot;
        lower_slot = lower_slot || free_map[g*16 + i];
      end
      slot_pick = slot_pick | pick_mask[g*16 +: 16];
    end
    pick_valid = |group_any;
    pick = {encode16(group_pick), encode16(slot_pick)};
  end

  // Refill depends on registers only, which keeps the late take off the
  // free map. Two entries still give a slot to a header in every cycle.
  always_comb begin
    refill = pick_valid && (pool_count != 2'(POOL_DEPTH));
    pool_count_next = pool_count - {1'b0, slot_take} + {1'b0, refill};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      pool_count <= 2'd0;
      slot_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~(refill ? pick_mask : '0)) | release_mask;
      pool_count <= pool_count_next;
      slot_valid <= pool_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take || (pool_count == 2'd0)) begin
      pool[0] <= (pool_count == 2'd2) ? pool[1] : pick;
    end
    if (pool_count == 2'd1) begin
      pool[1] <= pick;
    end
  end

  assign slot = pool[0];

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_draw <= 1'b0;
      event_result <= 1'b0;
      event_result_error <= 1'b0;
      event_bad_length <= 1'b0;
    end else begin
      event_draw <= cmd_in_valid;
      event_result <= header_take && header_accept;
      event_result_error <= header_take && !header_accept;
      event_bad_length <= header_take && bad_length;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(draw_push && !draw_pop && (draw_count == 4'(DRAW_DEPTH))))
        else $error("ctd_intake: draw FIFO overflow");
      assert (!(exp_push && exp_skid_valid && !exp_head_free))
        else $error("ctd_intake: export skid overflow");
      assert (!slot_take || slot_valid)
        else $error("ctd_intake: result accepted without a free payload slot");
      assert ((release_mask & free_map) == '0)
        else $error("ctd_intake: released payload slot was free");
      for (int k = 0; k < POOL_DEPTH; k++) begin
        assert (!(pool_count > 2'(k)) || (!free_map[pool[k]] && !release_mask[pool[k]]))
          else $error("ctd_intake: pooled payload slot %0d is also free", pool[k]);
      end
      assert (slot_valid == (pool_count != 2'd0))
        else $error("ctd_intake: slot offer out of step with the pool");
    end
  end

  function automatic logic [3:0] encode16(input logic [15:0] one_hot);
    encode16 = '0;
    for (int i = 0; i < 16; i++) begin
      encode16 = encode16 | ({4{one_hot[i]}} & 4'(i));
    end
  endfunction

endmodule
