// Reorder ring: results are held by sequence number in four 128 x 64 banks
// (bank seq[1:0], row seq[8:2]) with a present and an arrived bit per entry.
// Each cycle the head stage takes the arrived groups at the head, up to LANES
// and the group-stream credits, reads them (one row per bank) and sends them on
// the group stream a cycle later. A result for the head that finds the ring and
// the allocator idle skips the banks and goes out in the next cycle.
module ctd_ring #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  // header under classification, from ctd_intake
  input  logic               header_valid,
  input  logic [15:0]        header_seq,
  input  logic [22:0]        header_count,
  input  logic [5:0]         header_bytes,
  input  logic               slot_valid,
  input  logic [7:0]         slot,
  output logic               header_take,
  output logic               header_accept,
  output logic               header_bypass,
  input  logic               header_empty,
  input  logic               header_load,
  input  logic [15:0]        header_load_seq,

  // payload stored
  input  logic               pstore_done_valid,
  input  logic [8:0]         pstore_done_index,

  // group stream to ctd_alloc
  output logic [LANES-1:0]   group_valid,
  output logic [LANES*23-1:0] group_count,
  output logic [LANES*8-1:0] group_slot,
  output logic [LANES*6-1:0] group_bytes,
  output logic [LANES-1:0]   group_bypass,
  input  logic [3:0]         group_credit_return,
  input  logic               bypass_ready
);

  localparam int CREDITS = 8;

  // state
  logic [15:0]  head;
  logic [511:0] present;
  logic [511:0] arrived;
  logic [3:0]   credits;
  logic [3:0]   read_lanes;
  logic [1:0]   read_offset;
  logic         stream_recent;

  // ring write stage
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [6:0]   write_row;
  logic [63:0]  write_data;
  logic         write_arrived;

  // classification
  logic [15:0]  present_block;
  logic         present_cleared;
  logic         present_written;
  logic         below_head;
  logic [6:0]   head_high_next;
  logic         in_window;
  logic         stale;
  logic         at_head;
  logic         present_hit;
  logic         accept;
  logic         drop;
  logic         bypass;
  logic         stream_busy;
  logic         read_in_flight;

  // head stage
  logic [6:0]   head_row;
  logic [6:0]   head_row_next;
  logic [1:0]   head_offset;
  logic [3:0]   bank_arrived;
  logic [3:0]   bank_arrived_next_row;
  logic [3:0]   lane_arrived;
  logic [2:0]   take_count;
  logic [3:0]   take_lanes;
  logic [4:0]   take_exact;
  logic [15:0]  head_next;
  logic [4:0]   crossing;
  logic [15:0]  next_seq [2];
  logic [15:0]  next_block [2];
  logic [1:0]   next_cleared;
  logic [1:0]   next_written;
  logic         row_advance;
  logic [127:0] head_row_select;
  logic [127:0] head_row_select_next;
  logic [127:0] bank_column [4];
  logic [127:0] bank_row_select [4];
  logic         leading;
  logic [63:0]  lane_entry [LANES];
  logic [3:0]   bank_read;
  logic [6:0]   bank_row [4];
  logic [63:0]  bank_data [4];
  logic [3:0]   bank_write;
  logic [511:0] clear_mask;
  logic [511:0] present_set;
  logic [511:0] arrived_set;

  // classification
  // The window test compares the header with the head in two parts instead of
  // subtracting them. The present bit comes from sixteen bits picked by the
  // upper sequence bits a cycle ahead, with that cycle's clear and set, so no
  // 512-way select sits in front of the take.
  // A bypass also waits for the stream to have been quiet for two cycles,
  // because bypass_ready is registered in the allocator and does not yet
  // show a group that was sent in the last cycle or two.
  always_comb begin
    below_head = less_than({7'd0, header_seq[8:0]}, {7'd0, head[8:0]});
    head_high_next = head[15:9] + 7'd1;
    in_window = below_head ? (header_seq[15:9] == head_high_next) : (header_seq[15:9] == head[15:9]);
    stale = header_seq[15] ^ head[15] ^ less_than({1'b0, header_seq[14:0]}, {1'b0, head[14:0]});
    at_head = header_seq == head;
    present_hit = (present_block[header_seq[3:0]] && !present_cleared) || present_written;
    read_in_flight = |read_lanes;
    stream_busy = (|group_valid) || stream_recent;

    accept = header_valid && in_window && !present_hit && (header_empty || slot_valid);
    drop = header_valid && (stale || (in_window && present_hit));
    bypass = accept && at_head && !read_in_flight && !stream_busy && bypass_ready && (credits != 4'd0);

    header_take = accept || drop;
    header_accept = accept;
    header_bypass = bypass;
  end

  // ring write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept && !bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !bypass) begin
      write_bank <= header_seq[1:0];
      write_row <= header_seq[8:2];
      write_data <= {27'd0, header_bytes, slot, header_count};
      write_arrived <= header_count == 23'd0 || header_bytes == 6'd0;
    end
  end

  // head stage: the arrived bits of the LANES entries at the head
  // A one-hot copy of the head row selects them, which keeps the select
  // shallow and the fanout of each head bit small.
  always_comb begin
    head_row = head[8:2];
    head_row_next = head_row + 7'd1;
    head_offset = head[1:0];
    head_row_select_next = {head_row_select[126:0], head_row_select[127]};

    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 128; r++) begin
        bank_column[b][r] = arrived[4*r + b];
      end
      bank_arrived[b] = |(bank_column[b] & head_row_select);
      bank_arrived_next_row[b] = |(bank_column[b] & head_row_select_next);
    end

    for (int k = 0; k < 4; k++) begin
      logic [2:0] position;
      position = {1'b0, head_offset} + k[2:0];
      lane_arrived[k] = position[2] ? bank_arrived_next_row[position[1:0]] : bank_arrived[position[1:0]];
    end
  end

  // leading arrived lanes, capped by lanes and credits
  always_comb begin
    leading = 1'b1;
    for (int k = 0; k < 4; k++) begin
      leading = leading && lane_arrived[k];
      take_lanes[k] = leading && (k < LANES) && (credits > 4'(k));
    end

    for (int k = 0; k <= 4; k++) begin
      take_exact[k] = (k == 0 || take_lanes[(k + 3) % 4]) && (k == 4 || !take_lanes[k % 4]);
    end

    for (int b = 0; b < 4; b++) begin
      logic [1:0] lane;
      lane = 2'(b) - head_offset;
      bank_read[b] = take_lanes[lane];
      bank_row[b] = (2'(b) < head_offset) ? head_row_next : head_row;
      bank_row_select[b] = (2'(b) < head_offset) ? head_row_select_next : head_row_select;
    end
  end

  // head advance: precomputed steps chosen by the take
  // A bypass never meets a take, because its entry is not present.
  always_comb begin
    head_next = head;
    take_count = 3'd0;
    for (int k = 0; k <= 4; k++) begin
      crossing[k] = ({1'b0, head[1:0]} + 3'(k)) >= 3'd4;
      if (take_exact[k]) begin
        head_next = head + 16'(k);
        take_count = 3'(k);
      end
    end
    if (bypass) begin
      head_next = head + 16'd1;
    end
    row_advance = (|(take_exact & crossing)) || (bypass && crossing[1]);
  end

  // present bits for the header of the next cycle, from the loaded or the held sequence
  always_comb begin
    next_seq[0] = header_seq;
    next_seq[1] = header_load_seq;
    for (int n = 0; n < 2; n++) begin
      logic [1:0] bank;
      bank = next_seq[n][1:0];
      next_block[n] = present[{next_seq[n][8:4], 4'd0} +: 16];
      next_cleared[n] = bank_read[bank] && bank_row[bank] == next_seq[n][8:2];
      next_written[n] = accept && !bypass && header_seq[8:0] == next_seq[n][8:0];
    end
  end

  always_ff @(posedge clk) begin
    present_block <= next_block[header_load];
    present_cleared <= next_cleared[header_load];
    present_written <= next_written[header_load];
  end

  // present and arrived updates
  always_comb begin
    clear_mask = '0;
    present_set = '0;
    arrived_set = '0;
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 128; r++) begin
        clear_mask[4*r + b] = bank_read[b] && bank_row_select[b][r];
      end
    end
    if (accept && !bypass) begin
      present_set[header_seq[8:0]] = 1'b1;
    end
    if (write_valid && write_arrived) begin
      arrived_set[{write_row, write_bank}] = 1'b1;
    end
    if (pstore_done_valid) begin
      arrived_set[pstore_done_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
      arrived <= '0;
    end else begin
      present <= (present & ~clear_mask) | present_set;
      arrived <= (arrived & ~clear_mask) | arrived_set;
    end
  end

  // head pointer and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 16'd0;
      head_row_select <= 128'd1;
      credits <= 4'(CREDITS);
      read_lanes <= 4'd0;
      stream_recent <= 1'b0;
    end else begin
      head <= head_next;
      if (row_advance) begin
        head_row_select <= head_row_select_next;
      end
      credits <= credits - 4'(take_count) - 4'(bypass) + group_credit_return;
      read_lanes <= take_lanes;
      stream_recent <= |group_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_offset <= head_offset;
  end

  // banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_valid && (write_bank == 2'(b));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ctd_rf128x64 u_bank (
      .clk          (clk),
      .read_enable  (bank_read[b]),
      .read_addr    (bank_row[b]),
      .read_data    (bank_data[b]),
      .write_enable (bank_write[b]),
      .write_addr   (write_row),
      .write_data   (write_data)
    );
  end

  // group stream register
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
    end else if (read_in_flight) begin
      group_valid <= read_lanes[LANES-1:0];
    end else begin
      group_valid <= {{(LANES-1){1'b0}}, bypass};
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_entry[k] = bank_data[2'(k) + read_offset];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (read_in_flight) begin
        group_count[k*23 +: 23] <= lane_entry[k][22:0];
        group_slot[k*8 +: 8] <= lane_entry[k][30:23];
        group_bytes[k*6 +: 6] <= lane_entry[k][36:31];
        group_bypass[k] <= 1'b0;
      end else if (k == 0) begin
        group_count[22:0] <= header_count;
        group_slot[7:0] <= slot;
        group_bytes[5:0] <= header_bytes;
        group_bypass[0] <= header_count != 23'd0 && header_bytes != 6'd0;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(bank_read[b] && bank_write[b] && bank_row[b] == write_row))
          else $error("ctd_ring: bank %0d read and written at row %0d", b, write_row);
      end
      assert (head_row_select == (128'd1 << head[8:2]))
        else $error("ctd_ring: head row select out of step with the head");
      assert (!header_valid || (present_hit == present[header_seq[8:0]]))
        else $error("ctd_ring: present bit out of step for sequence %0d", header_seq);
      assert (!header_valid || (header_empty == (header_count == 23'd0)))
        else $error("ctd_ring: empty flag out of step for sequence %0d", header_seq);
      assert (!header_valid || (in_window == ((header_seq - head) < 16'd512) && stale == (header_seq - head) >= 16'h8000))
        else $error("ctd_ring: window test wrong for sequence %0d at head %0d", header_seq, head);
      assert (credits <= 4'(CREDITS))
        else $error("ctd_ring: group credits above %0d", CREDITS);
      assert (!pstore_done_valid || (present[pstore_done_index] && !arrived[pstore_done_index]))
        else $error("ctd_ring: payload done for ring entry %0d that is not waiting", pstore_done_index);
    end
  end

  // Unsigned compare written as a four-by-four tree. The plain operator is
  // built as a carry chain, which was the longest part of the take.
  function automatic logic less_than(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] bit_less;
    logic [15:0] bit_equal;
    logic [3:0]  nibble_less;
    logic [3:0]  nibble_equal;
    bit_less = ~a & b;
    bit_equal = ~(a ^ b);
    for (int n = 0; n < 4; n++) begin
      nibble_equal[n] = &bit_equal[4*n +: 4];
      nibble_less[n] = bit_less[4*n+3]
                       || (bit_equal[4*n+3] && bit_less[4*n+2])
                       || (bit_equal[4*n+3] && bit_equal[4*n+2] && bit_less[4*n+1])
                       || (bit_equal[4*n+3] && bit_equal[4*n+2] && bit_equal[4*n+1] && bit_less[4*n]);
    end
    less_than = nibble_less[3]
                || (nibble_equal[3] && nibble_less[2])
                || (nibble_equal[3] && nibble_equal[2] && nibble_less[1])
                || (nibble_equal[3] && nibble_equal[2] && nibble_equal[1] && nibble_less[0]);
  endfunction

endmodule
