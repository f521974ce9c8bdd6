# Scratch routing of the nets that the change touched. On a routed database the router also moves neighbours and
# clock trunks, so this session starts from the patched DEF and holds every other net as special wiring, which the
# router keeps as it is. Only the touched nets' wiring leaves this session.
set platform $env(FLOW_HOME)/platforms/asap7
set out $env(ECO_OUT)
set layers [split $env(ECO_LAYERS) -]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(ECO_MACRO_LEFS) {
  read_lef $lef
}
read_def $out/patched.def

set touched [dict create]
set list [open $out/touched.txt]
foreach name [split [string trim [read $list]] \n] {
  dict set touched $name 1
}
close $list

# every other net's wires and vias become special shapes of the same net
set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, routing [dict size $touched]"

set_routing_layers -signal $env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $out/route_drc.rpt -verbose 1
write_def $out/routed.def
