# ============================================================================
# closed_entry_reset.sby
# Closed-entry reset mutant, slice control and sequencer
# ============================================================================
#
# The mutant leaves the bad_config flag of the four closed-window entries
# unreset. Task control runs the real slice_control and the mutated copy
# side by side on the same free inputs, reset included, from a start of
# zeros except for the mutant's four flags, which the solver picks. Every
# output matches, except status_bad_config while status_closed is low. The
# state correspondence is asserted too, with the flag of an entry compared
# only while the list holds it, which makes the check 1-inductive on z3.
#
# status_bad_config goes to the sequencer alone. Task sequencer runs
# frame_sequencer twice on the same free inputs, except that each slice's
# status_bad_config is free on both sides while its status_closed is low.
# Every output and register matches, the registered flag only while the
# registered closed bit is set, so the top's ports match.
#
# Tasks control_status and sequencer_closed must fail. The first compares
# status_bad_config in every cycle, the second lets it differ also while
# status_closed is set. Both check the ports alone. The mutated copy is
# made from rtl/slice_control.sv by make formal_mutants.

[tasks]
control           slice proof
control_status    slice fail
sequencer         sequence proof
sequencer_closed  sequence fail

[options]
proof: mode prove
proof: depth 1
fail: mode bmc
fail: expect fail
control_status: depth 12
# An enabled slice counts only after a restart and its 24-cycle guard
sequencer_closed: depth 32

[engines]
smtbmc z3

[script]
control: read_slang --top closed_entry_reset slice_control.sv slice_control_unreset.sv closed_entry_reset.sv
control_status: read_slang -G STATE=0 -G STATUS=1 --top closed_entry_reset slice_control.sv slice_control_unreset.sv closed_entry_reset.sv
sequencer: read_slang --top closed_entry_sequencer frame_sequencer.sv closed_entry_sequencer.sv
sequencer_closed: read_slang -G STATE=0 -G CLOSED=0 --top closed_entry_sequencer frame_sequencer.sv closed_entry_sequencer.sv
slice: hierarchy -top closed_entry_reset
sequence: hierarchy -top closed_entry_sequencer
flatten
prep
memory_map
setundef -undriven -anyseq
setundef -zero -init
# The mutant's entry flags lose their init value, so they start free
slice: setattr -unset init w:u_mutant.closed_bad_config*
opt_clean

[files]
slice: ../rtl/slice_control.sv
slice: ../build/formal/mutants/closed_entry_reset/slice_control_unreset.sv
slice: closed_entry_reset.sv
slice: slice_control_inputs.svh
slice: slice_control_pair.svh
sequence: ../rtl/frame_sequencer.sv
sequence: closed_entry_sequencer.sv
