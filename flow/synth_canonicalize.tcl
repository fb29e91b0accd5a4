# ============================================================================
# synth_canonicalize.tcl  One register per word of each register array
# ============================================================================
# Yosys's memory passes merge the words of an unpacked register array into
# one wide word, and the flip-flops then take that word's name: element 1 of
# draw_q came out as draw_q[0][5] and up, the name of a different bit of the
# RTL. The rtl check of run full1 then paired registers wrongly (468 of
# 11,939). Mapping the arrays to registers here, one word each, keeps the
# RTL's names. Every SRAM of the design is a macro instance, so no memory
# is lost to this.
yosys proc
memory_collect
memory_map
opt_clean

# Yosys recodes state machines one-hot and keeps the old register names,
# so apb_state[0] and [1] of the netlist were other bits than the RTL's, and
# the rtl check on a synthesis with the word mapping above still found 98
# u_regs and u_bist registers different. State registers keep their
# encoding.
setattr -set fsm_encoding {"none"} w:*

# Table lookups (a constant vector indexed by a register, as in u_bist's
# element table) become ROMs in Yosys's memory passes, which then move the
# index register behind the ROM and add three unnamed registers. The rtl
# check of a synthesis without this line (run rtl2) found 16 u_bist
# registers different through them. Lookups stay multiplexers.
bmuxmap
