// X check of the capim_td netlist after reset, idle inputs
`timescale 1ns/100fs

module xcheck_tb;

  localparam int CLUSTERS = 16;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int READY_WITHIN = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int APB_TIMEOUT = 20;
  // The ID register's reset value (Capim-TD interface, register table): 0x4354_0001 in the
  // base, 0x4354_0002 in the final drop; checks.mk passes the revision's value.
  parameter bit [31:0] ID_VALUE = 32'h4354_0001;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5333 clk = ~clk;

  int core_cycles = 0;
  always @(posedge clk) core_cycles++;

  // pclk starts off the core clock grid
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // idle inputs
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic exp_valid = 1'b0;
  logic [127:0] exp_data = '0;
  logic [CLUSTERS-1:0] cmp_valid = '0;
  logic [CLUSTERS*48-1:0] cmp_data = '0;
  logic ras_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs
  wire cmd_ready;
  wire exp_ready;
  wire [CLUSTERS-1:0] clu_valid;
  wire [CLUSTERS*96-1:0] clu_data;
  wire [CLUSTERS-1:0] cmp_ready;
  wire ras_valid;
  wire [255:0] ras_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  capim_td dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
    .exp_valid(exp_valid), .exp_ready(exp_ready), .exp_data(exp_data),
    .clu0_valid(clu_valid[0]), .clu0_data(clu_data[0*96 +: 96]),
    .clu1_valid(clu_valid[1]), .clu1_data(clu_data[1*96 +: 96]),
    .clu2_valid(clu_valid[2]), .clu2_data(clu_data[2*96 +: 96]),
    .clu3_valid(clu_valid[3]), .clu3_data(clu_data[3*96 +: 96]),
    .clu4_valid(clu_valid[4]), .clu4_data(clu_data[4*96 +: 96]),
    .clu5_valid(clu_valid[5]), .clu5_data(clu_data[5*96 +: 96]),
    .clu6_valid(clu_valid[6]), .clu6_data(clu_data[6*96 +: 96]),
    .clu7_valid(clu_valid[7]), .clu7_data(clu_data[7*96 +: 96]),
    .clu8_valid(clu_valid[8]), .clu8_data(clu_data[8*96 +: 96]),
    .clu9_valid(clu_valid[9]), .clu9_data(clu_data[9*96 +: 96]),
    .clu10_valid(clu_valid[10]), .clu10_data(clu_data[10*96 +: 96]),
    .clu11_valid(clu_valid[11]), .clu11_data(clu_data[11*96 +: 96]),
    .clu12_valid(clu_valid[12]), .clu12_data(clu_data[12*96 +: 96]),
    .clu13_valid(clu_valid[13]), .clu13_data(clu_data[13*96 +: 96]),
    .clu14_valid(clu_valid[14]), .clu14_data(clu_data[14*96 +: 96]),
    .clu15_valid(clu_valid[15]), .clu15_data(clu_data[15*96 +: 96]),
    .cmp0_valid(cmp_valid[0]), .cmp0_ready(cmp_ready[0]), .cmp0_data(cmp_data[0*48 +: 48]),
    .cmp1_valid(cmp_valid[1]), .cmp1_ready(cmp_ready[1]), .cmp1_data(cmp_data[1*48 +: 48]),
    .cmp2_valid(cmp_valid[2]), .cmp2_ready(cmp_ready[2]), .cmp2_data(cmp_data[2*48 +: 48]),
    .cmp3_valid(cmp_valid[3]), .cmp3_ready(cmp_ready[3]), .cmp3_data(cmp_data[3*48 +: 48]),
    .cmp4_valid(cmp_valid[4]), .cmp4_ready(cmp_ready[4]), .cmp4_data(cmp_data[4*48 +: 48]),
    .cmp5_valid(cmp_valid[5]), .cmp5_ready(cmp_ready[5]), .cmp5_data(cmp_data[5*48 +: 48]),
    .cmp6_valid(cmp_valid[6]), .cmp6_ready(cmp_ready[6]), .cmp6_data(cmp_data[6*48 +: 48]),
    .cmp7_valid(cmp_valid[7]), .cmp7_ready(cmp_ready[7]), .cmp7_data(cmp_data[7*48 +: 48]),
    .cmp8_valid(cmp_valid[8]), .cmp8_ready(cmp_ready[8]), .cmp8_data(cmp_data[8*48 +: 48]),
    .cmp9_valid(cmp_valid[9]), .cmp9_ready(cmp_ready[9]), .cmp9_data(cmp_data[9*48 +: 48]),
    .cmp10_valid(cmp_valid[10]), .cmp10_ready(cmp_ready[10]), .cmp10_data(cmp_data[10*48 +: 48]),
    .cmp11_valid(cmp_valid[11]), .cmp11_ready(cmp_ready[11]), .cmp11_data(cmp_data[11*48 +: 48]),
    .cmp12_valid(cmp_valid[12]), .cmp12_ready(cmp_ready[12]), .cmp12_data(cmp_data[12*48 +: 48]),
    .cmp13_valid(cmp_valid[13]), .cmp13_ready(cmp_ready[13]), .cmp13_data(cmp_data[13*48 +: 48]),
    .cmp14_valid(cmp_valid[14]), .cmp14_ready(cmp_ready[14]), .cmp14_data(cmp_data[14*48 +: 48]),
    .cmp15_valid(cmp_valid[15]), .cmp15_ready(cmp_ready[15]), .cmp15_data(cmp_data[15*48 +: 48]),
    .ras_valid(ras_valid), .ras_ready(ras_ready), .ras_data(ras_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // one-bit outputs, named for the report
  localparam int CONTROLS = 2 + 2 * CLUSTERS + 3;
  wire [CONTROLS-1:0] control = {cmd_ready, exp_ready, clu_valid, cmp_ready, ras_valid, apb_pready, apb_pslverr};

  function automatic string control_name(int index);
    int position = CONTROLS - 1 - index;
    if (position == 0) return "cmd_ready";
    if (position == 1) return "exp_ready";
    if (position < 2 + CLUSTERS) return $sformatf("clu%0d_valid", CLUSTERS - 1 - (position - 2));
    if (position < 2 + 2 * CLUSTERS) return $sformatf("cmp%0d_ready", CLUSTERS - 1 - (position - 2 - CLUSTERS));
    if (position == 2 + 2 * CLUSTERS) return "ras_valid";
    if (position == 3 + 2 * CLUSTERS) return "apb_pready";
    return "apb_pslverr";
  endfunction

  int errors = 0;
  bit [CONTROLS-1:0] reported = '0;
  bit checking = 1'b0;
  bit apb_done = 1'b0;
  int samples = 0;
  int clu_data_x = 0;
  int ras_data_x = 0;
  int prdata_x = 0;
  int scan_out_x = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("XCHECK ERROR t=%0t: %s", $time, message);
  endfunction

  // Outputs change on rising edges, so they are sampled on falling edges of clk.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int k = 0; k < CONTROLS; k++) begin
        if ($isunknown(control[k]) && !reported[k]) begin
          reported[k] = 1'b1;
          error($sformatf("%s is %b", control_name(k), control[k]));
        end
      end

      // Data may be X only while its valid is low.
      for (int n = 0; n < CLUSTERS; n++) begin
        if ($isunknown(clu_data[n*96 +: 96])) begin
          clu_data_x++;
          if (clu_valid[n] !== 1'b0) error($sformatf("clu%0d_data has X while clu%0d_valid is %b", n, n, clu_valid[n]));
        end
      end
      if ($isunknown(ras_data)) begin
        ras_data_x++;
        if (ras_valid !== 1'b0) error($sformatf("ras_data has X while ras_valid is %b", ras_valid));
      end
      if ($isunknown(apb_prdata)) begin
        prdata_x++;
        if (apb_done) error($sformatf("apb_prdata is %h after a completed access", apb_prdata));
      end
      if ($isunknown(scan_out)) scan_out_x++;
    end
  end

  // reset, idle and one read of ID
  initial begin : stimulus
    int cycles;

    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    wait (core_cycles >= CORE_RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
    checking = 1'b1;

    repeat (READY_WITHIN) @(negedge clk);
    if (cmd_ready !== 1'b1 || exp_ready !== 1'b1 || cmp_ready !== '1)
      error($sformatf("readies not high %0d cycles after reset: cmd %b exp %b cmp %b",
                      READY_WITHIN, cmd_ready, exp_ready, cmp_ready));
    repeat (IDLE_CYCLES - READY_WITHIN) @(negedge clk);

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    if (apb_pready !== 1'b1) error($sformatf("no apb_pready within %0d pclk cycles", APB_TIMEOUT));
    #1;
    if (apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE)
      error($sformatf("ID read gave %h, pslverr %b", apb_prdata, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done = 1'b1;
    repeat (20) @(negedge clk);

    $display("data X samples: clu_data %0d (valid low), ras_data %0d (valid low), apb_prdata %0d (before the first access), scan_out %0d (scan_en low)",
             clu_data_x, ras_data_x, prdata_x, scan_out_x);
    if (errors == 0 && samples > IDLE_CYCLES)
      $display("xcheck PASS: %0d one-bit outputs free of X over %0d clk cycles after reset, ID read %h",
               CONTROLS, samples, apb_prdata);
    else
      $display("xcheck FAIL: %0d errors over %0d clk cycles after reset", errors, samples);
    $finish;
  end

  initial begin
    #20000;
    $display("xcheck FAIL: time-out");
    $finish;
  end

endmodule
