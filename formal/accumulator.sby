# ============================================================================
# accumulator.sby
# Refinement proof of the accumulator pipeline
# ============================================================================
#
# The accumulator is proved to refine a memory that performs one operation at
# a time in issue order, by the assume-guarantee method of Demopoulos, "An
# example on how to use Reactive Modules and Assume-Guarantee Reasoning"
# (section "Verification of three-stage pipeline"). The one-at-a-time memory
# is the witness. The bank contents, the stage operands and the forwarded sum
# are each checked against an abstraction that reads the witness, and these
# checks make the guarantees (write-back data, readout data and latency)
# inductive. The memory is kept for one address that the solver chooses
# freely, and the banks are replaced by a model that stores only that word.
# Reset may be asserted in any cycle. The environment keeps the readout off a
# word while an operation on it is in flight or issued before its bank read.
#
# Tasks prove16 and prove8 run at ACC_ADDERS of 16 and 8 by 2-step induction
# on z3. Tasks noforward16 and noforward8 tie the forwarding compare low in
# the netlist and must find a counterexample from reset. File paths are
# relative to this directory, for example:
#   sby -f --prefix ../build/acc/formal/accumulator accumulator.sby prove16

[tasks]
prove16     adders16 proof
prove8      adders8  proof
noforward16 adders16 noforward
noforward8  adders8  noforward

[options]
proof:     mode prove
proof:     depth 2
noforward: mode bmc
noforward: depth 6
noforward: expect fail

[engines]
proof:     smtbmc z3
noforward: smtbmc z3

[script]
adders16: read_slang -G ACC_ADDERS=16 --top accumulator_props accumulator.sv accumulator_bank_model.sv accumulator_operation.sv accumulator_reference.sv accumulator_props.sv
adders8:  read_slang -G ACC_ADDERS=8  --top accumulator_props accumulator.sv accumulator_bank_model.sv accumulator_operation.sv accumulator_reference.sv accumulator_props.sv
hierarchy -top accumulator_props
flatten
noforward: connect -set u_dut.forward_hit 1'b0
prep -top accumulator_props

[files]
../rtl/accumulator.sv
accumulator_bank_model.sv
accumulator_operation.sv
accumulator_reference.sv
accumulator_props.sv
