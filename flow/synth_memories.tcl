# Sourced by the synthesis front end (SYNTH_CANONICALIZE_TCL), once the design is read.
# Register arrays are mapped to flip-flops word by word here, ahead of synthesis, so that each
# flip-flop keeps the name of its array element (u_probe.wait_valid[1][0] and so on). Left to
# the synthesis script, the memory passes join the words of an array into one register first,
# and its flip-flops are then named by a flattened index, which the sign-off comparison with
# the RTL cannot pair.
yosys proc
memory_collect
memory_map
opt_clean
