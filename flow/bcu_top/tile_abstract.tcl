# The tile's abstract in the top's database brought up to the tile's final LEF
#
# A top that was placed and routed on the tile's estimated views carries that abstract in its database. The
# final LEF can differ from it only where the routed tile's shapes reach beyond the estimate, which the
# obstructions show: the third pass's estimate obstructed M1 to M5 from 1.057 um above the tile's lower
# edge, the routed tile from 0.325 um. Here every obstruction of the final LEF that the database's abstract
# lacks is added to the master, so that the ECO's detailed routing sees it and moves any top wire out of it.
# The pins must agree as they are, since the top's wires end on them; a pin that differs stops the stage.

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
}

tile_abstract_sync
