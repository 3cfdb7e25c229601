# ECO repair settings of laypnr

# Price period higher than area, since the routed core has room
set_opt_config -area_per_period 20
