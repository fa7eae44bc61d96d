# After global placement

source $::env(MST_ROOT)/flow/spare_gates.tcl
source $::env(MST_ROOT)/flow/connect_supplies.tcl
