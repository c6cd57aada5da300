# Fill

source [file join [file dirname [info script]] setup.tcl]

# Fill the rows
# Only plain fill cells go in. The kit's decap cells break its Metal1 spacing
# rule (M1.b) beside some neighbours. The rows are filled before detailed
# routing, so that the router sees the fillers' rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(FLOW_TO).odb
