// Payload store: slot k is row k of four 256 x 64 banks, payload bytes 8b to
// 8b+7 in bank b. A read takes all four banks and always wins, so export
// payload beats wait in a two-beat write buffer and are written, two banks at a
// time, in cycles with no read. The intake is held off by a registered ready.
module ctd_pstore (
  input  logic         clk,
  input  logic         rst,

  // export payload beats from ctd_intake
  input  logic         payload_write_valid,
  input  logic [7:0]   payload_write_slot,
  input  logic         payload_write_beat,
  input  logic [127:0] payload_write_data,
  input  logic         payload_write_last,
  input  logic [8:0]   payload_write_index,
  output logic         payload_write_ready,

  // reads from ctd_alloc
  input  logic         payload_read_valid,
  input  logic [7:0]   payload_read_slot,
  output logic [255:0] payload_read_data,

  // last beat of a result written
  output logic         pstore_done_valid,
  output logic [8:0]   pstore_done_index
);

  typedef struct packed {
    logic [7:0]   slot;
    logic         beat;
    logic [127:0] data;
    logic         last;
    logic [8:0]   index;
  } write_entry_t;

  write_entry_t buffer [2];
  logic [1:0]   buffer_count;
  write_entry_t incoming;
  write_entry_t current;
  logic         write_now;
  logic         from_buffer;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;
  logic         read_pending;

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_addr;
  logic [63:0]  bank_write_data [4];
  logic [63:0]  bank_read_data [4];

  assign incoming = '{
    slot:  payload_write_slot,
    beat:  payload_write_beat,
    data:  payload_write_data,
    last:  payload_write_last,
    index: payload_write_index
  };

  // write choice: oldest buffered beat, else the incoming one
  always_comb begin
    from_buffer = buffer_count != 2'd0;
    current = from_buffer ? buffer[0] : incoming;
    write_now = !payload_read_valid && (from_buffer || payload_write_valid);
    pop = write_now && from_buffer;
    push = payload_write_valid && !(write_now && !from_buffer);
    count_next = buffer_count + {1'b0, push} - {1'b0, pop};
  end

  // write buffer
  always_ff @(posedge clk) begin
    if (pop) begin
      buffer[0] <= buffer[1];
    end
    if (push && (count_next == 2'd1)) begin
      buffer[0] <= incoming;
    end
    if (push && (count_next == 2'd2)) begin
      buffer[1] <= incoming;
    end
  end

  // The beat registered in the intake this cycle lands here next cycle, so
  // ready leaves room for it as well as for one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      payload_write_ready <= 1'b0;
    end else begin
      buffer_count <= count_next;
      payload_write_ready <= (count_next + {1'b0, payload_write_ready}) <= 2'd1;
    end
  end

  // bank controls
  always_comb begin
    bank_addr = payload_read_valid ? payload_read_slot : current.slot;
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_now && (current.beat == b[1]);
      bank_enable[b] = payload_read_valid || bank_write[b];
      bank_write_data[b] = b[0] ? current.data[127:64] : current.data[63:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ctd_ram256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .addr       (bank_addr),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // read data two cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= payload_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      payload_read_data <= {bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};
    end
  end

  // completion report
  always_ff @(posedge clk) begin
    if (rst) begin
      pstore_done_valid <= 1'b0;
    end else begin
      pstore_done_valid <= write_now && current.last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && current.last) begin
      pstore_done_index <= current.index;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && (buffer_count == 2'd2) && !pop))
        else $error("ctd_pstore: write buffer overflow");
    end
  end

endmodule
