# Buffer trees of the static nets: scan enable, test mode and the resets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fanout, span (um) and cell of each level, the last entry serving every level above. A leaf buffer drives
# at most 24 scan enables (1.05 fF each at SS) and the wire of a cluster at most 40 um across.
set ::static_fanout {24 10 6}
set ::static_span {40 120 360 1000}
set ::static_cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# A wire longer than this (um) from its driver to a load gets repeaters. At the top's wire model of 32 ohm/um
# and 0.17 fF/um, 100 um is close to the spacing of least delay for these buffers.
set ::static_repeater_span 100
set ::static_repeater_cell BUFx8_ASAP7_75t_L

# Core and macro outlines in um
set ::static_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::static_macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set core [$block getCoreArea]
set ::static_core [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

proc static_location {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$object getObjectType] == $::odb::dbBTermObj} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc static_on_macro {x y} {
  foreach box $::static_macros {
    lassign $box left bottom right top
    if {$x > $left - 1 && $x < $right + 1 && $y > $bottom - 1 && $y < $top + 1} {
      return 1
    }
  }
  return 0
}

# A point on a macro moves 1 um past the nearest of its sides that lies in the core and on no other macro,
# since the south row of tiles leaves no rows below it
proc static_clear {x y} {
  lassign $::static_core x0 y0 x1 y1
  set x [expr {min(max($x, $x0 + 1), $x1 - 1)}]
  set y [expr {min(max($y, $y0 + 1), $y1 - 1)}]
  foreach box $::static_macros {
    lassign $box left bottom right top
    if {$x <= $left - 1 || $x >= $right + 1 || $y <= $bottom - 1 || $y >= $top + 1} {
      continue
    }
    set best ""
    foreach point [list [list [expr {$left - 1}] $y] [list [expr {$right + 1}] $y] \
      [list $x [expr {$bottom - 1}]] [list $x [expr {$top + 1}]]] {
      lassign $point px py
      if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1 || [static_on_macro $px $py]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return [list $x $y]
}

proc static_extent {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

proc static_centroid {nodes} {
  set sum_x 0.0
  set sum_y 0.0
  foreach node $nodes {
    set sum_x [expr {$sum_x + [lindex $node 0]}]
    set sum_y [expr {$sum_y + [lindex $node 1]}]
  }
  return [list [expr {$sum_x / [llength $nodes]}] [expr {$sum_y / [llength $nodes]}]]
}

# Recursive bisection of nodes {x y pin} across the longer side, until each cluster holds at most fanout
# nodes within span. Each cut leaves a whole number of full clusters on one side where it can.
proc static_split {nodes fanout span} {
  set clusters {}
  set pending [list $nodes]
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set count [llength $group]
    lassign [static_extent $group] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$count == 1 || ($count <= $fanout && max($width, $height) <= $span)} {
      lappend clusters $group
      continue
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $group]
    set parts [expr {max(2, int(ceil($count / double($fanout))))}]
    set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
    set cut [expr {min(max($cut, 1), $count - 1)}]
    lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $clusters
}

# Buffers under a net, through buffers only, since an inverter carries the polarity
proc static_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [static_sinks $net] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend found $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

proc static_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "static_trees: net [$net getName] has no driver"
}

proc static_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# insert_buffer crashes without -buffer_name and -net_name, and takes -net only with several loads. Nets and
# buffers get different prefixes, since with one prefix a net and an instance can take the same name, which
# Verilog netlists do not allow.
proc static_insert {net loads cell x y name} {
  lassign [static_clear $x $y] x y
  set location [list [format %.3f $x] [format %.3f $y]]
  if {[llength $loads] > 1} {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
      -location $location -buffer_name ${name}_ -net_name ${name}_net_]
  } else {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name ${name}_ \
      -net_name ${name}_net_]
  }
  return [list $x $y $buffer]
}

# Repeaters towards one far load, vertical first, so that a chain from a port on the south edge climbs a
# channel between two tiles into the spine before it runs along it
proc static_repeat {net load label} {
  lassign [static_location [static_driver $net]] driver_x driver_y
  lassign [static_location [sta::sta_to_db_pin $load]] x y
  set rise [expr {abs($y - $driver_y)}]
  set distance [expr {abs($x - $driver_x) + $rise}]
  set segments [expr {int(ceil($distance / $::static_repeater_span))}]
  set added {}
  for {set segment [expr {$segments - 1}]} {$segment >= 1} {incr segment -1} {
    set along [expr {$distance * $segment / $segments}]
    if {$along <= $rise} {
      set point_x $driver_x
      set point_y [expr {$driver_y + ($y >= $driver_y ? $along : -$along)}]
    } else {
      set point_x [expr {$driver_x + ($x >= $driver_x ? 1 : -1) * ($along - $rise)}]
      set point_y $y
    }
    set buffer [lindex [static_insert $net [list $load] $::static_repeater_cell $point_x $point_y \
      static_${label}_repeater] 2]
    lappend added $buffer
    set load [$buffer find_pin A]
  }
  return $added
}

proc static_build {net label dont_touch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Repair buffers out. remove_buffers with no instance takes out every buffer of the design.
  set old [lmap inst [static_buffers $net] {$inst getName}]
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  if {[llength [static_buffers $net]]} {
    error "static_trees: buffers left under [$net getName] after remove_buffers"
  }
  set sinks [static_sinks $net]
  set driver [static_location [static_driver $net]]

  # An inverter moves beside the driver and stays on its net, so that the tree of the other polarity starts
  # there rather than behind the levels of this one
  lassign [static_clear {*}$driver] x y
  set inverters {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      lappend inverters [$inst getName]
    }
  }

  # Sinks as the timer sees them
  set nodes {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] getName] ni $inverters} {
      lappend nodes [list {*}[static_location $iterm] $pin]
    }
  }
  if {[llength $nodes] + [llength $inverters] != [llength $sinks]} {
    error "static_trees: [$net getName] has [llength $sinks] sinks in the database and [llength $nodes] in the timer"
  }

  # Cluster levels from the sinks up. A leaf buffer sits at its sinks' centroid and a buffer above at the
  # corner of its cluster nearest the driver, so that a path from the driver runs close to the shortest.
  set buffers {}
  set level 0
  while {[llength $nodes] > 1} {
    set fanout [lindex $::static_fanout [expr {min($level, [llength $::static_fanout] - 1)}]]
    set span [lindex $::static_span [expr {min($level, [llength $::static_span] - 1)}]]
    set cell [lindex $::static_cell [expr {min($level, [llength $::static_cell] - 1)}]]
    lassign [static_extent [concat $nodes [list $driver]]] x0 y0 x1 y1
    if {[llength $nodes] <= $fanout && max($x1 - $x0, $y1 - $y0) <= min($span, $::static_repeater_span)} {
      break
    }
    set next {}
    set count 0
    foreach cluster [static_split $nodes $fanout $span] {
      if {[llength $cluster] == 1} {
        lappend next [lindex $cluster 0]
        continue
      }
      lassign [static_centroid $cluster] x y
      if {$level > 0} {
        lassign [static_extent $cluster] x0 y0 x1 y1
        set x [expr {min(max([lindex $driver 0], $x0), $x1)}]
        set y [expr {min(max([lindex $driver 1], $y0), $y1)}]
      }
      set loads [lmap node $cluster {lindex $node 2}]
      lassign [static_insert $net $loads $cell $x $y static_${label}_l${level}] x y buffer
      lappend buffers $buffer
      lappend next [list $x $y [$buffer find_pin A]]
      incr count
    }
    puts "Static tree $label: level $level, $count $cell over [llength $nodes] nodes"
    set nodes $next
    incr level
  }

  # Repeaters on long wires
  set repeaters {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lassign [static_location [static_driver $current]] driver_x driver_y
    foreach iterm [static_sinks $current] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
      lassign [static_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $::static_repeater_span} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend repeaters {*}[static_repeat $current $pin $label]
      }
    }
  }

  # Every sink must hang under the new tree
  set reached 0
  set depth 0
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] current stage
    set pending [lrange $pending 0 end-1]
    set depth [expr {max($depth, $stage)}]
    foreach iterm [static_sinks $current] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$stage + 1}]]
      } else {
        incr reached
      }
    }
  }
  if {$reached != [llength $sinks]} {
    error "static_trees: [$net getName] reaches $reached of its [llength $sinks] sinks after the rebuild"
  }

  if {$dont_touch} {
    lappend ::static_kept_nets [$net getName]
    foreach buffer [concat $buffers $repeaters] {
      set inst [$block findInst [get_full_name $buffer]]
      lappend ::static_kept_cells [$inst getName]
      lappend ::static_kept_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  puts [format "Static tree %s: %d sinks, %d buffers removed, %d added in %d levels and %d as repeaters, depth %d" \
    $label [llength $sinks] [llength $old] [llength $buffers] $level [llength $repeaters] $depth]
}

# Static nets: the four ports, the outputs of the reset synchronizers and reset tree registers, and the
# inverters' outputs under them. A net is found again from its driver when its tree is built, since
# remove_buffers may keep either of the two nets that it joins.
set ::static_roots {}
foreach port {scan_en test_mode rst_n ring_rst_n} {
  lappend ::static_roots [list $port [$block findBTerm $port] [expr {$port in {scan_en test_mode}}]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]]} {
    continue
  }
  # The mux of each synchronizer drives the only net that leaves its module
  if {[regexp {^(\w+_reset_sync)/} $name -> sync]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [static_sinks [$iterm getNet]] {
        if {![string match $sync/* [[$sink getInst] getName]]} {
          lappend ::static_roots [list $sync $iterm 0]
          break
        }
      }
    }
  } elseif {[string match *_reset_tree.* $name] && [$master isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        regsub -all {[^A-Za-z0-9]+} [string map {$_DFF_P_ {}} $name] _ label
        lappend ::static_roots [list [string trim $label _] $iterm 0]
      }
    }
  }
}

# scan_en and test_mode are constants in sign-off's modes and false paths in the flow's, so their trees get
# dont_touch and stay whole through the later repairs. The resets are timed (the functional mode's bound from
# the ports, removal in the shift mode), so their trees stay open to setup and hold repair.
set ::static_kept_nets {}
set ::static_kept_cells {}
while {[llength $::static_roots]} {
  lassign [lindex $::static_roots 0] label driver dont_touch
  set ::static_roots [lrange $::static_roots 1 end]
  set net [$driver getNet]
  static_build $net $label $dont_touch
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [static_sinks $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match INV* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend ::static_roots [list ${label}_inverted [$inst findITerm Y] $dont_touch]
      }
    }
  }
}

# global_connect skips an instance with dont_touch, so the new buffers get their supplies first
global_connect
foreach name $::static_kept_nets {
  set_dont_touch [get_nets $name]
}
foreach name $::static_kept_cells {
  set_dont_touch [get_cells $name]
}
puts "Static trees: dont_touch on [llength $::static_kept_nets] nets and [llength $::static_kept_cells] buffers"
