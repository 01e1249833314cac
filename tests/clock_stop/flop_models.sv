// Flip-flop cell models

// The kit's flops are state tables, whose outputs change at once in Verilator, with the unit delay ignored. A
// flop whose clock passes through more tree buffers then samples the new output of a flop clocked on the same
// edge. These models update through nonblocking assignments, as RTL flops do. They must come before the kit's
// models on the command line, because Verilator keeps the first declaration of a module.

// Hold the reset value for the whole reset
// A reset net that is low from time zero gives the simulator no falling edge, so the output is forced while the
// reset is asserted and the release loads the reset value, as the cell would hold it.
`define FLOP_WITH_RESET(RESET_PIN, RESET_VALUE, NEXT) \
  logic state; \
  always_ff @(posedge CLK or negedge RESET_PIN) begin \
    if (!RESET_PIN) begin \
      state <= RESET_VALUE; \
    end else begin \
      state <= NEXT; \
    end \
  end \
  always @(posedge RESET_PIN) begin \
    state <= RESET_VALUE; \
  end \
  assign Q = RESET_PIN ? state : RESET_VALUE;

// Reset flops
module sky130_fd_sc_hd__dfrtp_1 (output logic Q, input logic CLK, input logic D, input logic RESET_B);
  `FLOP_WITH_RESET(RESET_B, 1'b0, D)
endmodule

module sky130_fd_sc_hd__dfrtp_2 (output logic Q, input logic CLK, input logic D, input logic RESET_B);
  `FLOP_WITH_RESET(RESET_B, 1'b0, D)
endmodule

module sky130_fd_sc_hd__dfrtp_4 (output logic Q, input logic CLK, input logic D, input logic RESET_B);
  `FLOP_WITH_RESET(RESET_B, 1'b0, D)
endmodule

// Set flops
module sky130_fd_sc_hd__dfstp_1 (output logic Q, input logic CLK, input logic D, input logic SET_B);
  `FLOP_WITH_RESET(SET_B, 1'b1, D)
endmodule

module sky130_fd_sc_hd__dfstp_2 (output logic Q, input logic CLK, input logic D, input logic SET_B);
  `FLOP_WITH_RESET(SET_B, 1'b1, D)
endmodule

module sky130_fd_sc_hd__dfstp_4 (output logic Q, input logic CLK, input logic D, input logic SET_B);
  `FLOP_WITH_RESET(SET_B, 1'b1, D)
endmodule

// Scan flops with reset
module sky130_fd_sc_hd__sdfrtp_1 (output logic Q, input logic CLK, input logic D, input logic SCD, input logic SCE,
                                  input logic RESET_B);
  `FLOP_WITH_RESET(RESET_B, 1'b0, SCE ? SCD : D)
endmodule

module sky130_fd_sc_hd__sdfrtp_2 (output logic Q, input logic CLK, input logic D, input logic SCD, input logic SCE,
                                  input logic RESET_B);
  `FLOP_WITH_RESET(RESET_B, 1'b0, SCE ? SCD : D)
endmodule

module sky130_fd_sc_hd__sdfrtp_4 (output logic Q, input logic CLK, input logic D, input logic SCD, input logic SCE,
                                  input logic RESET_B);
  `FLOP_WITH_RESET(RESET_B, 1'b0, SCE ? SCD : D)
endmodule

// Scan flops with set
module sky130_fd_sc_hd__sdfstp_1 (output logic Q, input logic CLK, input logic D, input logic SCD, input logic SCE,
                                  input logic SET_B);
  `FLOP_WITH_RESET(SET_B, 1'b1, SCE ? SCD : D)
endmodule

module sky130_fd_sc_hd__sdfstp_2 (output logic Q, input logic CLK, input logic D, input logic SCD, input logic SCE,
                                  input logic SET_B);
  `FLOP_WITH_RESET(SET_B, 1'b1, SCE ? SCD : D)
endmodule

module sky130_fd_sc_hd__sdfstp_4 (output logic Q, input logic CLK, input logic D, input logic SCD, input logic SCE,
                                  input logic SET_B);
  `FLOP_WITH_RESET(SET_B, 1'b1, SCE ? SCD : D)
endmodule

// Enable flop without reset (the receive writer's buffer tags)
module sky130_fd_sc_hd__edfxtp_1 (output logic Q, input logic CLK, input logic D, input logic DE);
  always_ff @(posedge CLK) begin
    if (DE) begin
      Q <= D;
    end
  end
endmodule

// Enable scan flop without reset (the receive writer's buffer tags after scan replacement)
module sky130_fd_sc_hd__sedfxtp_1 (output logic Q, input logic CLK, input logic D, input logic DE, input logic SCD,
                                   input logic SCE);
  always_ff @(posedge CLK) begin
    Q <= SCE ? SCD : (DE ? D : Q);
  end
endmodule

`undef FLOP_WITH_RESET
