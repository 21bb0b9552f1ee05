// ============================================================================
// close_angle_control.sv
// Slice control against its run-angle mutant
// ============================================================================

module close_angle_control #(
  parameter bit STATE = 1'b1
) (
`include "slice_control_inputs.svh"
);

`define SLICE_CONTROL_MUTANT slice_control_mutant
`include "slice_control_pair.svh"

  // ==========================================================================
  // Masked comparisons
  // ==========================================================================

  // Bit 1 of the chip A angle may differ only in a close-only descriptor. In
  // a descriptor entry or the head that is bit 11, masked while bit 19 is set.
  always_comb begin
    check_status_bad_config = 1'b1;
    check_desc_angle_a      = {!u_real.desc_close, 1'b1};
    check_state_bad_config  = 1'b1;
    check_head              = '1;
    check_head[11]          = !u_real.head[19];
    for (int i = 0; i < 32; i++) begin
      check_memory[i]     = '1;
      check_memory[i][11] = !u_real.desc_memory[i][19];
    end
    check_closed_bad_config = '1;
  end

endmodule
