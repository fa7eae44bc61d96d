# Global route layer adjustments

# Reserve more of M2 and M3 than of the upper layers
# With the platform's 0.25 on every layer, global routing left most wire on
# M2 and M3 and detailed routing met 12,000 violations on M2 in its first
# pass. These values kept zero overflow on the same database and moved a
# third of the M2 demand to M4 to M6. They are set only for global routing,
# because the placer reads the adjustments too and would spread cells by them.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
set_global_routing_layer_adjustment M7 0.10
