# Before the tree: the SRAMs taken off the clock, and for each clock a trunk along the spine with a tap for
# each tile column, and a copy of each clock gate for each column that its registers sit beside

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would put the SRAMs on the macro tree with the tiles and clock them well ahead of their
# logic, so their clock pins are disconnected here and joined to the register tree after it is built
set ::sram_clock_pins {}
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
    $pin disconnect
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins"

# Tile columns: south tile i and north tile 15 - i face each other across the spine, with their clock pins
# at the column's centre
set tile_master [[ord::get_db] findMaster bcu_tile]
set spine_bottom 0.0
set spine_top 1e9
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  if {![regexp {\[(\d+)} [$inst getName] -> index]} {
    error "pre_cts: no tile index in [$inst getName]"
  }
  set column [expr {$index < 8 ? $index : 15 - $index}]
  lappend column_tiles($column) $inst
  set box [$inst getBBox]
  if {$index < 8} {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
  }
}
set columns [lsort -integer [array names column_tiles]]
foreach column $columns {
  set sum 0.0
  foreach inst $column_tiles($column) {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set sum [expr {$sum + double($x) / $dbu}]
  }
  set column_x($column) [expr {$sum / [llength $column_tiles($column)]}]
}
set ::trunk_y [expr {($spine_bottom + $spine_top) / 2}]

# Nearest column to a point of the spine
proc nearest_column {x} {
  upvar 1 columns columns column_x column_x
  set best ""
  foreach column $columns {
    set distance [expr {abs($x - $column_x($column))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  return $best
}

# A trunk buffer that would land on an SRAM moves along the spine to the nearer side of it, 3 um clear
proc clear_of_srams {x} {
  upvar 1 sram_boxes sram_boxes
  foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 3 && $x < $x1 + 3} {
      set x [expr {$x - ($x0 - 3) < ($x1 + 3) - $x ? $x0 - 3 : $x1 + 3}]
    }
  }
  return $x
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master_name x input output {y ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$y eq ""} {
    set y $::trunk_y
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Clock gates: one copy for each column that the gate's registers sit beside, placed among them, so that
# no gated branch runs along the spine. The copies share the gate's enables, so they gate the same cycles.
proc copy_gates {clock} {
  upvar 1 columns columns column_x column_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $clock]
  set gate_count 0
  set copy_count 0
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    array unset group
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set box [[$load getInst] getBBox]
      lappend group([nearest_column [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]) $load
    }
    set sizes [lmap column [array names group] {list $column [llength $group($column)]}]
    set order [lmap pair [lsort -integer -decreasing -index 1 $sizes] {lindex $pair 0}]
    foreach column $order {
      set sx 0.0
      set sy 0.0
      foreach load $group($column) {
        set box [[$load getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set n [llength $group($column)]
      if {$column eq [lindex $order 0]} {
        set copy $gate
        $gated rename "${clock}_gated_${gate_count}_c${column}"
        set copy_net $gated
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_c${column}"]
        [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
        # The test enable is a static tree, which placement left dont_touch. The copy lengthens its leaf
        # net to another column, so the net is left free for the repairs (kept dont_touch, it reached
        # 1,853 ps of slew at a copy's SE on the global routes).
        set test_enable [[$gate findITerm SE] getNet]
        $test_enable setDoNotTouch 0
        [$copy findITerm SE] connect $test_enable
        [$copy findITerm CLK] connect $net
        set copy_net [new_net "${clock}_gated_${gate_count}_c${column}"]
        [$copy findITerm GCLK] connect $copy_net
        foreach load $group($column) {
          $load disconnect
          $load connect $copy_net
        }
        incr copy_count
      }
      $copy setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
      $copy setPlacementStatus PLACED
      lappend ::clock_tree_nets [$copy_net getName]
    }
    incr gate_count
  }
  puts "$clock: $gate_count clock gates, with $copy_count copies"
}

# Trunk: a binary tree over the columns from the spine's centre, each node at the middle of its columns, with
# repeaters at most TOP_TRUNK_SEGMENT um apart, alike on both halves so that every tap sees the same delay.
# Each tap drives its column's two tile clock pins and two branch heads, one for the clock gates and one for
# the plain registers, which the tree builder then extends to their sinks.
proc trunk_node {clock name first last input} {
  upvar 1 column_x column_x sram_boxes sram_boxes columns columns column_tiles column_tiles
  set master BUFx12f_ASAP7_75t_L
  set x [clear_of_srams [expr {($column_x($first) + $column_x($last)) / 2}]]
  set output [new_net "${name}_out"]
  lappend ::trunk_buffers [new_buffer $name $master $x $input $output]
  if {$first == $last} {
    foreach tile $column_tiles($first) {
      [$tile findITerm $clock] connect $output
    }
    foreach kind {gates registers} {
      if {![info exists ::sink_group($clock,$kind,$first)]} {
        continue
      }
      set branch [new_net "${clock}_${kind}_${first}"]
      new_buffer "${clock}_${kind}_${first}_head" $master $x $output $branch
      set ::branch_net($clock,$kind,$first) $branch
      lappend ::clock_tree_nets [$branch getName]
    }
    set ::tap_net($clock,$first) $output
    return
  }
  set middle [expr {($first + $last) / 2}]
  foreach child [list [list $first $middle] [list [expr {$middle + 1}] $last]] {
    lassign $child child_first child_last
    set child_x [clear_of_srams [expr {($column_x($child_first) + $column_x($child_last)) / 2}]]
    set steps [expr {int(ceil(abs($child_x - $x) / $::env(TOP_TRUNK_SEGMENT)))}]
    set net $output
    for {set step 1} {$step < $steps} {incr step} {
      set repeater_x [clear_of_srams [expr {$x + ($child_x - $x) * $step / $steps}]]
      set next [new_net "${name}_to_${child_first}_${child_last}_${step}_net"]
      lappend ::trunk_buffers [new_buffer "${name}_to_${child_first}_${child_last}_${step}" $master $repeater_x $net $next]
      set net $next
    }
    trunk_node $clock "${clock}_trunk_${child_first}_${child_last}" $child_first $child_last $net
  }
}

# Every gate and register on the clock joins a branch of its nearest column
proc build_trunk {clock} {
  upvar 1 column_x column_x sram_boxes sram_boxes columns columns column_tiles column_tiles tile_master tile_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $clock]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      $iterm disconnect
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set column [nearest_column [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
    lappend ::sink_group($clock,$kind,$column) $iterm
  }
  set ::trunk_buffers {}
  trunk_node $clock "${clock}_trunk_root" [lindex $columns 0] [lindex $columns end] $net
  foreach key [array names ::sink_group $clock,*] {
    foreach iterm $::sink_group($key) {
      $iterm disconnect
      $iterm connect $::branch_net($key)
    }
  }
  puts "$clock: trunk of [llength $::trunk_buffers] buffers, [llength $columns] taps, [llength $sinks] branch sinks"
}

set ::clock_tree_nets {}
foreach clock {clk ring_clk} {
  copy_gates $clock
  build_trunk $clock
}
global_connect

# The tree builder builds the branches and the gated nets, and leaves the trunks as they are
# Sink clusters of at most 20 registers within 40 um keep a leaf's load at about 18 fF, which measured 36 ps
# of clock slew at TT on the routed top of the second pass. The builder clusters only nets of 200 sinks or
# more, so cts.tcl also moves leaf buffers that end up far from their registers.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -clk_nets $::clock_tree_nets]
