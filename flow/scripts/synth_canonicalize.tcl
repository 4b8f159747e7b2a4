# Register arrays to flip-flops before the coarse synthesis passes
#
# The coarse passes widen a register array whose ports all take whole groups of words
# (opt_mem_widen), and memory_map then names each flip-flop after the widened word, so
# the tap lines and adder-tree stages of u_detect.u_correlator came out as 16 words of
# 24 bits in place of 32 of 12. Those flip-flops then have no partner of the same name
# in the RTL. Mapping every array that has a write port here keeps each element's name
# (line_q[5][3] stays line_q[5][3]). The ROMs that proc_rom makes of case tables have no
# write port and stay ROMs for the later passes.
memory_collect
memory_map {t:$mem_v2} {r:WR_PORTS>0} %i
