// Retirement: batch-order release of completed slots to the raster output
//
// Every cycle the pointer selects the done bits of the eight slots that
// follow it, one per scoreboard bank, counts how many of them are done in a
// row, caps the count at the room left in the output queue, and moves on by
// that count. The banks are read in the same cycle. One cycle later the
// retired records enter the output queue, which is indexed by slot[3:0], and
// their credits and payload slots are returned. The raster output register
// takes up to four records from the queue whenever it is empty or taken.

module ctd_retire (
  input  logic             clk,
  input  logic             rst,

  input  logic [511:0]     done,
  output logic [7:0]       bank_read_enable,
  output logic [8*6-1:0]   bank_read_row,
  input  logic [8*64-1:0]  bank_read_data,
  output logic [7:0]       retire_valid,
  output logic [8*6-1:0]   retire_row,

  output logic             ras_valid,
  input  logic             ras_ready,
  output logic [255:0]     ras_data,

  output logic [16*4-1:0]  credit_return,
  output logic [7:0]       release_valid,
  output logic [8*8-1:0]   release_slot,
  output logic [3:0]       event_retired
);

  logic [8:0]   pointer;
  logic [4:0]   space;

  logic [63:0]  row_select [2];
  logic [7:0]   low_select;
  logic [5:0]   row;
  logic [5:0]   row_plus_one;
  logic [2:0]   low;
  logic [63:0]  row_plus_one_select [2];
  logic [7:0]   below_low;
  logic         space_reach;
  logic         row_advance;
  logic [7:0]   low_select_next;
  logic [63:0]  bank_done [8];
  logic [7:0]   current_done;
  logic [7:0]   next_done;
  logic [7:0]   window;
  logic [7:0]   space_mask;
  logic         running;
  logic [7:0]   run;
  logic [8:0]   step;
  logic [8:0]   pointer_next;
  logic [4:0]   space_keep;
  logic [4:0]   space_take;

  logic [7:0]   retire_mask;
  logic [8:0]   retire_base;
  logic [3:0]   retire_count;

  logic [34:0]  queue [16];
  logic [34:0]  column [4];
  logic [4:0]   queued;
  logic [8:0]   head_slot;
  logic [2:0]   taken;
  logic         load;
  logic [255:0] beat;
  logic [4:0]   queued_keep;
  logic [4:0]   queued_take;

  logic [3:0]   credit_next [16];

  logic         check_valid;
  logic [8:0]   check_pointer;
  logic [3:0]   check_count;
  logic         check_full;
  logic [3:0]   run_count;

  // Window of eight slots at the pointer
  always_comb begin
    row = pointer[8:3];
    row_plus_one = row + 6'd1;
    low = pointer[2:0];

    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 64; r++) begin
        bank_done[b][r] = done[r*8+b];
      end
      current_done[b] = (bank_done[b] & row_select[b/4]) != 64'd0;
      next_done[b] = (bank_done[b] & row_plus_one_select[b/4]) != 64'd0;
    end

    // Rotate into slot order, bank (low + k) for slot k
    for (int k = 0; k < 8; k++) begin
      window[k] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j + k < 8) begin
          window[k] = window[k] | (low_select[j] & current_done[(j+k)%8]);
        end else begin
          window[k] = window[k] | (low_select[j] & next_done[(j+k)%8]);
        end
      end
    end
  end

  // Bank reads
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (3'(b) >= low) begin
        bank_read_enable[b] = current_done[b];
        bank_read_row[b*6 +: 6] = row;
      end else begin
        bank_read_enable[b] = next_done[b];
        bank_read_row[b*6 +: 6] = row_plus_one;
      end
    end
  end

  // Leading done slots, capped by queue room
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      space_mask[k] = space > 5'(k);
    end

    running = 1'b1;
    for (int k = 0; k < 8; k++) begin
      running = running && window[k] && space_mask[k];
      run[k] = running;
    end

    step[0] = !run[0];
    for (int k = 1; k < 8; k++) begin
      step[k] = run[k-1] && !run[k];
    end
    step[8] = run[7];

    // The row advances when every slot from low to the end of the row retires.
    // This is taken straight from the bank done bits and the queue room, so
    // the 64 row select enables do not wait for the run.
    space_reach = 1'b0;
    for (int j = 0; j < 8; j++) begin
      below_low[j] = (low_select & ~((8'd2 << j) - 8'd1)) != 8'd0;
      space_reach = space_reach | (low_select[j] & (space > 5'(7 - j)));
    end
    row_advance = space_reach && ((current_done | below_low) == 8'hff);

    pointer_next = 9'd0;
    low_select_next = 8'd0;
    space_keep = 5'd0;
    space_take = 5'd0;
    for (int k = 0; k < 9; k++) begin
      pointer_next = pointer_next | ({9{step[k]}} & (pointer + 9'(k)));
      low_select_next = low_select_next | ({8{step[k]}} & ((low_select << (k % 8)) | (low_select >> ((8 - k % 8) % 8))));
      space_keep = space_keep | ({5{step[k]}} & (space - 5'(k)));
      space_take = space_take | ({5{step[k]}} & (space + {2'd0, taken} - 5'(k)));
    end
  end

  // Pointer and queue room
  // The pointer is also kept as one-hot row and bank selects, which feed the
  // done bit selection directly and keep decoders out of the loop. The row
  // selects are kept four times, for this and the next row and for each half
  // of the banks, so that each select bit drives only four banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 9'd0;
      for (int h = 0; h < 2; h++) begin
        row_select[h] <= 64'd1;
        row_plus_one_select[h] <= 64'd2;
      end
      low_select <= 8'd1;
      space <= 5'd16;
    end else begin
      pointer <= pointer_next;
      if (row_advance) begin
        for (int h = 0; h < 2; h++) begin
          row_select[h] <= row_plus_one_select[h];
          row_plus_one_select[h] <= {row_plus_one_select[h][62:0], row_plus_one_select[h][63]};
        end
      end
      low_select <= low_select_next;
      if (load) begin
        space <= space_take;
      end else begin
        space <= space_keep;
      end
    end
  end

  // Retired slots, one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_mask <= 8'd0;
    end else begin
      retire_mask <= run;
    end
  end

  always_ff @(posedge clk) begin
    retire_base <= pointer;
  end

  always_comb begin
    retire_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      retire_count = retire_count + {3'd0, retire_mask[k]};
    end

    for (int b = 0; b < 8; b++) begin
      retire_valid[b] = retire_mask[3'(b) - retire_base[2:0]];
      if (3'(b) >= retire_base[2:0]) begin
        retire_row[b*6 +: 6] = retire_base[8:3];
      end else begin
        retire_row[b*6 +: 6] = retire_base[8:3] + 6'd1;
      end
    end
  end

  // Output queue
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (retire_valid[e%8] && retire_row[(e%8)*6] == 1'(e/8)) begin
        queue[e] <= bank_read_data[(e%8)*64+19 +: 35];
      end
    end
  end

  // Credits and payload slots
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      credit_next[c] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        if (retire_valid[b] && bank_read_data[b*64+50 +: 4] == 4'(c)) begin
          credit_next[c] = credit_next[c] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
      release_valid <= 8'd0;
      event_retired <= 4'd0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        credit_return[c*4 +: 4] <= credit_next[c];
      end
      for (int b = 0; b < 8; b++) begin
        release_valid[b] <= retire_valid[b] && bank_read_data[b*64+49];
      end
      event_retired <= retire_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      release_slot[b*8 +: 8] <= bank_read_data[b*64+11 +: 8];
    end
  end

  // Raster beat from the queue head
  always_comb begin
    if (queued > 5'd4) begin
      taken = 3'd4;
    end else begin
      taken = queued[2:0];
    end

    // Pick one entry per slot[1:0] column, then rotate so that the oldest is record 0
    for (int q = 0; q < 4; q++) begin
      if (2'(q) >= head_slot[1:0]) begin
        column[q] = queue[{head_slot[3:2], 2'(q)}];
      end else begin
        column[q] = queue[{head_slot[3:2] + 2'd1, 2'(q)}];
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (queued > 5'(i)) begin
        beat[i*64 +: 64] = {1'b1, head_slot + 9'(i), column[head_slot[1:0] + 2'(i)], 19'd0};
      end else begin
        beat[i*64 +: 64] = 64'd0;
      end
    end

    queued_keep = queued + {1'b0, retire_count};
    queued_take = queued - {2'd0, taken} + {1'b0, retire_count};
  end

  // ras_ready goes straight to the load enable, so that a beat can leave every cycle
  assign load = !ras_valid || ras_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ras_valid <= 1'b0;
      queued <= 5'd0;
      head_slot <= 9'd0;
    end else begin
      if (load) begin
        ras_valid <= queued != 5'd0;
        queued <= queued_take;
        head_slot <= head_slot + {6'd0, taken};
      end else begin
        queued <= queued_keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ras_data <= beat;
    end
  end

  // Checks
  always_comb begin
    run_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      run_count = run_count + {3'd0, run[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= 1'b1;
    end
    check_pointer <= pointer;
    check_count <= run_count;
    check_full <= window == 8'hff && space >= 5'd8;
  end

  always_ff @(posedge clk) begin
    if (!rst && check_valid) begin
      assert (pointer == check_pointer + 9'(check_count))
        else $error("ctd_retire: pointer %0d did not advance by %0d from %0d", pointer, check_count, check_pointer);
      assert (!check_full || pointer == check_pointer + 9'd8)
        else $error("ctd_retire: pointer did not advance by eight from %0d", check_pointer);
      assert (5'd16 - 5'(pointer - head_slot) == space)
        else $error("ctd_retire: queue room %0d out of step", space);
      assert (row_select[0] == 64'd1 << pointer[8:3] && low_select == 8'd1 << pointer[2:0]
              && row_select[1] == row_select[0] && row_plus_one_select[1] == row_plus_one_select[0]
              && row_plus_one_select[0] == {row_select[0][62:0], row_select[0][63]})
        else $error("ctd_retire: one-hot pointer out of step at %0d", pointer);
    end
  end

endmodule
