# ============================================================================
# stream_fifo.sby
# Equivalence of the stream FIFO with its reference
# ============================================================================
#
# Two copies run side by side from reset on the same inputs: the FIFO with
# the registered pop, and the reference, which is the module before that
# change. Every port and every bank input must match in every cycle. The
# banks are cut out and both copies read the same free data. The state
# correspondence and the shape of the reference's output registers are
# asserted too, which makes the check 2-inductive on z3.
#
# The clock gates are held open. Both copies open each gate on the same
# terms, since busy is among the matched registers. Every asserted relation
# either compares one register with its twin or stays inside the registers
# of the main gate, so a closed gate, which holds the same registers in
# both copies, keeps every relation.
#
# Task prove must pass. File paths are relative to this directory, for
# example:
#   sby -f --prefix ../build/formal/stream_fifo stream_fifo.sby prove

[tasks]
prove

[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang --top stream_fifo_equivalence stream_fifo.sv stream_fifo_reference.sv stream_fifo_bank_cut.sv clock_gate_open.sv stream_fifo_equivalence.sv
hierarchy -top stream_fifo_equivalence
flatten
setundef -undriven -anyseq
memory_map
prep -top stream_fifo_equivalence

[files]
../rtl/stream_fifo.sv
stream_fifo_reference.sv
stream_fifo_bank_cut.sv
clock_gate_open.sv
stream_fifo_equivalence.sv
