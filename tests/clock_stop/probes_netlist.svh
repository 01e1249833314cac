// Clock control probes in the final netlist

// Every probe is a net that keeps its RTL name in the netlist, where hierarchical names are escaped and buses are
// split into single-bit nets. A name that the netlist lacks stops the build, so the check fails.
// An escaped name ends at the next space, and a macro loses its trailing spaces, so every escaped reference is
// followed by a space and a delimiter inside its macro.
`define PROBE_GATED_CLOCK   dut.engine_clk
`define PROBE_GATE_OPEN     dut.gate_open
`define PROBE_SLOT_QUEUED   (dut.\u_clock_control/queued[1]  | dut.\u_clock_control/queued[0] )
`define PROBE_EST_WAITING   dut.est_word_valid
`define PROBE_ENGINE_IDLE   dut.engine_idle
`define PROBE_ENGINE_PAUSED dut.engine_paused
`define PROBE_HALT          dut.halt
`define PROBE_CORE_RESET_N  dut.core_reset_n
`define PROBE_CFG_SCRAMBLE  {dut.\cfg_scramble[15] , dut.\cfg_scramble[14] , dut.\cfg_scramble[13] , \
                             dut.\cfg_scramble[12] , dut.\cfg_scramble[11] , dut.\cfg_scramble[10] , \
                             dut.\cfg_scramble[9] , dut.\cfg_scramble[8] , dut.\cfg_scramble[7] , \
                             dut.\cfg_scramble[6] , dut.\cfg_scramble[5] , dut.\cfg_scramble[4] , \
                             dut.\cfg_scramble[3] , dut.\cfg_scramble[2] , dut.\cfg_scramble[1] , \
                             dut.\cfg_scramble[0] }
`define PROBE_CFG_STEP      {dut.\cfg_step[7] , dut.\cfg_step[6] , dut.\cfg_step[5] , dut.\cfg_step[4] , \
                             dut.\cfg_step[3] , dut.\cfg_step[2] , dut.\cfg_step[1] , dut.\cfg_step[0] }
