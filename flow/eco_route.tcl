# Routing of a metal-only ECO

# Route only the touched nets
# The router would also move the wires of neighbouring nets, which shifts their timing. Every other
# routed net is therefore lifted off its wire for the run and stands in as special wiring of the same
# shapes, which the router treats as fixed. The touched nets are routed between those shapes, then each
# held net gets its own wire back and loses the copies. $touched is a dict from name to net.
proc route_touched_nets {touched drc_report} {
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]

  # Drop the old wires of the touched nets
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Copy each held wire into special wiring
  set held {}
  set copied_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr copied_shapes
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  puts "held [llength $held] nets as $copied_shapes special shapes"

  # Route the touched nets
  global_route -verbose
  file delete $drc_report
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1

  # Give the held nets their own wires back
  foreach item $held {
    lassign $item net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
  puts "restored the wires of [llength $held] held nets"

  # Check every touched net is routed
  set unrouted {}
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] touched nets have no wire, such as [lindex $unrouted 0]"
  }
}
