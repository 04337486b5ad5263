// Completion scoreboard: eight banks of 64 batch records with issued and done vectors
//
// Batch slot i is kept in bank i[2:0] at row i[8:3]. Each bank has a
// round-robin arbiter over the 16 completion heads whose slot falls in that
// bank, and the grant takes the head into the bank's write register and pops
// it one cycle later. In the next cycle the write register is checked against
// the issued and done bits and either written to the bank, which sets its done
// bit, or dropped and counted as an error. The retirement side reads the done
// vector, reads the banks and clears the bits of the slots that it has retired.

module ctd_score #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [LANES-1:0]   issue_valid,
  input  logic [LANES*9-1:0] issue_slot,

  input  logic [15:0]        completion_valid,
  input  logic [16*48-1:0]   completion_data,
  input  logic [16*8-1:0]    completion_bank,
  output logic [15:0]        completion_pop,

  output logic [511:0]       done,

  input  logic [7:0]         bank_read_enable,
  input  logic [8*6-1:0]     bank_read_row,
  output logic [8*64-1:0]    bank_read_data,

  input  logic [7:0]         retire_valid,
  input  logic [8*6-1:0]     retire_row,

  output logic [3:0]         event_completion_error
);

  logic [511:0] issued;

  logic [15:0]  request [8];
  logic [15:0]  grant [8];
  logic [15:0]  priority_mask [8];
  logic [15:0]  masked_request [8];
  logic [15:0]  masked_lower [8];
  logic [15:0]  request_lower [8];
  logic [7:0]   masked_any;
  logic [15:0]  masked_first [8];
  logic [15:0]  request_first [8];
  logic [47:0]  masked_data [8];
  logic [47:0]  request_data [8];
  logic [47:0]  granted_data [8];
  logic [15:0]  granted;

  logic [7:0]   write_valid;
  logic [5:0]   write_row [8];
  logic [3:0]   write_port [8];
  logic [38:0]  write_fields [8];
  logic [7:0]   write_ok;
  logic [63:0]  write_word [8];

  logic [7:0]   issue_bank_valid;
  logic [5:0]   issue_bank_row [8];
  logic [511:0] retire_hit;
  logic [511:0] write_hit;
  logic [511:0] issue_hit;
  logic [511:0] issued_next;
  logic [511:0] done_next;
  logic [3:0]   error_count;

  // Bank arbiters
  // The bank select of an empty head is zero, so it needs no valid bit. A
  // granted head is still at the edge in the next cycle, when its pop arrives,
  // so a port is masked while its pop is high to avoid taking it twice.
  // Both candidates of the round robin select their data before the choice
  // between them, which keeps the grant out of the data path.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 16; p++) begin
        request[b][p] = completion_bank[p*8+b] && !completion_pop[p];
      end
      masked_request[b] = request[b] & priority_mask[b];

      masked_lower[b][0] = 1'b0;
      request_lower[b][0] = 1'b0;
      for (int p = 1; p < 16; p++) begin
        masked_lower[b][p] = masked_lower[b][p-1] || masked_request[b][p-1];
        request_lower[b][p] = request_lower[b][p-1] || request[b][p-1];
      end

      masked_any[b] = masked_request[b] != 16'd0;
      masked_first[b] = masked_request[b] & ~masked_lower[b];
      request_first[b] = request[b] & ~request_lower[b];
      grant[b] = masked_any[b] ? masked_first[b] : request_first[b];

      masked_data[b] = 48'd0;
      request_data[b] = 48'd0;
      for (int p = 0; p < 16; p++) begin
        masked_data[b] = masked_data[b] | ({48{masked_first[b][p]}} & completion_data[p*48 +: 48]);
        request_data[b] = request_data[b] | ({48{request_first[b][p]}} & completion_data[p*48 +: 48]);
      end
      granted_data[b] = masked_any[b] ? masked_data[b] : request_data[b];
    end

    granted = 16'd0;
    for (int b = 0; b < 8; b++) begin
      granted = granted | grant[b];
    end
  end

  // Pops
  // The grant is registered at the centre to keep the edge heads out of the
  // arbitration loop. A port's head can then be taken every other cycle at most.
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_pop <= 16'd0;
    end else begin
      completion_pop <= granted;
    end
  end

  // Priority moves past the granted port
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        priority_mask[b] <= 16'd0;
      end else if (request[b] != 16'd0) begin
        for (int p = 0; p < 16; p++) begin
          priority_mask[b][p] <= (grant[b] & ((16'd1 << p) - 16'd1)) != 16'd0;
        end
      end
    end
  end

  // Write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        write_valid[b] <= request[b] != 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (request[b] != 16'd0) begin
        write_row[b] <= granted_data[b][47:42];
        write_fields[b] <= granted_data[b][38:0];
        for (int p = 0; p < 16; p++) begin
          if (grant[b][p]) begin
            write_port[b] <= 4'(p);
          end
        end
      end
    end
  end

  // Completion check
  // Word: port [53:50], completion bits 30:0 at [49:19], payload slot [18:11]
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_ok[b] = write_valid[b] && issued[{write_row[b], 3'(b)}] && !done[{write_row[b], 3'(b)}];
      write_word[b] = {10'd0, write_port[b], write_fields[b][30:0], write_fields[b][38:31], 11'd0};
    end
  end

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    ctd_rf64x64 u_bank (
      .clk          (clk),
      .read_enable  (bank_read_enable[b]),
      .read_addr    (bank_read_row[b*6 +: 6]),
      .read_data    (bank_read_data[b*64 +: 64]),
      .write_enable (write_ok[b]),
      .write_addr   (write_row[b]),
      .write_data   (write_word[b])
    );
  end

  // Issued slots by bank
  // The slots of one cycle are consecutive, so each bank takes at most one of them.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      issue_bank_valid[b] = 1'b0;
      issue_bank_row[b] = 6'd0;
      for (int l = 0; l < LANES; l++) begin
        if (issue_valid[l] && issue_slot[l*9 +: 3] == 3'(b)) begin
          issue_bank_valid[b] = 1'b1;
          issue_bank_row[b] = issue_bank_row[b] | issue_slot[l*9+3 +: 6];
        end
      end
    end
  end

  // Issued and done vectors
  // Retired slots are cleared one cycle after the pointer has passed them. The
  // window never covers them again in that cycle, and a late duplicate still
  // finds done set and is dropped.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 64; r++) begin
        retire_hit[r*8+b] = retire_valid[b] && retire_row[b*6 +: 6] == 6'(r);
        write_hit[r*8+b] = write_ok[b] && write_row[b] == 6'(r);
        issue_hit[r*8+b] = issue_bank_valid[b] && issue_bank_row[b] == 6'(r);
      end
    end
    issued_next = (issued & ~retire_hit) | issue_hit;
    done_next = (done & ~retire_hit) | write_hit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 512'd0;
      done <= 512'd0;
    end else begin
      issued <= issued_next;
      done <= done_next;
    end
  end

  // Dropped completions
  always_comb begin
    error_count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      error_count = error_count + {3'd0, write_valid[b] && !write_ok[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_completion_error <= 4'd0;
    end else begin
      event_completion_error <= error_count;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        for (int m = l + 1; m < LANES; m++) begin
          assert (!(issue_valid[l] && issue_valid[m] && issue_slot[l*9 +: 3] == issue_slot[m*9 +: 3]))
            else $error("ctd_score: issue lanes %0d and %0d share a bank", l, m);
        end
      end
      for (int p = 0; p < 16; p++) begin
        assert (completion_valid[p] == (completion_bank[p*8 +: 8] != 8'd0))
          else $error("ctd_score: completion head %0d with bank select %b", p, completion_bank[p*8 +: 8]);
        assert (!(completion_pop[p] && granted[p]))
          else $error("ctd_score: head of port %0d granted again before its pop", p);
      end
      for (int b = 0; b < 8; b++) begin
        assert (!(bank_read_enable[b] && write_ok[b] && bank_read_row[b*6 +: 6] == write_row[b]))
          else $error("ctd_score: bank %0d read and written at row %0d", b, write_row[b]);
        assert (!retire_valid[b] || (issued[{retire_row[b*6 +: 6], 3'(b)}] && done[{retire_row[b*6 +: 6], 3'(b)}]))
          else $error("ctd_score: retired slot %0d not issued and done", {retire_row[b*6 +: 6], 3'(b)});
      end
    end
  end

endmodule
