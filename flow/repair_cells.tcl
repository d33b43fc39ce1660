# Cells that the repair steps may use

# Bar the weakest buffer from every repair step
# Fanout repair built its trees of sg13g2_buf_1 (5,512 of them in run 027), and on routed wires each stage of
# such a tree took 0.7 to 1.1 ns: four in a row started run 027's worst routed path (u_regs.word_hit_q[6] to
# u_regs.register_rdata_q[21]). The trees are built of sg13g2_buf_2 and larger instead. The design must be
# linked first.
set_dont_use [get_lib_cells */sg13g2_buf_1]
