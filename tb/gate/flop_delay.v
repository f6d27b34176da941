`timescale 1ns / 1ps

// The kit models switch in zero time, so a flop on a deeper branch of the zero-delay clock tree could
// take the new value of the flop before it. The simulations rename every kit flop to its twin here,
// which adds 20 ps from clock to output.

module DFFASRHQNx1_ASAP7_75t_R_delayed (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  wire settled;
  DFFASRHQNx1_ASAP7_75t_R flop (.QN(settled), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module DFFHQNx1_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire settled;
  DFFHQNx1_ASAP7_75t_R flop (.QN(settled), .D(D), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module DFFHQNx2_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire settled;
  DFFHQNx2_ASAP7_75t_R flop (.QN(settled), .D(D), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module DFFHQNx3_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire settled;
  DFFHQNx3_ASAP7_75t_R flop (.QN(settled), .D(D), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module DFFHQx4_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;
  wire settled;
  DFFHQx4_ASAP7_75t_R flop (.Q(settled), .D(D), .CLK(CLK));
  assign #0.02 Q = settled;
endmodule

module DFFLQNx1_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire settled;
  DFFLQNx1_ASAP7_75t_R flop (.QN(settled), .D(D), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module DFFLQNx2_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire settled;
  DFFLQNx2_ASAP7_75t_R flop (.QN(settled), .D(D), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module DFFLQNx3_ASAP7_75t_R_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire settled;
  DFFLQNx3_ASAP7_75t_R flop (.QN(settled), .D(D), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module DFFLQx4_ASAP7_75t_R_delayed (Q, D, CLK);
  output Q;
  input D, CLK;
  wire settled;
  DFFLQx4_ASAP7_75t_R flop (.Q(settled), .D(D), .CLK(CLK));
  assign #0.02 Q = settled;
endmodule

module SDFHx1_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire settled;
  SDFHx1_ASAP7_75t_R flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module SDFHx2_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire settled;
  SDFHx2_ASAP7_75t_R flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module SDFHx3_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire settled;
  SDFHx3_ASAP7_75t_R flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module SDFHx4_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire settled;
  SDFHx4_ASAP7_75t_R flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module SDFLx1_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire settled;
  SDFLx1_ASAP7_75t_R flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module SDFLx2_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire settled;
  SDFLx2_ASAP7_75t_R flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module SDFLx3_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire settled;
  SDFLx3_ASAP7_75t_R flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule

module SDFLx4_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire settled;
  SDFLx4_ASAP7_75t_R flop (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = settled;
endmodule
