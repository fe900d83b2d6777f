# Wuppertal-SQF: keep the RTL's register names through synthesis.
#
# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) right after the hierarchy is elaborated.
# The frontend turns each unpacked register array (the arbiter banks' flags_q, line_q, pending_row_q
# and pending_bit_q, for example) into a memory. Left to the later memory passes, such a memory can be
# merged into fewer, wider words, so that a flip-flop came out as pending_bit_q[0][10] where the RTL
# has pending_bit_q[2][0] (run r3). signoff's rtl check pairs registers by name, and 1,182 of 10,471
# registers were paired wrongly or not at all on r3's netlist. Mapping every memory to flip-flops
# here, word by word, keeps the names NAME[WORD][BIT] of the RTL. The macros are Liberty black boxes
# and hold no memory, so only RTL arrays are touched.
memory_collect
memory_map
opt_clean
