`timescale 1ns/10ps

// Stateful kit cells with a clock-to-output delay. The clock tree runs without delay, so a
// flop on a late branch would otherwise take the value that its neighbour has just launched.
// The functions use the kit's own primitives.

`define CELL_DELAY 0.1

// FLOPS
module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  reg notifier;
  wire data, clear, state;
  buf (data, D);
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
  not #(`CELL_DELAY) (Q_N, state);
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  reg notifier;
  wire data, clear, state;
  buf (data, D);
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
  not #(`CELL_DELAY) (Q_N, state);
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg notifier;
  wire data, clear, state;
  buf (data, D);
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg notifier;
  wire data, clear, state;
  buf (data, D);
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  reg notifier;
  wire data, clear, state;
  ihp_mux2 (data, D, SCD, SCE);
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
  not #(`CELL_DELAY) (Q_N, state);
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  reg notifier;
  wire data, clear, state;
  ihp_mux2 (data, D, SCD, SCE);
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
  not #(`CELL_DELAY) (Q_N, state);
endmodule

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg notifier;
  wire data, clear, state;
  ihp_mux2 (data, D, SCD, SCE);
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg notifier;
  wire data, clear, state;
  ihp_mux2 (data, D, SCD, SCE);
  not (clear, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
endmodule

module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE, SET_B;
  reg notifier;
  wire data, clear, preset, state;
  ihp_mux2 (data, D, SCD, SCE);
  not (clear, RESET_B);
  not (preset, SET_B);
  ihp_dff_sr_1 (state, notifier, CLK, data, preset, clear, 1'b0);
  buf #(`CELL_DELAY) (Q, state);
  not #(`CELL_DELAY) (Q_N, state);
endmodule

// LATCHES
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D, GATE_N, RESET_B;
  reg notifier;
  wire enable, clear, state;
  not (enable, GATE_N);
  not (clear, RESET_B);
  ihp_latch_r (state, notifier, enable, D, clear);
  buf #(`CELL_DELAY) (Q, state);
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q, Q_N;
  input D, GATE_N, RESET_B;
  reg notifier;
  wire enable, clear, state;
  not (enable, GATE_N);
  not (clear, RESET_B);
  ihp_latch_r (state, notifier, enable, D, clear);
  buf #(`CELL_DELAY) (Q, state);
  not #(`CELL_DELAY) (Q_N, state);
endmodule

module sg13g2_dlhq_1 (Q, D, GATE);
  output Q;
  input D, GATE;
  reg notifier;
  wire enable, state;
  buf (enable, GATE);
  ihp_latch (state, notifier, enable, D);
  buf #(`CELL_DELAY) (Q, state);
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output Q;
  input D, GATE, RESET_B;
  reg notifier;
  wire enable, clear, state;
  buf (enable, GATE);
  not (clear, RESET_B);
  ihp_latch_r (state, notifier, enable, D, clear);
  buf #(`CELL_DELAY) (Q, state);
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q, Q_N;
  input D, GATE, RESET_B;
  reg notifier;
  wire enable, clear, state;
  buf (enable, GATE);
  not (clear, RESET_B);
  ihp_latch_r (state, notifier, enable, D, clear);
  buf #(`CELL_DELAY) (Q, state);
  not #(`CELL_DELAY) (Q_N, state);
endmodule

// PAD RING
// Bond pads are layout only and have no kit model.
module bondpad_70x70 (pad);
  inout pad;
endmodule
