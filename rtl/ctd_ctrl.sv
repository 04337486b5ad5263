// APB completer and the configuration, status and counter registers. An APB
// access is handed from pclk to clk by a four-phase request and acknowledge
// pair through ctd_sync, while address, write data and read data sit in hold
// registers that cross unsynchronized and are only sampled once the handshake
// says they are stable. The registers themselves live in clk.
module ctd_ctrl #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        prst,
  input  logic        core_in_reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // configuration
  output logic        cfg_pause,
  output logic [15:0] cfg_cluster_enable,
  input  logic [95:0] credit_count,

  // events
  input  logic        event_draw,
  input  logic        event_result,
  input  logic        event_result_error,
  input  logic        event_bad_length,
  input  logic [2:0]  event_issued,
  input  logic [3:0]  event_retired,
  input  logic [3:0]  event_completion_error
);

  localparam logic [31:0] BLOCK_ID = 32'h4354_0001;

  // APB side, pclk
  logic        apb_request;
  logic [9:0]  apb_addr_hold;
  logic        apb_write_hold;
  logic [15:0] apb_wdata_hold;
  logic        apb_acknowledge;
  logic        apb_core_in_reset;
  logic        apb_start;

  // core side, clk
  logic        core_request;
  logic        core_acknowledge;
  logic        core_busy;
  logic [9:0]  core_addr;
  logic        core_write;
  logic [15:0] core_wdata;
  logic [31:0] core_rdata_hold;
  logic        core_error_hold;
  logic [31:0] read_data;
  logic        read_error;
  logic        write_status;
  logic        write_control;
  logic        write_enable_reg;

  // registers
  logic [2:0]  status;
  logic [2:0]  status_set;
  logic [31:0] count_draws;
  logic [31:0] count_results;
  logic [31:0] count_issued;
  logic [31:0] count_retired;
  logic [31:0] count_completion_errors;
  logic [31:0] count_result_errors;
  logic        draw_event;
  logic        result_event;
  logic        result_error_event;
  logic        bad_length_event;
  logic [2:0]  issued_event;
  logic [3:0]  retired_event;
  logic [3:0]  completion_error_event;

  // crossings
  ctd_sync #(.WIDTH(2)) u_sync_apb (
    .clk (pclk),
    .d   ({core_acknowledge, core_in_reset}),
    .q   ({apb_acknowledge, apb_core_in_reset})
  );

  ctd_sync #(.WIDTH(1)) u_sync_core (
    .clk (clk),
    .d   (apb_request),
    .q   (core_request)
  );

  // APB completer
  // A new request waits for the acknowledge of the previous one to fall, also
  // after presetn. While the core is in reset every access ends at once with
  // an error and the request is withdrawn.
  assign apb_start = apb_psel && apb_penable && !apb_pready && !apb_request && !apb_acknowledge && !apb_core_in_reset;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (apb_psel && apb_penable && !apb_pready && apb_core_in_reset) begin
        apb_request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (apb_request && apb_acknowledge) begin
        apb_request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= core_error_hold;
      end else if (apb_start) begin
        apb_request <= 1'b1;
      end else if (apb_core_in_reset) begin
        apb_request <= 1'b0;
      end
    end
  end

  // The hold registers have no reset, so a request already made before
  // presetn still sees its own address and data.
  always_ff @(posedge pclk) begin
    if (apb_start) begin
      apb_addr_hold <= apb_paddr[11:2];
      apb_write_hold <= apb_pwrite;
      apb_wdata_hold <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_psel && apb_penable && !apb_pready && apb_core_in_reset) begin
      apb_prdata <= 32'd0;
    end else if (apb_request && apb_acknowledge) begin
      apb_prdata <= core_rdata_hold;
    end
  end

  // core side of the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      core_busy <= core_request && !core_acknowledge && !core_busy;
      if (core_busy) begin
        core_acknowledge <= 1'b1;
      end else if (!core_request) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // The hold registers are copied when the synchronized request rises. They
  // were loaded with the request and have been stable for two clk cycles.
  always_ff @(posedge clk) begin
    if (core_request && !core_acknowledge && !core_busy) begin
      core_addr <= apb_addr_hold;
      core_write <= apb_write_hold;
      core_wdata <= apb_wdata_hold;
    end
  end

  // register read
  always_comb begin
    read_data = 32'd0;
    read_error = 1'b0;
    case (core_addr)
      10'h000: read_data = BLOCK_ID;
      10'h001: read_data = {31'd0, cfg_pause};
      10'h002: read_data = {16'd0, cfg_cluster_enable};
      10'h003: read_data = {29'd0, status};
      10'h004: read_data = 32'(LANES);
      10'h008: read_data = count_draws;
      10'h009: read_data = count_results;
      10'h00A: read_data = count_issued;
      10'h00B: read_data = count_retired;
      10'h00C: read_data = count_completion_errors;
      10'h00D: read_data = count_result_errors;
      default: begin
        if (core_addr[9:4] == 6'h01) begin
          read_data = {26'd0, credit_count[core_addr[3:0]*6 +: 6]};
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_busy) begin
      core_rdata_hold <= core_write ? 32'd0 : read_data;
      core_error_hold <= read_error;
    end
  end

  // register write
  always_comb begin
    write_control = core_busy && core_write && (core_addr == 10'h001);
    write_enable_reg = core_busy && core_write && (core_addr == 10'h002);
    write_status = core_busy && core_write && (core_addr == 10'h003);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pause <= 1'b0;
      cfg_cluster_enable <= 16'hFFFF;
    end else begin
      if (write_control) begin
        cfg_pause <= core_wdata[0];
      end
      if (write_enable_reg) begin
        cfg_cluster_enable <= core_wdata[15:0];
      end
    end
  end

  // events, registered where they arrive
  always_ff @(posedge clk) begin
    if (rst) begin
      draw_event <= 1'b0;
      result_event <= 1'b0;
      result_error_event <= 1'b0;
      bad_length_event <= 1'b0;
      issued_event <= 3'd0;
      retired_event <= 4'd0;
      completion_error_event <= 4'd0;
    end else begin
      draw_event <= event_draw;
      result_event <= event_result;
      result_error_event <= event_result_error;
      bad_length_event <= event_bad_length;
      issued_event <= event_issued;
      retired_event <= event_retired;
      completion_error_event <= event_completion_error;
    end
  end

  // status, a new error wins over the clear
  always_comb begin
    status_set[0] = completion_error_event != 4'd0;
    status_set[1] = result_error_event;
    status_set[2] = bad_length_event;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 3'd0;
    end else if (write_status) begin
      status <= (status & ~core_wdata[2:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // counters
  // A length above 32 counts on its own, also on a duplicate or stale result.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_draws <= 32'd0;
      count_results <= 32'd0;
      count_issued <= 32'd0;
      count_retired <= 32'd0;
      count_completion_errors <= 32'd0;
      count_result_errors <= 32'd0;
    end else begin
      count_draws <= count_draws + 32'(draw_event);
      count_results <= count_results + 32'(result_event);
      count_issued <= count_issued + 32'(issued_event);
      count_retired <= count_retired + 32'(retired_event);
      count_completion_errors <= count_completion_errors + 32'(completion_error_event);
      count_result_errors <= count_result_errors + 32'(result_error_event) + 32'(bad_length_event);
    end
  end

endmodule
