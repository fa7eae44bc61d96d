# After placement without the pins

# Add the spare islands' ties and flops before the chains are stitched, so
# that the spare flops join the chains
source $::env(MST_ROOT)/flow/spare_islands.tcl
source $::env(MST_ROOT)/flow/scan_stitch.tcl
