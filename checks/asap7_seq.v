// ASAP7 flops, scan flops, clock gates and latches for zero-delay netlist simulation
//
// The kit's UDP flops update in the active region, so in a zero-delay run a flop whose clock
// passes through more tree buffers than its scan neighbour's takes the neighbour's new value
// and the chain shifts twice. These models update in the nonblocking region and treat an edge
// involving X pessimistically. cells.py copies every module for each threshold voltage suffix.
`timescale 1ns/10ps

// behaviour
module asap7_flop #(parameter RISING = 1) (
  output reg QN,
  input      D,
  input      CLK
);
  wire clock = RISING ? CLK : ~CLK;

`ifdef VERILATOR
  always @(posedge clock)
    QN <= ~D;
`else
  reg last;

  // A clock that is already low at time 0 gives no event, so its level is read once.
  initial #0 last = clock;

  always @(clock) begin
    if (last === 1'b0 && clock === 1'b1)
      QN <= ~D;
    else if (last !== 1'b1 && clock !== 1'b0)
      QN <= (QN === ~D) ? QN : 1'bx;
    last = clock;
  end
`endif
endmodule

module asap7_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable;

`ifdef VERILATOR
  always_latch
    if (!CLK) enable = ENA | SE;
`else
  initial #0 if (CLK === 1'b0) enable = ENA | SE;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable <= ENA | SE;
    else if (CLK !== 1'b1)
      enable <= (enable === (ENA | SE)) ? enable : 1'bx;
  end
`endif

  assign GCLK = CLK & enable;
endmodule

module asap7_latch #(parameter HIGH = 1) (
  output reg Q,
  input      D,
  input      CLK
);
  wire open = HIGH ? CLK : ~CLK;

`ifdef VERILATOR
  always_latch
    if (open) Q = D;
`else
  initial #0 if (open === 1'b1) Q = D;

  always @(open or D) begin
    if (open === 1'b1)
      Q <= D;
    else if (open !== 1'b0)
      Q <= (Q === D) ? Q : 1'bx;
  end
`endif
endmodule

// flops
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop #(1) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop #(1) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop #(1) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop #(0) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop #(0) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop #(0) flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

// scan flops
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop #(1) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop #(1) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop #(1) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop #(1) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop #(0) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop #(0) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop #(0) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop #(0) flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

// clock gates
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// latches
module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  asap7_latch #(1) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  asap7_latch #(1) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  asap7_latch #(1) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  asap7_latch #(0) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  asap7_latch #(0) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  asap7_latch #(0) latch (.Q(Q), .D(D), .CLK(CLK));
endmodule
