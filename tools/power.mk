# Simulator options of the power runs

# Write the activity of every net under a scope, from a start in picoseconds to the end of the run
SIM_ACTIVITY = --activity $(1) --activity-from $(2) --activity-scope $(3)
