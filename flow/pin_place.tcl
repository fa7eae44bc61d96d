# Pin sides

# Find the SRAM bands, so that pins stay clear of the macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set corridor_bottom [$core yMin]
set corridor_top [$core yMax]
set band_east [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set band_east [expr {max($band_east, [$box xMax])}]
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    set corridor_bottom [expr {max($corridor_bottom, [$box yMax])}]
  } else {
    set corridor_top [expr {min($corridor_top, [$box yMin])}]
  }
}
set corridor_bottom [expr {$corridor_bottom / double($units) + 2.0}]
set corridor_top [expr {$corridor_top / double($units) - 2.0}]
set east_start [expr {$band_east / double($units) + 2.0}]
set die_right [expr {[$die xMax] / double($units) - 1.0}]
utl::info FLW 920 [format "West pins between y %.1f and %.1f um, north and south pins east of x %.1f um." \
  $corridor_bottom $corridor_top $east_start]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Ingress, timestamps, core_clk and core_rst_n on the west edge, beside the corridor
set west [port_names {ingress_* timestamp_* core_clk core_rst_n}]
set_io_pin_constraint -pin_names $west -region left:$corridor_bottom-$corridor_top

# Lane bus on the east edge
set_io_pin_constraint -pin_names [port_names {lane_*}] -region right:*

# Ring, ring_clk and ring_rst_n on the north edge, east of the SRAM band
set north [port_names {ring_*}]
set_io_pin_constraint -pin_names $north -region top:$east_start-$die_right

# Scan on the south edge, east of the SRAM band
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$east_start-$die_right
