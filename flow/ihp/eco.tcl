# IHP ECO settings

# Margins in ns, kept in hand against the sign-off's own extraction
set eco_setup_margin 0.02
set eco_hold_margin 0.03
set eco_rounds 4

# Clock pin slew at the slow corner above which the driving clock buffer is upsized, in ns
set eco_clock_slew 0.2

# Registers on port paths whose clock arrives over 0.3 ns before the mean of all registers,
# which the port budgets count from, with the buffer that delays each clock pin. window_done
# ends a window on the registered m_axis_tready and sits on a short branch of the tree.
set eco_clock_delays {u_ctrl.window_done$_SDFF_PP0_ sg13g2_buf_2}
