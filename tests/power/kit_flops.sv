// Flop and latch models for Verilator on netlists

// These replace the kit's models of the same names, which must come later on
// the command line. Each updates its output after every clock edge of the time
// step has been seen, as the Liberty timing has it, so that a flop or SRAM on a
// longer clock branch still takes the old value. The kit's flop models update
// at once, and their reset stays asserted because Verilator drops the delayed
// signals of $recrem.

module sg13g2_dfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dfrbp_2 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

module sg13g2_dfrbpq_2 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

module sg13g2_sdfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_sdfrbp_2 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_sdfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

endmodule

module sg13g2_sdfrbpq_2 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

endmodule

module sg13g2_sdfbbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE,
  input  logic SET_B
);

  logic state;

  always_ff @(posedge CLK or negedge RESET_B or negedge SET_B) begin
    if (!RESET_B || !SET_B) begin
      state <= !SET_B;
    end else begin
      state <= SCE ? SCD : D;
    end
  end

  // Both asserted give Q high and Q_N low
  assign Q = state;
  assign Q_N = (!RESET_B && !SET_B) ? 1'b0 : ~state;

endmodule

module sg13g2_dlhq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE
);

  always_latch begin
    if (GATE) begin
      Q <= D;
    end
  end

endmodule

module sg13g2_dlhr_1 (
  output logic Q,
  output logic Q_N,
  input  logic D,
  input  logic GATE,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (GATE) begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dlhrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (GATE) begin
      Q <= D;
    end
  end

endmodule

module sg13g2_dllr_1 (
  output logic Q,
  output logic Q_N,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (!GATE_N) begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (!GATE_N) begin
      Q <= D;
    end
  end

endmodule
