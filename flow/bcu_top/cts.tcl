# After the tree: SRAM clocks on the register branches, latencies balanced against the tiles' own registers,
# port budgets from the tree's mean arrival, then setup and hold repair at both corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname $::env(POST_CTS_TCL)] clock_procs.tcl]

# Clock gates: the synthesized ICGx1 drives its gated tree's root buffer over tens of um, with a slew of
# 119 ps at SS after the tree step and 309 ps once routed (runs/bcu_top-route-4.rst), so every gate takes the
# ICGx4 of the same flavour. The legalization at the end of this step makes room for the larger cells.
set resized 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICGx[123]_ASAP7_75t_(.*)$} $name -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
    incr resized
  }
}
puts "Clock gates taken to ICGx4: $resized"

# Leaf buffers far from their registers. The builder clusters only nets of 200 sinks or more, and its
# legalization left some leaf buffers 50 to 96 um from a compact group of registers, in the gaps between the
# SRAMs or beyond tile 7, with up to 141 ps of clock slew at TT once routed (second pass). Such a buffer moves
# to its registers' centre, and the legalization below finds it a site there.
set leaf_reach [expr {40 * $dbu}]
set moved 0
set moved_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || [llength [clock_sinks $net]] != [llength $loads]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $loads])}]
  set centre_y [expr {round($sum_y / [llength $loads])}]
  lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
  set far 0
  set spread 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$far > $leaf_reach && $spread < $far} {
    set box [$inst getBBox]
    $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    lappend moved_leaves $inst
    incr moved
    puts [format "Leaf %s moved to its %d registers: farthest %.1f um, then %.1f um from their centre" \
      [$inst getName] [llength $loads] [expr {double($far) / $dbu}] [expr {double($spread) / $dbu}]]
  }
}
puts "Leaf buffers moved: $moved"

# Each SRAM gets a clock branch of its own from the tap of the nearest column: a head buffer beside its
# clock pin, outside the macro, which the balancing below delays to TOP_SRAM_CLOCK_LEAD ps ahead of the
# registers. Hung on a register leaf net, the SRAMs were clocked up to 146 ps after their logic once routed,
# and their 50 ps input hold then took chains of hold buffers on long wires (runs/bcu_top-route-3.rst).
set ::sram_heads {}
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_net ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {![regexp {^clk_trunk_(\d+)_\1_out$} [$net getName]]} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq ""} {
    error "No trunk tap of clk found for [$sram getName]"
  }
  set box [$sram getBBox]
  set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - 3 * $dbu : [$box xMax] + $dbu}]
  set name "clk_sram_[llength $::sram_heads]"
  set branch [new_net "${name}_net"]
  set head [new_buffer "${name}_head" BUFx4f_ASAP7_75t_L [expr {double($x) / $dbu}] $best_net $branch \
    [expr {double($pin_y) / $dbu}]]
  $pin connect $branch
  lappend ::sram_heads [list $head $pin]
  puts "[$sram getName]/clk on ${name}_head, from [$best_net getName], [expr {$best_distance / double($dbu)}] um from its tap"
}

# The moved leaves and the SRAM heads get their sites before the balance measures them
detailed_placement
foreach inst $moved_leaves {
  lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
  set far 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  puts [format "Leaf %s legalized %.1f um from its farthest register" [$inst getName] [expr {double($far) / $dbu}]]
}

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Balancing groups of each clock: each tile (pin arrival plus the tile's insertion), each column's plain
# registers, and each clock gate's registers. Each group's insertion point is the pin that a delay chain goes
# in front of. The slow corner's mean arrival is used, since the fast corner scales with it.
proc balance_groups {clock} {
  upvar 1 block block
  set groups {}
  set insertion [tile_insertion $clock]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp "^${clock}_trunk_(\\d+)_\\1_out\$" $name -> column]} {
      set tiles {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          lappend tiles $iterm
        }
      }
      foreach tile $tiles {
        lappend groups [list "$clock tile [[$tile getInst] getName]" [list $tile] [list $tile] $insertion]
      }
    } elseif {[regexp "^${clock}_registers_(\\d+)\$" $name -> column]} {
      set head [[$net getFirstOutput] getInst]
      lappend groups [list "$clock registers $column" [list [$head findITerm A]] [clock_sinks $net] 0]
    } elseif {[regexp "^${clock}_gates_(\\d+)\$" $name]} {
      foreach pin [clock_sinks $net] {
        set gate [$pin getInst]
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        lappend groups [list "$clock gate [$gate getName]" [list $pin] $sinks 0]
      }
    }
  }
  if {$clock eq "clk"} {
    foreach pair $::sram_heads {
      lassign $pair head pin
      lappend groups [list "$clock SRAM [[$pin getInst] getName]" [list [$head findITerm A]] [list $pin] \
        $::env(TOP_SRAM_CLOCK_LEAD)]
    }
  }
  return $groups
}

# Each group gets buffers in front of its insertion point until its mean arrival is within half a buffer of
# the latest group's. Each tile first gets a strong buffer at its clock pin, which takes its load off the
# tap, so that the taps' delays are settled before the groups are measured. One buffer between a column's
# two pins, 60 um apart, gave them 64 to 74 ps of slew once routed. Each round aims a fifth
# short of the latest group and the next one measures again, since the buffers change the loads upstream.
set balance_step 17.5
proc insert_before {points master clock} {
  upvar 1 block block dbu dbu
  set x 0
  set y 0
  foreach point $points {
    lassign [$point getAvgXY] found point_x point_y
    set x [expr {$x + $point_x / [llength $points]}]
    set y [expr {$y + $point_y / [llength $points]}]
  }
  set name "clock_balance_${clock}_"
  set buffer [insert_buffer -buffer_cell $master -load_pins [lmap point $points {sta_pin $point}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name "${name}_net"]
  return [list [[sta::sta_to_db_inst $buffer] findITerm A]]
}

foreach clock {clk ring_clk} {
  set groups [balance_groups $clock]
  array unset added
  set index 0
  foreach group $groups {
    lassign $group label points sinks offset
    set added($label) 0
    if {[string match "* tile *" $label]} {
      lset groups $index 1 [insert_before $points BUFx12f_ASAP7_75t_L $clock]
    }
    incr index
  }
  estimate_parasitics -placement
  for {set round 0} {$round < 5} {incr round} {
    set means {}
    foreach group $groups {
      lassign $group label points sinks offset
      lappend means [expr {[mean_arrival $sinks] + $offset}]
    }
    set target [tcl::mathfunc::max {*}$means]
    set inserted 0
    set index 0
    foreach group $groups mean $means {
      lassign $group label points sinks offset
      set count [expr {int(floor(($target - $mean) / $balance_step * ($round == 0 ? 0.8 : 1.0) + 0.5))}]
      for {set i 0} {$i < $count} {incr i} {
        set points [insert_before $points BUFx2_ASAP7_75t_L $clock]
      }
      if {$count > 0} {
        incr added($label) $count
        incr inserted $count
        lset groups $index 1 $points
      }
      incr index
    }
    puts [format "%s balance round %d: latest group %.1f ps, earliest %.1f ps, %d buffers" $clock $round $target \
      [tcl::mathfunc::min {*}$means] $inserted]
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  foreach group $groups {
    lassign $group label points sinks offset
    puts [format "  %-60s %7.1f ps over %4d sinks, %2d buffers" $label [expr {[mean_arrival $sinks] + $offset}] [llength $sinks] $added($label)]
  }
}

report_clock_skew

# Scan chains along the tree, ahead of the hold repair. Stitched by location, neighbouring flops on
# different branches took 3,426 of the 6,110 hold buffers of the second pass's tree step.
source $::env(FLOW_COMMON)/scan_reorder.tcl
scan_reorder $::clock_tree_nets

# The clock gates' copies lengthened their enable nets along the spine. The repair puts long wires' buffers
# on their Steiner points, some over a tile, so the legalizer gets the placement's reach (DETAIL_PLACEMENT_ARGS,
# which the flow does not pass to this stage): with the default a rebuild on the fixed ring entry stopped here
# on wire15527 (DPL-0036).
repair_design
repair_timing_helper -max_buffer_percent 30
detailed_placement -max_displacement {50 40}
check_placement -verbose

# Supplies of the repair buffers, and the SLVT share after the Vt swaps
global_connect
source $::env(FLOW_COMMON)/vt_share.tcl
