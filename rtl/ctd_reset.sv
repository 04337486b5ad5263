// Reset pipelines: rst_n and presetn registered, then a replicated tree with
// one leaf register per unit so that no reset net spans the die. Every core
// unit enters and leaves reset three clk cycles after the pin.
module ctd_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  output logic        rst_intake,
  output logic        rst_ring,
  output logic        rst_pstore,
  output logic        rst_alloc,
  output logic        rst_place,
  output logic        rst_xbar,
  output logic [15:0] rst_port,
  output logic        rst_psend_west,
  output logic        rst_psend_east,
  output logic [15:0] rst_cmpin,
  output logic        rst_score,
  output logic        rst_retire,
  output logic        rst_ctrl,
  output logic        core_in_reset,
  output logic        prst
);

  // The registers hold the active-low level and the outputs are inverted, so
  // a simulation that starts from all zeros holds every unit in reset until
  // the pipeline has filled, and no unit check runs on uninitialised state.
  // core_in_reset keeps its own register because it crosses into pclk.
  logic        run_pin;
  logic        run_centre;
  logic        run_west;
  logic        run_east;
  logic        run_intake;
  logic        run_ring;
  logic        run_pstore;
  logic        run_alloc;
  logic        run_place;
  logic        run_xbar;
  logic [15:0] run_port;
  logic        run_psend_west;
  logic        run_psend_east;
  logic [15:0] run_cmpin;
  logic        run_score;
  logic        run_retire;
  logic        run_ctrl;
  logic        apb_run_pin;
  logic        apb_run;

  // pin register
  always_ff @(posedge clk) begin
    run_pin <= rst_n;
  end

  // Synthesis would merge the replicated registers, which have equal inputs,
  // so their blocks carry keep.
  (* keep *)
  always_ff @(posedge clk) begin
    run_centre <= run_pin;
    run_west <= run_pin;
    run_east <= run_pin;
  end

  // centre leaves
  (* keep *)
  always_ff @(posedge clk) begin
    run_intake <= run_centre;
    run_ring <= run_centre;
    run_pstore <= run_centre;
    run_alloc <= run_centre;
    run_place <= run_centre;
    run_xbar <= run_centre;
    run_score <= run_centre;
    run_retire <= run_centre;
    run_ctrl <= run_centre;
    core_in_reset <= !run_centre;
  end

  // edge leaves, clusters 0-7 west and 8-15 east
  (* keep *)
  always_ff @(posedge clk) begin
    run_psend_west <= run_west;
    run_psend_east <= run_east;
  end

  for (genvar n = 0; n < 16; n++) begin : g_edge
    (* keep *)
    always_ff @(posedge clk) begin
      run_port[n] <= (n < 8) ? run_west : run_east;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      run_cmpin[n] <= (n < 8) ? run_west : run_east;
    end
  end

  assign rst_intake = !run_intake;
  assign rst_ring = !run_ring;
  assign rst_pstore = !run_pstore;
  assign rst_alloc = !run_alloc;
  assign rst_place = !run_place;
  assign rst_xbar = !run_xbar;
  assign rst_port = ~run_port;
  assign rst_psend_west = !run_psend_west;
  assign rst_psend_east = !run_psend_east;
  assign rst_cmpin = ~run_cmpin;
  assign rst_score = !run_score;
  assign rst_retire = !run_retire;
  assign rst_ctrl = !run_ctrl;

  // APB side
  always_ff @(posedge pclk) begin
    apb_run_pin <= presetn;
    apb_run <= apb_run_pin;
  end

  assign prst = !apb_run;

endmodule
