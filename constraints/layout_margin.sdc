# ===========================================================================
# layout_margin.sdc : margins that the layout stages add to the functional constraints
# ===========================================================================

# Read after constraints/func.sdc by every layout stage, never by synthesis or sign-off, which time the
# interface's budgets alone.

# The samples reach their register within 600 ps of the time that the input delay gives them, counted from the
# mean clock arrival, so that the block also takes samples from a front end that changes them 600 ps before the
# next edge, as the testbench's combs occasion does with a 1.2 ns clk_rx, beyond the interface's 32.55 ns. Run
# 44's layout, held only to the 16.3 ns budget, took up to 607 ps from rx_valid through its enable tree at SS,
# more than that occasion leaves. Sign-off's crossing check takes an input bounded by set_max_delay for an
# asynchronous one, so the bound is the layout's margin and not a constraint of the block.
set_max_delay [expr {16300.0 + 600.0}] -ignore_clock_latency -from $rx_inputs
