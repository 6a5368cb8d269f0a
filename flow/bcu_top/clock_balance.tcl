# Clock balance on the routed top, before the ECO's repair, on its extracted parasitics
#
# The tree step balances the clock's groups (each column's tiles, registers and SRAM, and each clock gate's
# registers) on estimated wires. Once routed, the groups in the spine's centre arrived up to 235 ps later than
# estimated (runs/bcu_top-route-4.rst). Here each group is measured again on the extracted wires, and the chain
# of balancing buffers in front of it is lengthened, so that every group meets the latest one. Shortening a
# chain would serve the latest groups better, but the router's incremental mode stops on a removed buffer
# (GRT-0703). The nets that change lose their wires, for the ECO's routing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_step 16.0
set ::eco_touched_nets {}

# Commands around each round's insertions, for a caller whose parasitics need them (global_route.tcl)
if {![info exists ::cb_before_insert]} {
  set ::cb_before_insert {}
  set ::cb_after_insert {}
}

source [file join [file dirname [info script]] clock_procs.tcl]

# The groups of a clock, as the tree step made them: label, insertion point, sinks and lead
proc cb_groups {clock} {
  set block [ord::get_db_block]
  set groups {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp "^${clock}_registers_(\\d+)\$" $name -> column]} {
      set head [[$net getFirstOutput] getInst]
      lappend groups [list "$clock registers $column" [$head findITerm A] [clock_sinks $net] 0.0]
    } elseif {[regexp "^${clock}_gates_(\\d+)\$" $name]} {
      foreach pin [clock_sinks $net] {
        set gate [$pin getInst]
        lappend groups [list "$clock gate [$gate getName]" $pin [clock_sinks [[$gate findITerm GCLK] getNet]] 0.0]
      }
    } elseif {$clock eq "clk" && [regexp {^clk_sram_\d+_net$} $name]} {
      set head [[$net getFirstOutput] getInst]
      set pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend pins $iterm
        }
      }
      lappend groups [list "$clock SRAM [$head getName]" [$head findITerm A] $pins $::env(TOP_SRAM_CLOCK_LEAD)]
    }
  }
  # The tiles' groups: the strong buffer in front of each column's two tile clock pins
  foreach inst [$block getInsts] {
    if {![string match clock_balance_${clock}_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} {
      continue
    }
    set tiles {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend tiles $iterm
      }
    }
    if {[llength $tiles] > 0} {
      lappend groups [list "$clock tiles [$inst getName]" [$inst findITerm A] $tiles [tile_insertion $clock]]
    }
  }
  return $groups
}

proc cb_touch {net} {
  lappend ::eco_touched_nets [$net getName]
}

proc cb_add {point clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$point getAvgXY] found x y
  cb_touch [$point getNet]
  set name "clock_rebalance_${clock}_"
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [sta_pin $point]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name "${name}_net"]
  set inst [sta::sta_to_db_inst $buffer]
  return [$inst findITerm A]
}

foreach clock {clk ring_clk} {
  for {set round 0} {$round < 4} {incr round} {
    set groups [cb_groups $clock]
    set means {}
    foreach group $groups {
      lassign $group label point sinks lead
      lappend means [expr {[mean_arrival $sinks] + $lead}]
    }
    set target [tcl::mathfunc::max {*}$means]
    set added 0
    eval $::cb_before_insert
    foreach group $groups mean $means {
      lassign $group label point sinks lead
      # Whole buffers below the gap only: a rounded count overshoots the latest group, which then moves
      # on by up to half a buffer in every round
      set count [expr {min(8, int(floor(($target - $mean) / $balance_step)))}]
      for {set i 0} {$i < $count} {incr i} {
        set point [cb_add $point $clock]
        incr added
      }
    }
    eval $::cb_after_insert
    puts [format "%s clock balance round %d: %d groups from %.1f to %.1f ps at SS, %d buffers added" \
      $clock $round [llength $groups] [tcl::mathfunc::min {*}$means] $target $added]
    if {$added == 0} {
      break
    }
  }
}
set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
puts "Clock balance: [llength $::eco_touched_nets] nets touched"
