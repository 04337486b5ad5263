// Scan flush of the capim_td netlist: every chain shifts 0011 and its own marker
`timescale 1ns/100fs

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int APB_CHAIN = 15;
  localparam int FILL_BITS = 64;
  localparam int MARKER_BITS = 32;
  localparam int TAIL_BITS = 32;
  localparam int STREAM_BITS = FILL_BITS + MARKER_BITS + TAIL_BITS;
  localparam int UNTRACED_LENGTH = 4096;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Functional inputs are held at zero, resets released; none of them matter in shift.
  capim_td dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .cmd_valid(1'b0), .cmd_ready(), .cmd_data(128'd0),
    .exp_valid(1'b0), .exp_ready(), .exp_data(128'd0),
    .clu0_valid(), .clu0_data(), .clu1_valid(), .clu1_data(), .clu2_valid(), .clu2_data(),
    .clu3_valid(), .clu3_data(), .clu4_valid(), .clu4_data(), .clu5_valid(), .clu5_data(),
    .clu6_valid(), .clu6_data(), .clu7_valid(), .clu7_data(), .clu8_valid(), .clu8_data(),
    .clu9_valid(), .clu9_data(), .clu10_valid(), .clu10_data(), .clu11_valid(), .clu11_data(),
    .clu12_valid(), .clu12_data(), .clu13_valid(), .clu13_data(), .clu14_valid(), .clu14_data(),
    .clu15_valid(), .clu15_data(),
    .cmp0_valid(1'b0), .cmp0_ready(), .cmp0_data(48'd0), .cmp1_valid(1'b0), .cmp1_ready(), .cmp1_data(48'd0),
    .cmp2_valid(1'b0), .cmp2_ready(), .cmp2_data(48'd0), .cmp3_valid(1'b0), .cmp3_ready(), .cmp3_data(48'd0),
    .cmp4_valid(1'b0), .cmp4_ready(), .cmp4_data(48'd0), .cmp5_valid(1'b0), .cmp5_ready(), .cmp5_data(48'd0),
    .cmp6_valid(1'b0), .cmp6_ready(), .cmp6_data(48'd0), .cmp7_valid(1'b0), .cmp7_ready(), .cmp7_data(48'd0),
    .cmp8_valid(1'b0), .cmp8_ready(), .cmp8_data(48'd0), .cmp9_valid(1'b0), .cmp9_ready(), .cmp9_data(48'd0),
    .cmp10_valid(1'b0), .cmp10_ready(), .cmp10_data(48'd0), .cmp11_valid(1'b0), .cmp11_ready(), .cmp11_data(48'd0),
    .cmp12_valid(1'b0), .cmp12_ready(), .cmp12_data(48'd0), .cmp13_valid(1'b0), .cmp13_ready(), .cmp13_data(48'd0),
    .cmp14_valid(1'b0), .cmp14_ready(), .cmp14_data(48'd0), .cmp15_valid(1'b0), .cmp15_ready(), .cmp15_data(48'd0),
    .ras_valid(), .ras_ready(1'b1), .ras_data(),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // chain table from the trace: bit 20 inverting, bits 19:0 length, zero if untraced
  logic [23:0] table_word [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  bit traced [CHAINS];

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];
  int measured [CHAINS];
  logic [MARKER_BITS-1:0] window [CHAINS];

  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return 32'hB38E_C5A1 ^ (chain * 32'h0101_0101);
  endfunction

  // stream: 0011 repeated, the chain's marker, then 0011 again
  function automatic logic stream_bit(int chain, int index);
    logic [MARKER_BITS-1:0] code;
    if (index < FILL_BITS || index >= FILL_BITS + MARKER_BITS)
      return index % 4 >= 2;
    code = marker(chain);
    return code[MARKER_BITS - 1 - (index - FILL_BITS)];
  endfunction

  // One chain group shifts on its clock while the other clock stays low. The bit for edge k is
  // set up on the falling edge before it, and scan_out is read on the falling edge after it.
  task automatic shift(input bit apb, input int edges);
    for (int k = 0; k < edges; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == APB_CHAIN) == apb) scan_in[chain] = stream_bit(chain, k);
      end
      if (apb) begin
        #5.0 pclk = 1'b1;
        #5.0 pclk = 1'b0;
      end else begin
        #0.5333 clk = 1'b1;
        #0.5333 clk = 1'b0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == APB_CHAIN) == apb) observe(chain, k);
      end
    end
  endtask

  task automatic observe(input int chain, input int edge_index);
    logic seen;
    int index;
    seen = scan_out[chain];
    window[chain] = {window[chain][MARKER_BITS-2:0], seen};
    if (measured[chain] < 0 && (window[chain] === marker(chain) || window[chain] === ~marker(chain)))
      measured[chain] = edge_index - (FILL_BITS + MARKER_BITS - 1) + 1;
    if (!traced[chain]) return;
    index = edge_index - length[chain] + 1;
    if (index < 0 || index >= STREAM_BITS) return;
    compared[chain]++;
    if ($isunknown(seen)) begin
      unknowns[chain]++;
      if (unknowns[chain] == 1) $display("chain %0d: scan_out is %b at edge %0d", chain, seen, edge_index);
    end else if (seen !== (stream_bit(chain, index) ^ inverting[chain])) begin
      mismatches[chain]++;
      if (mismatches[chain] == 1)
        $display("chain %0d: first mismatch at edge %0d (stream bit %0d)", chain, edge_index, index);
    end
  endtask

  int failed = 0;

  task automatic report(input int chain);
    string verdict;
    bit good;
    good = traced[chain] && mismatches[chain] == 0 && unknowns[chain] == 0 &&
           compared[chain] == STREAM_BITS && measured[chain] == length[chain];
    verdict = good ? "PASS" : "FAIL";
    if (!good) failed++;
    $display("chain %2d %-4s length %5d traced, %5d by marker, %s, %0d compared, %0d mismatches, %0d X: %s",
             chain, chain == APB_CHAIN ? "pclk" : "clk", length[chain], measured[chain],
             inverting[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain], unknowns[chain], verdict);
  endtask

  initial begin
    int longest [2];
    string table_file;

    if (!$value$plusargs("chains=%s", table_file)) table_file = "chains.mem";
    $readmemh(table_file, table_word);
    longest = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_word[chain])) begin
        $display("scan flush FAIL: no chain table in %s", table_file);
        $finish;
      end
      length[chain] = table_word[chain][19:0];
      inverting[chain] = table_word[chain][20];
      traced[chain] = length[chain] > 0;
      measured[chain] = -1;
      window[chain] = '0;
      if (chain == APB_CHAIN) longest[1] = traced[chain] ? length[chain] : UNTRACED_LENGTH;
      else longest[0] = traced[chain] && longest[0] < length[chain] ? length[chain] : longest[0];
    end

    // An untraced chain is shifted long enough for its marker to show its length.
    for (int chain = 0; chain < APB_CHAIN; chain++)
      if (!traced[chain]) longest[0] = UNTRACED_LENGTH;

    #1;
    shift(1'b0, longest[0] + STREAM_BITS);
    shift(1'b1, longest[1] + STREAM_BITS);

    for (int chain = 0; chain < CHAINS; chain++) report(chain);
    if (failed == 0)
      $display("scan flush PASS: %0d chains, longest %0d, every one as traced", CHAINS, longest[0]);
    else
      $display("scan flush FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
