// Cluster port: a four-batch queue and the output register. Payload beats
// from the edge sender take the output register first. A batch with
// payload_sent waits at the head until its payload delivery has been counted.
module ctd_port (
  input  logic        clk,
  input  logic        rst,

  // batch from the crossbar
  input  logic        batch_valid,
  input  logic [95:0] batch_beat,

  // payload beat from the edge sender
  input  logic        payload_valid,
  input  logic        payload_last,
  input  logic [95:0] payload_beat,

  // queue pop, to ctd_place
  output logic        queue_pop,

  // cluster port
  output logic        clu_valid,
  output logic [95:0] clu_data
);

  // batch beats carry bits 93:8 only; the kind and reserved bits are zero
  logic [85:0] queue [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  delivered;
  logic        head_marked;
  logic        head_ready;
  logic        pop;

  assign head_marked = queue[head][67];
  assign head_ready = (count != 3'd0) && (!head_marked || delivered != 3'd0);
  assign pop = !payload_valid && head_ready;

  // queue
  always_ff @(posedge clk) begin
    if (batch_valid) begin
      queue[tail] <= batch_beat[93:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (batch_valid) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, batch_valid} - {2'd0, pop};
    end
  end

  // delivered payload count
  always_ff @(posedge clk) begin
    if (rst) begin
      delivered <= 3'd0;
    end else if (payload_valid && payload_last) begin
      delivered <= delivered + 3'd1;
    end else if (pop && head_marked) begin
      delivered <= delivered - 3'd1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      clu_valid <= 1'b0;
      queue_pop <= 1'b0;
    end else begin
      clu_valid <= payload_valid || head_ready;
      queue_pop <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_valid) begin
      clu_data <= payload_beat;
    end else if (head_ready) begin
      clu_data <= {2'd0, queue[head], 8'd0};
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && head_marked && delivered == 3'd0))
        else $error("ctd_port: marked batch left before its payload");
      assert (!(batch_valid && count == 3'd4 && !pop))
        else $error("ctd_port: queue overflow");
    end
  end

endmodule
