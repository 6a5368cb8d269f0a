# The tile's abstract in the top's database brought up to the tile's final LEF
#
# A top that was placed and routed on the tile's estimated views carries that abstract in its database. The
# final LEF can differ from it only where the routed tile's shapes reach beyond the estimate, which the
# obstructions show: the third pass's estimate obstructed M1 to M5 from 1.057 um above the tile's lower
# edge, the routed tile from 0.325 um. Here every obstruction of the final LEF that the database's abstract
# lacks is added to the master, ahead of the ECO's incremental global routing, so that the router's grid
# has the obstructions too. The pins must agree as they are, since the top's wires end on them; a pin that
# differs stops the stage.
#
# The top's nets with wires in the strips that the final abstract blocks, or within 0.1 um of them, are listed
# in ::eco_abstract_nets, and the ECO routes them again from global routing. Left with their wires, the
# detailed router met them as shorts that it could not take out in the guides it had: 536 markers from its
# fifth to its tenth iteration in the third pass's first try, under tile 0 at the die's south edge, where the
# ring and scan nets run from their pins to the tiles.

proc tile_abstract_lef {} {
  foreach path $::env(ADDITIONAL_LEFS) {
    if {[file tail $path] eq "bcu_tile.lef"} {
      return $path
    }
  }
  error "tile_abstract: no bcu_tile.lef in ADDITIONAL_LEFS"
}

# Rectangles of the LEF's OBS section and of each pin's ports, in database units, as {layer x1 y1 x2 y2}
proc tile_abstract_read {path dbu} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set section ""
  set pin ""
  set layer ""
  set obs {}
  set pins {}
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin; set pin [lindex $words 1] }
      OBS { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT {
        lassign [lrange $words 1 4] x1 y1 x2 y2
        set box [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
          [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        if {$section eq "obs"} {
          lappend obs $box
        } elseif {$section eq "pin"} {
          dict lappend pins $pin $box
        } else {
          error "tile_abstract: RECT outside a pin or OBS in $path: $line"
        }
      }
      END {
        if {$section eq "obs" || ($section eq "pin" && [lindex $words 1] eq $pin)} {
          set section ""
        }
      }
    }
  }
  return [list $obs $pins]
}

proc tile_abstract_box {box} {
  set layer [$box getTechLayer]
  return [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc tile_abstract_sync {} {
  set db [ord::get_db]
  set master [$db findMaster bcu_tile]
  if {$master eq "NULL"} {
    error "tile_abstract: no bcu_tile master in the database"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set path [tile_abstract_lef]
  lassign [tile_abstract_read $path $dbu] obs pins

  # Pins: every port rectangle of the LEF must be one of the master's pin shapes
  set differ 0
  dict for {name boxes} $pins {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      puts "tile_abstract: pin $name of the LEF is not in the database's abstract"
      incr differ
      continue
    }
    set have {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend have [tile_abstract_box $box]
      }
    }
    foreach box $boxes {
      if {$box ni $have} {
        puts "tile_abstract: pin $name differs: $box not in the database's abstract"
        incr differ
      }
    }
  }
  if {$differ > 0} {
    error "tile_abstract: $differ pin shapes differ between $path and the database; the top needs its pins placed again"
  }

  set have {}
  foreach box [$master getObstructions] {
    lappend have [tile_abstract_box $box]
  }
  set added 0
  foreach box $obs {
    if {$box in $have} {
      continue
    }
    lassign $box layer_name x1 y1 x2 y2
    set layer [[$db getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "tile_abstract: no layer $layer_name in the technology"
    }
    odb::dbBox_create $master $layer $x1 $y1 $x2 $y2
    puts "tile_abstract: obstruction added on $layer_name: [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]"
    incr added
  }
  puts "tile_abstract: [dict size $pins] pins agree with [file tail $path]; $added obstructions added, [llength $have] were there"

  # The newly blocked strips in the master's coordinates: each new box less the old boxes of its layer that
  # lie inside it
  set strips {}
  foreach box $obs {
    if {$box in $have} continue
    set pieces [list [lrange $box 1 4]]
    foreach old $have {
      if {[lindex $old 0] ne [lindex $box 0]} continue
      set next {}
      foreach piece $pieces {
        set next [concat $next [tile_abstract_subtract $piece [lrange $old 1 4]]]
      }
      set pieces $next
    }
    foreach piece $pieces {
      lappend strips [list [lindex $box 0] {*}$piece]
    }
  }
  set ::eco_abstract_nets [tile_abstract_nets $master $strips [expr {round(0.1 * $dbu)}]]
  puts "tile_abstract: [llength $strips] newly blocked strips; [llength $::eco_abstract_nets] top nets have wires in them or within 0.1 um"
}

# A rectangle less another, as up to four rectangles
proc tile_abstract_subtract {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
    return [list $a]
  }
  set out {}
  if {$by1 > $ay1} { lappend out [list $ax1 $ay1 $ax2 $by1] }
  if {$by2 < $ay2} { lappend out [list $ax1 $by2 $ax2 $ay2] }
  set y1 [expr {max($ay1, $by1)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$bx1 > $ax1} { lappend out [list $ax1 $y1 $bx1 $y2] }
  if {$bx2 < $ax2} { lappend out [list $bx2 $y1 $ax2 $y2] }
  return $out
}

# A master rectangle placed with an instance's orientation, from the corner of its bounding box
proc tile_abstract_place {inst rect} {
  lassign $rect x1 y1 x2 y2
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  switch -- [$inst getOrient] {
    R0 { return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
    MX { return [list [expr {$x0 + $x1}] [expr {$y0 + $h - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $h - $y1}]] }
    MY { return [list [expr {$x0 + $w - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $w - $x1}] [expr {$y0 + $y2}]] }
    R180 { return [list [expr {$x0 + $w - $x2}] [expr {$y0 + $h - $y2}] [expr {$x0 + $w - $x1}] [expr {$y0 + $h - $y1}]] }
    default { error "tile_abstract: [$inst getName] in [$inst getOrient], which the strips do not handle" }
  }
}

# Signal nets with a wire or via shape in a strip of its layer, grown by margin, over every copy of the master
proc tile_abstract_nets {master strips margin} {
  set block [ord::get_db_block]
  set detour [expr {10 * [$block getDbUnitsPerMicron]}]
  set zones {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    foreach strip $strips {
      lassign [tile_abstract_place $inst [lrange $strip 1 4]] x1 y1 x2 y2
      lappend zones [list [lindex $strip 0] [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # Candidates by the box of the net's terminals, grown by 10 um for detours; the shapes decide
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} continue
    set bx1 [expr {[tcl::mathfunc::min {*}$xs] - $detour}]
    set bx2 [expr {[tcl::mathfunc::max {*}$xs] + $detour}]
    set by1 [expr {[tcl::mathfunc::min {*}$ys] - $detour}]
    set by2 [expr {[tcl::mathfunc::max {*}$ys] + $detour}]
    set near {}
    foreach zone $zones {
      lassign $zone layer x1 y1 x2 y2
      if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
        lappend near $zone
      }
    }
    if {![llength $near]} continue
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $shape]} {
        set s [odb::dbWirePathShape_shape_get $shape]
        set layers [list [[odb::dbWirePathShape_layer_get $shape] getName]]
        if {[$s isVia]} {
          set via [expr {[$s getTechVia] ne "NULL" ? [$s getTechVia] : [$s getVia]}]
          set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        }
        foreach zone $near {
          lassign $zone layer x1 y1 x2 y2
          if {$layer in $layers && [$s xMin] < $x2 && [$s xMax] > $x1 && [$s yMin] < $y2 && [$s yMax] > $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

tile_abstract_sync
