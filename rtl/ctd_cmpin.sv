// Completion port: input register, two-entry FIFO and head register
//
// A completion is taken into an input register at the edge, moves to the head
// register when the head is free and otherwise waits in a two-entry FIFO. The
// head register feeds the bank arbiters in the scoreboard, and the grant comes
// back one cycle later as a registered pop, which frees the head. cmp_ready is
// registered and is high only while the head and the FIFO hold at most one
// completion. A beat taken under ready finds at most two of those three places
// filled when it leaves the input register, so it fits however late the pop is.

module ctd_cmpin (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmp_valid,
  input  logic [47:0] cmp_data,
  output logic        cmp_ready,

  output logic        completion_valid,
  output logic [47:0] completion_data,
  output logic [7:0]  completion_bank,
  input  logic        completion_pop
);

  logic        input_valid;
  logic [47:0] input_data;

  logic [47:0] fifo_data [2];
  logic        fifo_read;
  logic        fifo_write;
  logic [1:0]  fifo_count;

  logic        head_free;
  logic        head_load;
  logic        load_ready;
  logic [7:0]  load_bank;
  logic        fifo_push;
  logic        fifo_pop;
  logic [1:0]  fifo_count_next;
  logic        head_valid_next;
  logic [47:0] head_data_next;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cmp_valid && cmp_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= cmp_data;
  end

  // Head and FIFO moves
  always_comb begin
    head_free = !completion_valid || completion_pop;
    load_ready = fifo_count != 2'd0 || input_valid;
    head_load = head_free && load_ready;
    fifo_pop = head_free && fifo_count != 2'd0;
    fifo_push = input_valid && !(head_free && fifo_count == 2'd0);
    fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    head_valid_next = head_load || (completion_valid && !completion_pop);
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read <= 1'b0;
      fifo_write <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_pop) begin
        fifo_read <= !fifo_read;
      end
      if (fifo_push) begin
        fifo_write <= !fifo_write;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // The write slot is free whenever the input register is full, so it is
  // written even when the completion goes straight to the head.
  always_ff @(posedge clk) begin
    if (input_valid) begin
      fifo_data[fifo_write] <= input_data;
    end
  end

  // Head register
  // The bank select is cleared with the head, so that the scoreboard can use
  // it as the request without gating it by the valid bit. The pop leaves a
  // register at the centre but still arrives late, after the wire across half
  // the die, so the head only chooses between its old value and a value
  // prepared from the FIFO and the input register.
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
      completion_bank <= 8'd0;
    end else if (head_free) begin
      completion_valid <= load_ready;
      completion_bank <= load_bank;
    end
  end

  // Head data
  always_comb begin
    if (fifo_count != 2'd0) begin
      head_data_next = fifo_data[fifo_read];
    end else begin
      head_data_next = input_data;
    end
    load_bank = load_ready ? 8'd1 << head_data_next[41:39] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      completion_data <= head_data_next;
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_ready <= 1'b0;
    end else begin
      cmp_ready <= ({1'b0, head_valid_next} + fifo_count_next) <= 2'd1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fifo_push && !fifo_pop && fifo_count == 2'd2))
        else $error("ctd_cmpin: completion FIFO overflow");
      assert (!input_valid || ({1'b0, completion_valid} + fifo_count) <= 2'd2)
        else $error("ctd_cmpin: completion taken without room behind the head");
      assert (!(completion_pop && !completion_valid))
        else $error("ctd_cmpin: pop of an empty head");
      assert (completion_valid == (completion_bank != 8'd0))
        else $error("ctd_cmpin: bank select out of step with the head");
    end
  end

endmodule
