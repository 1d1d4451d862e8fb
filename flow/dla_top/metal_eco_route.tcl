source flow/lib/flow.tcl
source flow/lib/metal_eco.tcl
source flow/dla_top/setup.tcl

set work $::env(METAL_ECO_DIR)
set metal_eco_top_layer $::env(METAL_ECO_TOP_LAYER)
eco_read_layout $work/pruned.def
set block [flow_block]
set instances [eco_instance_count]

set metal_eco_touched {}
set stream [open $work/nets.txt]
foreach line [split [read $stream] "\n"] {
  set words [split $line " "]
  if {[lindex $words 0] eq "net"} {
    lappend metal_eco_touched [lindex $words 1]
  }
}
close $stream

# FILL ON THE ECO LAYERS
# The final stage fills again the layers whose wiring changed.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $metal_eco_top_layer] getRoutingLevel]
foreach fill [$block getFills] {
  set level [[$fill getTechLayer] getRoutingLevel]
  if {$level > 0 && $level <= $top_level} {
    odb::dbFill_destroy $fill
  }
}

# HELD NETS
# The router moves other nets' wires to make way, whatever their wire type
# or dont_touch, so every other net becomes a special net for this session,
# with its shapes as special wires, and the router sees them as obstacles.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $metal_eco_touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "metal ECO: [llength $held] nets held as special wires, [llength $metal_eco_touched] nets to route"

# ROUTE
# The router keeps every layer of the flow, so that a touched net's wire
# above the ECO's top layer stays as it is: under a lower top layer the
# router routes such a net anew. The hook keeps the new wiring to the ECO's
# layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set metal_eco_route_options {}
flow_hook pre_metal_eco_route
global_route -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/route.drc.rpt {*}$metal_eco_route_options \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
if {[eco_instance_count] != $instances} {
  error "routing added or removed instances"
}

# The held nets' special wires are dropped before the DEF is written, since
# only the touched nets are taken from it, and the DEF writer refuses some of
# their shapes (ODB-0465, a patch narrower than the grid on both sides).
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $work/routed.def
