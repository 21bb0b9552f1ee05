# ============================================================================
# close_angle_control.sby
# Slice control against its run-angle mutant
# ============================================================================
#
# The mutant holds bit 1 of the chip A run angle at 0. That register feeds
# only the close-only descriptors that a window with no accepted frame
# pushes, and the descriptor head goes to the rotation reader alone. This
# check runs the real slice_control and the mutated copy side by side on
# the same free inputs, reset included, from a start of zeros: every output
# matches, except bit 1 of desc_angle_a while desc_close is set. The state
# correspondence is asserted too, which makes the check 1-inductive on z3.
# close_angle_reader.eqy shows that the reader ignores that bit, so the
# slices' ports match.
#
# Task control_bit0 moves the change to bit 0, which a close-only descriptor
# passes on as its bad_config flag. It checks the ports alone and must fail.
# The mutated copies are made from rtl/slice_control.sv by make
# formal_mutants.

[tasks]
control       bit1
control_bit0  bit0

[options]
bit1: mode prove
bit1: depth 1
bit0: mode bmc
bit0: depth 12
bit0: expect fail

[engines]
smtbmc z3

[script]
bit1: read_slang --top close_angle_control slice_control.sv slice_control_mutant.sv close_angle_control.sv
bit0: read_slang -G STATE=0 --top close_angle_control slice_control.sv slice_control_mutant.sv close_angle_control.sv
hierarchy -top close_angle_control
flatten
prep
memory_map
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
../rtl/slice_control.sv
bit1: ../build/formal/mutants/run_angle_bit1/slice_control_mutant.sv
bit0: ../build/formal/mutants/run_angle_bit0/slice_control_mutant.sv
close_angle_control.sv
slice_control_inputs.svh
slice_control_pair.svh
