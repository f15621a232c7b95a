# ===========================================================================
# clock_tree.mk : tree builder options of the layout tool
# ===========================================================================

# The tree builder spends skew on data paths unless -max_skew bounds it, and could copy the root muxes and
# gates. The bound is for the registers alone: the memories join the tree afterwards, one repeater ahead of
# them. SLVT buffers keep the clk_core insertion under its limit behind the weak root mux and gates.
CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
CTS_ARGS    = -buf_list {$(CTS_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL -max_skew 20 -no_gate_clones
