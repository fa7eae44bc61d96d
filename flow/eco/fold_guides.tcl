# Guides of a metal-only ECO below its top layer

# Fold the guides of the nets to route above the top layer two layers
# down, onto the layer that runs the same way. On release 1.2's first base,
# incremental global routing gave eleven of the changed nets guides on M6
# although the signal layers ended at M5, and the detailed router stops on
# such a guide (DRT-0155). The layer two down keeps the guide joined to the
# via stacks at its ends.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MST_ECO_TOP_LAYER)] getRoutingLevel]
proc fold_layer {tech layer top_level} {
  if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level} {
    return $layer
  }
  set level [$layer getRoutingLevel]
  while {$level > $top_level} {
    incr level -2
  }
  foreach candidate [$tech getLayers] {
    if {[$candidate getRoutingLevel] == $level && [$candidate getType] eq "ROUTING"} {
      return $candidate
    }
  }
  utl::error FLW 1008 "no routing layer at level $level"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set guides {}
  set high 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set via [$guide getViaLayer]
    if {[$layer getRoutingLevel] > $top_level || ($via ne "NULL" && [$via getRoutingLevel] > $top_level)} {
      incr high
    }
    lappend guides [list [fold_layer $tech $layer $top_level] [fold_layer $tech $via $top_level] [$guide getBox] [$guide isCongested]]
  }
  if {$high == 0} {
    continue
  }
  $net clearGuides
  foreach guide [lreverse $guides] {
    lassign $guide layer via box congested
    odb::dbGuide_create $net $layer $via $box $congested
  }
  utl::info FLW 1009 "Folded $high guides of [$net getName] below $::env(MST_ECO_TOP_LAYER)."
}
