// Kit cells for the mutant proofs
// The clock gate stays a black box, and the proof script moves the flops behind it onto
// clk with ENA | SE as their enable. The set/reset flop is modelled as sampled at the clock.

module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK) state <= D;

  assign QN = ~state;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;
  logic forced;

  assign forced = !RESETN ? 1'b0 : (!SETN ? 1'b1 : state);

  always_ff @(posedge CLK) state <= (!RESETN || !SETN) ? forced : D;

  assign QN = ~forced;

endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
