# Global route layers

source $::env(MST_ROOT)/flow/grt_adjust.tcl

# Split nets of more than 64 loads in the repair after global routing too
source $::env(MST_ROOT)/flow/max_fanout.tcl

# Repair hold by endpoint class after global routing too
source $::env(MST_ROOT)/flow/repair_timing.tcl
