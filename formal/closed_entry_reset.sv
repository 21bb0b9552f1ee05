// ============================================================================
// closed_entry_reset.sv
// Slice control against its unreset closed-entry mutant
// ============================================================================

module closed_entry_reset #(
  parameter bit STATE  = 1'b1,
  parameter bit STATUS = 1'b0
) (
`include "slice_control_inputs.svh"
);

`define SLICE_CONTROL_MUTANT slice_control_unreset
`include "slice_control_pair.svh"

  // ==========================================================================
  // Masked comparisons
  // ==========================================================================

  // Live entries run from the read pointer for closed_count places, and all
  // four are live from a count of four up. The write pointer leads the read
  // pointer by the count.
  logic [3:0] live;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      live[e] = u_real.closed_count[2] | ({1'b0, 2'(e) - u_real.closed_read} < u_real.closed_count);
    end
  end

  always_comb begin
    if (STATE) begin
      assert (u_real.closed_write == u_real.closed_read + u_real.closed_count[1:0]);
    end
  end

  // The bad_config flag may differ in an entry that is not live, and at the
  // port while no closed window is shown. STATUS compares the port in every
  // cycle.
  always_comb begin
    check_status_bad_config = STATUS || u_real.status_closed;
    check_desc_angle_a      = '1;
    check_state_bad_config  = u_real.status_closed;
    check_head              = '1;
    check_memory            = '{default: '1};
    check_closed_bad_config = live;
  end

endmodule
