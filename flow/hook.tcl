# Scan stage

source [file join [file dirname [info script]] setup.tcl]

puts "Running $::env(FLOW_HOOK)"
source $::env(FLOW_HOOK)

# Connect the new cells' supplies
global_connect

write_db $::env(FLOW_TO).odb
write_def $::env(FLOW_TO).def
