# Repair settings of laypnr

# Keep every register and the AND2 and OR2 gates between reset ports and registers, so that
# the equivalence and sign-off checks still pair registers by name.
set_opt_config -copy_registers off -keep_reset_gates 1
