# Fanout limit for the flow's repair_design
#
# Sourced before repair_design at placement (PRE_RESIZE_TCL) and before
# global routing (from grt_layers.tcl); the mode constraints do not carry it,
# so sign-off's fanout check is unchanged.
#
# In run R4 the ingress rotator's select net (one BUFx10, 107 loads in a box
# of about 12 x 14 um) was routed as 88 um of wire, mostly M2 and M3, with
# 353 vias. The driver's slew at SS was 122 ps and the far loads' 333 ps in
# sign-off's extraction, 13 ps over the 320 ps limit, while the estimated
# wires that repair_design reads kept it inside its 20% margin. Splitting
# such nets shortens each branch's wire, and the wire's share of the slew
# falls with the square of the length. 52 nets had more than 64 loads in R4.
set_max_fanout 64 [current_design]
