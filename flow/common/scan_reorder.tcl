# Scan chains restitched along the clock tree once it is built, ahead of hold repair

source [file join [file dirname [info script]] scan.tcl]

# Buffers and inverters, through which a chain link may pass after repair
proc scan_is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The next link of a chain from a net: the one scan input or chain end behind it, through buffers and
# inverters, with the buffers passed on the way
proc scan_next {net end} {
    set start [$net getName]
    set found {}
    set passed {}
    set nets [list $net]
    while {[llength $nets]} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {$iterm eq $end} {
                    lappend found $iterm
                } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[scan_is_buffer $inst]} {
                    set output [scan_output_net $inst]
                    if {$output ne "NULL"} {
                        lappend passed $inst
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $found] != 1} {
        error "scan_reorder: [llength $found] chain links behind net $start"
    }
    return [list [lindex $found 0] $passed]
}

# Chains as stitched: for each index, the flops in order, the scan input buffer's net, the chain's end pin
# and the buffers passed on its links
proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![regexp {^scan_in_buffer_(\d+)$} [$inst getName] -> index]} continue
        set output [$block findBTerm "scan_out\[$index\]"]
        set driver [scan_driver [$output getNet]]
        if {$driver eq ""} {
            error "scan_reorder: scan_out\[$index\] has no driver"
        }
        set end [scan_input [$driver getInst]]
        set net [scan_output_net $inst]
        set flops {}
        set buffers {}
        while {1} {
            lassign [scan_next $net $end] link passed
            lappend buffers {*}$passed
            if {$link eq $end} break
            set flop [$link getInst]
            if {[llength $flops] > 100000} {
                error "scan_reorder: chain $index does not end"
            }
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "scan_reorder: [$flop getName] has no output net"
            }
        }
        if {![llength $flops]} {
            error "scan_reorder: chain $index has no flop"
        }
        dict set chains $index [dict create flops $flops start [scan_output_net $inst] end $end buffers $buffers]
    }
    if {![dict size $chains]} {
        error "scan_reorder: no chain starts at a scan_in_buffer_N"
    }
    return $chains
}

# The branch of a clock pin: the first of the named branch nets above its leaf net, through the tree's
# buffers. A pin under none of them counts its leaf net as its branch.
proc scan_branch {iterm branch_nets} {
    set net [$iterm getNet]
    set leaf $net
    while {$net ne "NULL"} {
        if {[$net getName] in $branch_nets} {
            return $net
        }
        set driver [scan_driver $net]
        if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} break
        set net [[scan_input [$driver getInst]] getNet]
    }
    return $leaf
}

# Early arrival of the rising edge, which with both corners loaded is the fast corner's
proc scan_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
}

proc scan_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Flops of one leaf net, each next one the nearest to the last, from a start point
proc scan_nearest_order {flops start} {
    set order {}
    lassign $start x y
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            lassign [scan_center [$flop getBBox]] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign [scan_center [$flop getBBox]] x y
    }
    return $order
}

# Clock nets from the port down to a clock pin's leaf net, through the tree's buffers and the clock gates
proc scan_clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set path [linsert $path 0 $net]
        set driver [scan_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_buffer $inst]} {
            set net [[scan_input $inst] getNet]
        } else {
            break
        }
    }
    return $path
}

# Order of flops below the clock net at depth in their clock paths: the nets below it by their flops' mean
# rank, lowest first, with each net's flops together, so that two neighbours share as much clock path as
# they can. The flops of one leaf net follow each other by location, each the nearest to the last one.
proc scan_tree_order {flops depth start_name rank_name} {
    upvar 1 $start_name start $rank_name rank
    upvar 1 path_of path_of
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $path_of($flop) $depth] $flop
    }
    if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne ""} {
        return [scan_tree_order $flops [expr {$depth + 1}] start rank]
    }
    set order {}
    if {[dict exists $groups ""]} {
        foreach flop [scan_nearest_order [dict get $groups ""] $start] {
            lappend order $flop
            set start [scan_center [$flop getBBox]]
        }
        dict unset groups ""
    }
    set ranked {}
    dict for {net members} $groups {
        lappend ranked [list [scan_mean [lmap flop $members {set rank($flop)}]] $members]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        lappend order {*}[scan_tree_order [lindex $entry 1] [expr {$depth + 1}] start rank]
    }
    return $order
}

# Restitches every chain of the top's own flops along its clock tree, once the tree is built. Each clock's
# flops are shared out again among its chains in the tree's order with each level taken from west to east,
# and the chains keep their lengths and ports. Each chain then follows the tree with each level taken from
# the latest early arrival to the earliest, so that a step between two clock nets goes from a later clock to
# an earlier one. branch_nets names the nets that head the branches, for the report.
proc scan_reorder {branch_nets} {
    set chains [scan_chains]

    # Clock of each chain, and each flop's clock path, place and early arrival
    set domains {}
    set link_buffers {}
    dict for {index chain} $chains {
        lappend link_buffers {*}[dict get $chain buffers]
        set flops [dict get $chain flops]
        set port [scan_clock_port [[lindex $flops 0] findITerm CLK]]
        set x_sum 0.0
        foreach flop $flops {
            set clock_pin [$flop findITerm CLK]
            if {[scan_clock_port $clock_pin] ne $port} {
                error "scan_reorder: chain $index has flops on more than one clock"
            }
            set leaf [$clock_pin getNet]
            if {![info exists leaf_path($leaf)]} {
                set leaf_path($leaf) [scan_clock_path $clock_pin]
            }
            set path_of($flop) $leaf_path($leaf)
            set leaf_of($flop) $leaf
            set branch_of($flop) [scan_branch $clock_pin $branch_nets]
            set x_of($flop) [lindex [scan_center [$flop getBBox]] 0]
            set late_first($flop) [expr {-[scan_arrival $clock_pin]}]
            set x_sum [expr {$x_sum + $x_of($flop)}]
        }
        dict lappend domains $port [list [expr {$x_sum / [llength $flops]}] $index]
    }

    # Each clock's flops shared out among its chains from west to east
    dict for {port entries} $domains {
        set flops {}
        set indices {}
        foreach entry [lsort -real -index 0 $entries] {
            set index [lindex $entry 1]
            lappend indices $index
            lappend flops {*}[dict get $chains $index flops]
        }
        set west {0 0}
        set shared [scan_tree_order $flops 0 west x_of]
        foreach index $indices {
            set chain [dict get $chains $index]
            set size [llength [dict get $chain flops]]
            set group [lrange $shared 0 [expr {$size - 1}]]
            set shared [lrange $shared $size end]
            set net [dict get $chain start]
            set point [scan_center [[[scan_driver $net] getInst] getBBox]]
            set order [scan_tree_order $group 0 point late_first]

            # Each scan input from the flop before it, and the end from the last one
            set crossings 0
            set previous ""
            foreach flop $order {
                set input [$flop findITerm SI]
                $input disconnect
                $input connect $net
                if {$previous ne "" && $branch_of($previous) ne $branch_of($flop)} {
                    incr crossings
                }
                set net [[$flop findITerm QN] getNet]
                set previous $flop
            }
            set end [dict get $chain end]
            $end disconnect
            $end connect $net
            set leaves [llength [lsort -unique [lmap flop $order {set leaf_of($flop)}]]]
            set branches [llength [lsort -unique [lmap flop $order {set branch_of($flop)}]]]
            puts "Scan chain $index on $port: [llength $order] flops on $leaves leaf nets and $branches branches, $crossings steps between branches"
        }
    }

    # Buffers that repair put on the old links now drive nothing. They go through the resizer, once the
    # estimate has caught up with the new links: remove_buffers refuses a netlist edited since the last
    # estimate (EST-0104), and cells destroyed by odb here left the later repair_design with a stale pin
    # (ORD-2018).
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set names [lsort -unique [lmap inst $link_buffers {$inst getName}]]
    set removed 0
    while {1} {
        set unloaded {}
        set kept {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set output [scan_output_net $inst]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
                lappend kept $name
            } else {
                lappend unloaded $name
            }
        }
        set names $kept
        if {![llength $unloaded]} break
        incr removed [llength $unloaded]
        remove_buffers {*}[lmap name $unloaded {get_cells $name}]
    }
    puts "scan_reorder: $removed buffers on the old links removed"
    estimate_parasitics -placement

    # Traced again: every chain keeps its length, and every flop is on one chain
    set restitched [scan_chains]
    set all {}
    dict for {index chain} $chains {
        set flops [dict get $restitched $index flops]
        if {[llength $flops] != [llength [dict get $chain flops]]} {
            error "scan_reorder: chain $index has [llength $flops] flops, [llength [dict get $chain flops]] before"
        }
        lappend all {*}$flops
    }
    if {[llength [lsort -unique $all]] != [llength $all]} {
        error "scan_reorder: a flop is on two chains"
    }
}
