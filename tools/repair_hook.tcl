# Repair pricing for the ECO

# The ECO works on few paths, so a period is worth more area than the layout
# tool's default price, which stopped the repair of a 1-ps miss.
set_opt_config -area_per_period 20
