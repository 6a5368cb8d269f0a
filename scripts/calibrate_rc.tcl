# Wire RC for estimation, fitted to a routed database and its extracted parasitics (openroad)

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results [setting RESULTS_DIR .]
set database [file normalize [setting RC_DATABASE $results/5_3_fillcell.odb]]
set spef [file normalize [setting RC_SPEF [file dirname $database]/5_4_extract.spef]]
set sdc [file normalize [setting RC_SDC [file dirname $database]/4_cts.sdc]]
set baseline [file normalize [setting RC_BASELINE [setting LAYER_PARASITICS_FILE $::env(PLATFORM_DIR)/setRC.tcl]]]
set output [file normalize [setting RC_OUTPUT $root/flow/bcu_top/rc_calibrated.tcl]]
set report [setting RC_REPORT ""]
set table [setting RC_TABLE ""]
# A layer gets its own fitted RC only where it carries this share of a kind's routed length
set min_layer_share 0.02

set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

set started [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $database
read_sdc $sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
say "Wire RC calibration on $database"
say "  parasitics $spef, constraints $sdc, slow corner libraries, baseline model $baseline"

# Routing and cut layers, bottom up
set routing_layers {}
set cut_below {}
set previous_cut ""
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    CUT {
      set previous_cut [$layer getName]
    }
    ROUTING {
      lappend routing_layers [$layer getName]
      dict set cut_below [$layer getName] $previous_cut
    }
  }
}

# Cut layer and cut count of a via, by its name
proc via_cuts {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set count 0
    set cut ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set cut [$layer getName]
        incr count
      }
    }
    set via_cache($name) [list $cut [expr {max($count, 1)}] [[$via getBottomLayer] getName] \
      [[$via getTopLayer] getName]]
  }
  return $via_cache($name)
}

# Routed length on each layer (um) and vias on each cut layer (one over the cuts of each, so that a via of
# two cuts counts half) from a net's wire
set decoder [odb::dbWireDecoder]
set opcodes [dict create]
foreach opcode {PATH JUNCTION SHORT POINT POINT_EXT VIA TECH_VIA END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$opcode] $opcode
}
proc wire_measure {wire} {
  global dbu decoder opcodes
  $decoder begin $wire
  set lengths [dict create]
  set vias [dict create]
  set layer ""
  set have_point 0
  while {1} {
    set op [$decoder next]
    set opcode [expr {[dict exists $opcodes $op] ? [dict get $opcodes $op] : ""}]
    if {$opcode eq "END_DECODE"} {
      break
    }
    switch $opcode {
      PATH - JUNCTION - SHORT {
        set layer [[$decoder getLayer] getName]
        set have_point 0
      }
      POINT - POINT_EXT {
        lassign [$decoder getPoint] x y
        if {$have_point} {
          dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        set have_point 1
      }
      VIA - TECH_VIA {
        set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign [via_cuts $via] cut cuts bottom top
        dict set vias $cut [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0.0} + 1.0 / $cuts]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  set microns [dict create]
  dict for {name length} $lengths {
    dict set microns $name [expr {double($length) / $dbu}]
  }
  return [list $microns $vias]
}

# Clock net classes: the trunk (ports, trunk repeaters, taps, SRAM branches) and the balancing chains by name,
# leaves by a register or macro clock pin among their loads, then the trees below the branch heads and below
# the clock gates
proc clock_class {net} {
  set name [get_full_name $net]
  if {[regexp {^(ring_)?clk$|_trunk_|^clk_sram_} $name]} {
    return trunk
  }
  if {[string match clock_balance_* $name]} {
    return balance
  }
  set pins [$net pin_iterator]
  set leaf 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [get_property $pin is_register_clock]} {
      set leaf 1
    }
  }
  $pins finish
  if {$leaf} {
    return leaf
  }
  if {[regexp {clk_gated_\d+_c\d+$} $name]} {
    return gated
  }
  if {[regexp {clk_(gates|registers)_\d+$} $name]} {
    return branch
  }
  return other
}

# Nets with wires: kind, class and routed measures
set nets {}
set unmatched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    incr unmatched
    continue
  }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set class [expr {$kind eq "clock" ? [clock_class $sta_net] : "signal"}]
  lassign [wire_measure [$net getWire]] lengths vias
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  dict set nets $name [dict create kind $kind class $class lengths $lengths vias $vias length $total \
    pins [llength [$net getITerms]]]
}
set routed_total 0.0
dict for {name data} $nets {
  set routed_total [expr {$routed_total + [dict get $data length]}]
}
say [format "Nets with wires: %d, %.0f um routed, left out as unknown to the timer: %d (%d s)" [dict size $nets] \
  $routed_total $unmatched [elapsed]]

# Extracted wire resistance (ohm, the sum of the net's resistors) and capacitance (fF, ground and coupling)
set channel [open $spef]
set names [dict create]
set pin_cap_included 1
set c_scale 1.0
set r_scale 1.0
set net_name ""
set section ""
set extracted [dict create]
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  switch -glob -- $line {
    "\\*D_NET *" {
      lassign $line keyword token cap
      set net_name [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]
      set net_cap [expr {$cap * $c_scale}]
      set net_res 0.0
      set section ""
    }
    "\\*RES" {
      set section res
    }
    "\\*CAP" - "\\*CONN" {
      set section ""
    }
    "\\*END" {
      if {$net_name ne ""} {
        dict set extracted [string map {\\ ""} $net_name] [list [expr {$net_res * $r_scale}] $net_cap]
      }
      set net_name ""
      set section ""
    }
    "\\*DESIGN_FLOW*" {
      if {[string match {*PIN_CAP NONE*} $line]} {
        set pin_cap_included 0
      }
    }
    "\\*C_UNIT *" {
      lassign $line keyword value unit
      set c_scale [expr {$value * [dict get {PF 1e3 FF 1.0 NF 1e6} [string toupper $unit]]}]
    }
    "\\*R_UNIT *" {
      lassign $line keyword value unit
      set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
    }
    "\\**" {
      if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
        dict set names "*$index" $name
      }
    }
    default {
      if {$section eq "res" && [llength $line] == 4} {
        set net_res [expr {$net_res + [lindex $line 3]}]
      }
    }
  }
}
close $channel
set pin_cap_note [expr {$pin_cap_included ? "included, subtracted" : "not included"}]
say "Extracted nets: [dict size $extracted], pin capacitance $pin_cap_note ([elapsed] s)"

# Pin capacitance comes off the SPEF total where the file includes it. The SPEF escapes characters of the
# names that the database keeps plain, and the reverse, so names are matched without their backslashes.
set missing 0
foreach name [dict keys $nets] {
  set key [string map {\\ ""} $name]
  if {![dict exists $extracted $key]} {
    incr missing
    dict unset nets $name
    continue
  }
  lassign [dict get $extracted $key] res cap
  if {$pin_cap_included} {
    set cap [expr {$cap - [sta::capacitance_sta_ui [[sta::find_net $name] pin_capacitance $scene max]]}]
  }
  dict set nets $name res $res
  dict set nets $name cap $cap
}
if {$missing} {
  say "Nets with wires but no extracted parasitics, left out: $missing"
}

# Least squares by the normal equations, with partial pivoting; rows are {values target}
proc least_squares {rows size} {
  for {set i 0} {$i < $size} {incr i} {
    set b($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows {
    lassign $row values target
    for {set i 0} {$i < $size} {incr i} {
      set vi [lindex $values $i]
      if {$vi == 0} continue
      set b($i) [expr {$b($i) + $vi * $target}]
      for {set j 0} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + $vi * [lindex $values $j]}]
      }
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      if {abs($a($i,$k)) > abs($a($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($a($pivot,$k)) < 1e-12} {
      error "least squares: singular system at column $k"
    }
    if {$pivot != $k} {
      for {set j 0} {$j < $size} {incr j} {
        set swap $a($k,$j)
        set a($k,$j) $a($pivot,$j)
        set a($pivot,$j) $swap
      }
      set swap $b($k)
      set b($k) $b($pivot)
      set b($pivot) $swap
    }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
      set b($i) [expr {$b($i) - $factor * $b($k)}]
    }
  }
  set solution [lrepeat $size 0.0]
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $b($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $a($i,$j) * [lindex $solution $j]}]
    }
    lset solution $i [expr {$sum / $a($i,$i)}]
  }
  return $solution
}

# Resistance of one via cut on each cut layer (ohm): the database's own where set, as the extraction step
# sets them, or else the platform's, which are the same figures
set via_resistance [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    dict set via_resistance [$layer getName] [$layer getResistance]
  }
}
set via_source "the database"
if {![dict size $via_resistance]} {
  set via_source "the platform's setRC.tcl"
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut value]} {
      dict set via_resistance $cut [sta::resistance_ui_sta $value]
    }
  }
  close $channel
}

# Regressors of a fit: layers with enough length on their own and the rest of the length as one term. The
# resistance fit takes the vias' known resistance off each net's total and has one more term for each pin,
# the pin's own access to its cell, which the extraction counts and the wires do not show.
proc fit_layers {names} {
  global nets routing_layers min_layer_share
  set total 0.0
  foreach name $names {
    dict for {layer length} [dict get $nets $name lengths] {
      set sum($layer) [expr {([info exists sum($layer)] ? $sum($layer) : 0.0) + $length}]
      set total [expr {$total + $length}]
    }
  }
  set own {}
  set rest {}
  foreach layer $routing_layers {
    if {![info exists sum($layer)]} continue
    if {$sum($layer) >= $min_layer_share * $total} {
      lappend own $layer
    } else {
      lappend rest $layer
    }
  }
  return [list $own $rest]
}

proc fit_rows {names own rest quantity} {
  global nets via_resistance
  set rows {}
  foreach name $names {
    set lengths [dict get $nets $name lengths]
    set values {}
    foreach layer $own {
      lappend values [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    }
    if {[llength $rest]} {
      set other 0.0
      foreach layer $rest {
        if {[dict exists $lengths $layer]} {
          set other [expr {$other + [dict get $lengths $layer]}]
        }
      }
      lappend values $other
    }
    set target [dict get $nets $name $quantity]
    if {$quantity eq "res"} {
      dict for {cut count} [dict get $nets $name vias] {
        if {[dict exists $via_resistance $cut]} {
          set target [expr {$target - $count * [dict get $via_resistance $cut]}]
        }
      }
      lappend values [dict get $nets $name pins]
    }
    lappend rows [list $values $target]
  }
  return $rows
}

# Relative error of the fitted totals over a set of rows
proc fit_error {rows solution} {
  set sum_error 0.0
  set sum_target 0.0
  foreach row $rows {
    lassign $row values target
    set model 0.0
    foreach value $values coefficient $solution {
      set model [expr {$model + $value * $coefficient}]
    }
    set sum_error [expr {$sum_error + abs($model - $target)}]
    set sum_target [expr {$sum_target + abs($target)}]
  }
  return [expr {$sum_target > 0 ? $sum_error / $sum_target : 0.0}]
}

# One fit of resistance or capacitance over a set of nets, with the same fit on its even and odd halves to
# show whether the figures are stable
proc fit {names quantity} {
  lassign [fit_layers $names] own rest
  set terms [concat $own [expr {[llength $rest] ? [list [join $rest +]] : {}}]]
  if {$quantity eq "res"} {
    lappend terms pin
  }
  set rows [fit_rows $names $own $rest $quantity]
  set solution [least_squares $rows [llength $terms]]
  set halves {}
  foreach parity {0 1} {
    set half {}
    set index 0
    foreach row $rows {
      if {$index % 2 == $parity} {
        lappend half $row
      }
      incr index
    }
    lappend halves [least_squares $half [llength $terms]]
  }
  set result [dict create]
  foreach term $terms value $solution even [lindex $halves 0] odd [lindex $halves 1] {
    set spread [expr {$value != 0 ? abs($even - $odd) / abs($value) : 1.0}]
    dict set result $term [list $value $spread]
  }
  dict set result _error [fit_error $rows $solution]
  dict set result _nets [llength $rows]
  return $result
}

set kinds {clock signal}
set clock_classes {trunk branch gated leaf balance other}
foreach group [concat $kinds $clock_classes] {
  set members($group) {}
}
dict for {name data} $nets {
  lappend members([dict get $data kind]) $name
  if {[dict get $data kind] eq "clock"} {
    lappend members([dict get $data class]) $name
  }
}
set members(all) [concat $members(clock) $members(signal)]

# Routed length by layer and kind
say ""
say "Routed length by layer (um), from the wires"
say [format "  %-8s %12s %12s %s" layer "clock tree" signal "clock share"]
foreach layer $routing_layers {
  foreach kind $kinds {
    set layer_length($kind) 0.0
    foreach name $members($kind) {
      set lengths [dict get $nets $name lengths]
      if {[dict exists $lengths $layer]} {
        set layer_length($kind) [expr {$layer_length($kind) + [dict get $lengths $layer]}]
      }
    }
  }
  if {$layer_length(clock) + $layer_length(signal) == 0} continue
  say [format "  %-8s %12.1f %12.1f %10.1f%%" $layer $layer_length(clock) $layer_length(signal) \
    [expr {100.0 * $layer_length(clock) / ($layer_length(clock) + $layer_length(signal))}]]
}

# Per-layer fits, per kind and over all nets
proc report_fit {title result unit} {
  say $title
  dict for {term pair} $result {
    if {[string match _* $term]} continue
    lassign $pair value spread
    say [format "    %-8s %9.4f %-8s halves differ by %5.1f%%" $term $value \
      [expr {$term eq "pin" ? "ohm" : $unit}] [expr {100 * $spread}]]
  }
  say [format "    %d nets, mean absolute error of the fitted net totals %.1f%%" [dict get $result _nets] \
    [expr {100 * [dict get $result _error]}]]
}

say ""
say "Least squares fits over nets with per-layer lengths (via resistance from $via_source:\
  [join [lmap {cut value} $via_resistance {format "%s %.1f" $cut $value}] ", "] ohm)"
foreach group {clock signal all} {
  set fits($group,cap) [fit $members($group) cap]
  set fits($group,res) [fit $members($group) res]
  set title [dict get {clock "clock tree nets" signal "signal nets" all "all nets"} $group]
  report_fit "  $title, capacitance" $fits($group,cap) fF/um
  report_fit "  $title, resistance less the vias" $fits($group,res) ohm/um
}

# Steiner lengths of the placement estimate: wire capacitance under a model of 1 fF/um. A second estimate
# with 2 fF/um on clock nets shows which model the estimator gives each net: it times the nets that drive
# register clock pins, the leaves, with the signal model.
set unit_res [sta::resistance_sta_ui 1.0]
set unit_cap [sta::capacitance_sta_ui 1e-15]
set_wire_rc -signal -resistance $unit_res -capacitance $unit_cap
set_wire_rc -clock -resistance $unit_res -capacitance $unit_cap
estimate_parasitics -placement
dict for {name data} $nets {
  dict set nets $name steiner [expr {[[sta::find_net $name] wire_capacitance $scene max] * 1e15}]
}
set_wire_rc -clock -resistance $unit_res -capacitance [expr {2 * $unit_cap}]
estimate_parasitics -placement
set members(timed_clock) {}
set members(timed_signal) {}
set timed_changes {}
dict for {name data} $nets {
  set steiner [dict get $data steiner]
  set doubled [expr {[[sta::find_net $name] wire_capacitance $scene max] * 1e15}]
  set timed [expr {$steiner > 0 && $doubled > 1.5 * $steiner ? "clock" : "signal"}]
  if {$steiner > 0 && $timed ne [dict get $data kind]} {
    dict incr timed_changes "[dict get $data kind] [dict get $data class] as $timed"
  }
  if {$steiner > 0 || [dict get $data kind] eq "signal"} {
    lappend members(timed_$timed) $name
  }
}
say ""
say "Nets that the placement estimate times with the other kind's model:"
dict for {label count} $timed_changes {
  say "  $count $label"
}

# Effective values for each kind's mix of layers: extracted totals over routed and over estimated length.
# Each net's resistance is also fitted as a part that grows with its Steiner length and a part for each pin
# (the pins' via stacks and access to their cells), since only the first belongs in a per-um model.
say ""
say "Effective values for each kind's mix of layers"
say [format "  %-13s %8s %8s %8s %8s %7s %8s %8s %9s %9s" group "R/routed" "C/routed" "R/est" "C/est" detour \
  "R slope" "R pin" "routed um" "est um"]
foreach group [concat timed_clock timed_signal $kinds $clock_classes] {
  set sum_res 0.0
  set sum_cap 0.0
  set sum_routed 0.0
  set sum_steiner 0.0
  set rows {}
  foreach name $members($group) {
    set steiner [dict get $nets $name steiner]
    set sum_res [expr {$sum_res + [dict get $nets $name res]}]
    set sum_cap [expr {$sum_cap + [dict get $nets $name cap]}]
    set sum_routed [expr {$sum_routed + [dict get $nets $name length]}]
    set sum_steiner [expr {$sum_steiner + $steiner}]
    if {$steiner > 0} {
      lappend rows [list [list $steiner [dict get $nets $name pins]] [dict get $nets $name res]]
    }
  }
  if {$sum_routed == 0 || $sum_steiner == 0 || [llength $rows] < 10} continue
  lassign [least_squares $rows 2] slope per_pin
  set halves {}
  foreach parity {0 1} {
    set half {}
    set index 0
    foreach row $rows {
      if {$index % 2 == $parity} {
        lappend half $row
      }
      incr index
    }
    lappend halves [lindex [least_squares $half 2] 0]
  }
  set slope_spread($group) [expr {abs([lindex $halves 0] - [lindex $halves 1]) / abs($slope)}]
  set effective($group) [list $slope [expr {$sum_cap / $sum_steiner}]]
  say [format "  %-13s %8.2f %8.4f %8.2f %8.4f %7.3f %8.2f %8.1f %9.0f %9.0f" $group \
    [expr {$sum_res / $sum_routed}] [expr {$sum_cap / $sum_routed}] [expr {$sum_res / $sum_steiner}] \
    [expr {$sum_cap / $sum_steiner}] [expr {$sum_routed / $sum_steiner}] $slope $per_pin $sum_routed $sum_steiner]
}
say "  (ohm/um, fF/um and ohm. timed_clock and timed_signal are the nets that the estimate times with the clock"
say "  and the signal model, clock and signal the nets of each kind. R/est and C/est are totals per um of the"
say "  estimate's Steiner length, so they carry the routes' detours, vias and pin access. R slope and R pin are"
say "  the fit of each net's resistance to its Steiner length and its pins.)"
foreach group {timed_clock timed_signal} {
  say [format "  %s: R slope on the even and odd halves differs by %.1f%%" $group \
    [expr {100 * $slope_spread($group)}]]
}
say "  The calibrated model takes R slope and C/est of timed_clock and timed_signal: the pins' own resistance"
say "  does not grow with length, and a per-um figure that carried it would slow every long net."

# Calibrated model file
lassign $effective(timed_clock) clock_res clock_cap
lassign $effective(timed_signal) signal_res signal_cap
set layer_lines {}
set cap_all $fits(all,cap)
set res_all $fits(all,res)
foreach layer $routing_layers {
  if {![dict exists $cap_all $layer] || ![dict exists $res_all $layer]} continue
  lassign [dict get $cap_all $layer] cap cap_spread
  lassign [dict get $res_all $layer] res res_spread
  if {$cap <= 0 || $res <= 0 || $cap_spread > 0.1 || $res_spread > 0.1} {
    say "  $layer keeps the platform's layer RC: fit $res ohm/um, $cap fF/um, halves differ by\
      [format %.0f%% [expr {100 * max($cap_spread, $res_spread)}]]"
    continue
  }
  lappend layer_lines [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer \
    [sta::resistance_sta_ui $res] [sta::capacitance_sta_ui [expr {$cap * 1e-15}]]]
}
# Inputs named as under the repository's build folder where they are
proc build_path {path} {
  global root
  set build $root/build
  set prefixes [list [file normalize $build]]
  if {[file exists $build] && [file type $build] eq "link"} {
    lappend prefixes [file normalize [file join $root [file readlink $build]]]
  }
  foreach prefix $prefixes {
    if {[string first $prefix/ $path] == 0} {
      return build/[string range $path [string length $prefix/] end]
    }
  }
  return $path
}
set channel [open $output w]
puts $channel "# Generated by scripts/calibrate_rc.tcl from [build_path $database]\
  and [file tail $spef], do not edit"
puts $channel ""
puts $channel "# Layers the fit leaves out keep the platform's values"
puts $channel "source \$::env(PLATFORM_DIR)/setRC.tcl"
puts $channel ""
puts $channel "# Per routed um of each layer, for estimates on global routes"
foreach line $layer_lines {
  puts $channel $line
}
puts $channel ""
puts $channel "# Per um of placement estimate, over the nets that each model times: capacitance as the extracted"
puts $channel "# total over Steiner length, resistance as the part of each net's total that grows with its Steiner"
puts $channel "# length"
puts $channel [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" \
  [sta::resistance_sta_ui $signal_res] [sta::capacitance_sta_ui [expr {$signal_cap * 1e-15}]]]
puts $channel [format "set_wire_rc -clock -resistance %.5e -capacitance %.5e" \
  [sta::resistance_sta_ui $clock_res] [sta::capacitance_sta_ui [expr {$clock_cap * 1e-15}]]]
close $channel
say ""
say "Wrote $output"

# Timing of a clock net's stage: the driver's input pin to its latest load, the loads' worst slew, and the
# wire capacitance
proc stage_measure {name} {
  global scene
  set net [sta::find_net $name]
  set driver ""
  set latest ""
  set slew 0.0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    } elseif {[$pin is_load]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
      set pin_slew [get_property $pin slew_max]
      if {$pin_slew ne "" && $pin_slew > $slew} {
        set slew $pin_slew
      }
    }
  }
  $pins finish
  set start ""
  if {$driver ne ""} {
    if {[$driver is_top_level_port]} {
      set start [get_property $driver arrival_max_rise]
    } else {
      foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
        set input_net [$input net]
        if {$input_net ne "NULL" && $input_net ne "" && [[sta::sta_to_db_net $input_net] getSigType] eq "CLOCK"} {
          set start [get_property $input arrival_max_rise]
        }
      }
    }
  }
  set delay [expr {$start ne "" && $latest ne "" ? $latest - $start : ""}]
  return [list [expr {[$net wire_capacitance $scene max] * 1e15}] $delay $slew]
}

proc clock_pin_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin is_register_clock]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        dict set arrivals [get_full_name $pin] $arrival
      }
    }
  }
  return $arrivals
}

proc measure_state {state} {
  global nets members
  foreach name $members(clock) {
    dict set nets $name $state [stage_measure $name]
  }
  foreach name $members(signal) {
    dict set nets $name $state [list [expr {[[sta::find_net $name] wire_capacitance $::scene max] * 1e15}]]
  }
  set ::arrivals($state) [clock_pin_arrivals]
  set ::slack($state) [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::scene max]]]
}

# The three states: baseline estimate, calibrated estimate, extracted
source $baseline
estimate_parasitics -placement
measure_state old
say "Timed on the baseline estimate ([elapsed] s)"
source $output
estimate_parasitics -placement
measure_state new
say "Timed on the calibrated estimate ([elapsed] s)"
read_spef $spef
measure_state ext
say "Timed on the extracted parasitics ([elapsed] s)"

# Estimate against extraction for each clock net class
say ""
say "Clock nets, estimate against extraction at the slow corner (sums over the class; delay is the stage from"
say "the driver's input pin to its latest load, error the mean of |estimate - extracted| over the nets)"
say [format "  %-8s %5s | %8s %8s %8s | %6s %6s %6s | %7s %7s %7s %7s | %6s %6s %6s" class nets "C old" "C new" \
  "C ext" "D old" "D new" "D ext" "err old" "err new" "worst o" "worst n" "S old" "S new" "S ext"]
foreach class $clock_classes {
  if {![llength $members($class)]} continue
  foreach state {old new ext} {
    set state_cap($state) 0.0
    set state_delay($state) 0.0
    set state_slew($state) 0.0
  }
  set error_old 0.0
  set error_new 0.0
  set worst_old 0.0
  set worst_new 0.0
  set count 0
  foreach name $members($class) {
    set complete 1
    foreach state {old new ext} {
      lassign [dict get $nets $name $state] c d s
      set state_cap($state) [expr {$state_cap($state) + $c}]
      set state_slew($state) [expr {max($state_slew($state), $s)}]
      if {$d eq ""} {
        set complete 0
      }
    }
    if {!$complete} continue
    incr count
    set d_ext [lindex [dict get $nets $name ext] 1]
    set d_old [lindex [dict get $nets $name old] 1]
    set d_new [lindex [dict get $nets $name new] 1]
    set state_delay(old) [expr {$state_delay(old) + $d_old}]
    set state_delay(new) [expr {$state_delay(new) + $d_new}]
    set state_delay(ext) [expr {$state_delay(ext) + $d_ext}]
    set error_old [expr {$error_old + abs($d_old - $d_ext)}]
    set error_new [expr {$error_new + abs($d_new - $d_ext)}]
    set worst_old [expr {max($worst_old, abs($d_old - $d_ext))}]
    set worst_new [expr {max($worst_new, abs($d_new - $d_ext))}]
  }
  set count [expr {max($count, 1)}]
  say [format "  %-8s %5d | %8.1f %8.1f %8.1f | %6.1f %6.1f %6.1f | %7.1f %7.1f %7.1f %7.1f | %6.1f %6.1f %6.1f" \
    $class [llength $members($class)] $state_cap(old) $state_cap(new) $state_cap(ext) \
    [expr {$state_delay(old) / $count}] [expr {$state_delay(new) / $count}] [expr {$state_delay(ext) / $count}] \
    [expr {$error_old / $count}] [expr {$error_new / $count}] $worst_old $worst_new $state_slew(old) \
    $state_slew(new) $state_slew(ext)]
}
say "  (C in fF, summed; D in ps, the mean stage delay, then its mean and worst absolute error; S the worst load"
say "  slew in ps)"

# Signal nets' wire capacitance
foreach state {old new ext} {
  set state_cap($state) 0.0
}
foreach name $members(signal) {
  foreach state {old new ext} {
    set state_cap($state) [expr {$state_cap($state) + [lindex [dict get $nets $name $state] 0]}]
  }
}
say ""
say [format "Signal nets' wire capacitance: %.0f fF baseline, %.0f fF calibrated, %.0f fF extracted" \
  $state_cap(old) $state_cap(new) $state_cap(ext)]

# Register clock pin arrivals, the figure the tree step balances. The offset is the mean of estimate less
# extraction; the relative error leaves it out, since a common offset does not change the balance.
say ""
say "Register and macro clock pin arrivals at the slow corner (ps)"
say [format "  %-10s %5s %7s %7s %7s %7s | %7s %9s %9s %9s" state pins mean min max spread offset "mean|err|" \
  "rel mean" "rel worst"]
foreach state {old new ext} {
  set values [dict values $arrivals($state)]
  set sum 0.0
  set sum_difference 0.0
  set count 0
  dict for {pin value} $arrivals($state) {
    set sum [expr {$sum + $value}]
    if {[dict exists $arrivals(ext) $pin]} {
      set sum_difference [expr {$sum_difference + $value - [dict get $arrivals(ext) $pin]}]
      incr count
    }
  }
  set offset [expr {$sum_difference / max($count, 1)}]
  set error 0.0
  set relative 0.0
  set worst 0.0
  dict for {pin value} $arrivals($state) {
    if {[dict exists $arrivals(ext) $pin]} {
      set difference [expr {$value - [dict get $arrivals(ext) $pin]}]
      set error [expr {$error + abs($difference)}]
      set relative [expr {$relative + abs($difference - $offset)}]
      set worst [expr {max($worst, abs($difference - $offset))}]
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  say [format "  %-10s %5d %7.1f %7.1f %7.1f %7.1f | %7.1f %9.1f %9.1f %9.1f" \
    [dict get {old baseline new calibrated ext extracted} $state] [llength $values] \
    [expr {$sum / [llength $values]}] $low $high [expr {$high - $low}] $offset [expr {$error / max($count, 1)}] \
    [expr {$relative / max($count, 1)}] $worst]
}

# The clock nets that the estimate misses most, with their detour over the Steiner length
set misses {}
foreach name $members(clock) {
  set d_ext [lindex [dict get $nets $name ext] 1]
  set d_new [lindex [dict get $nets $name new] 1]
  if {$d_ext ne "" && $d_new ne ""} {
    lappend misses [list $name [expr {$d_ext - $d_new}]]
  }
}
say ""
say "Clock nets whose stage delay the calibrated estimate misses most (um, fF, ps)"
say [format "  %-40s %-7s %4s %7s %7s %6s %6s %6s %6s %6s %6s" net class pins routed steiner detour "C est" \
  "C ext" "D old" "D new" "D ext"]
set misses [lmap miss $misses {list [lindex $miss 0] [expr {abs([lindex $miss 1])}]}]
foreach miss [lrange [lsort -real -decreasing -index 1 $misses] 0 14] {
  set name [lindex $miss 0]
  set data [dict get $nets $name]
  set steiner [dict get $data steiner]
  say [format "  %-40s %-7s %4d %7.1f %7.1f %6.2f %6.1f %6.1f %6.1f %6.1f %6.1f" $name [dict get $data class] \
    [dict get $data pins] [dict get $data length] $steiner \
    [expr {$steiner > 0 ? [dict get $data length] / $steiner : 0}] \
    [lindex [dict get $data new] 0] [lindex [dict get $data ext] 0] [lindex [dict get $data old] 1] \
    [lindex [dict get $data new] 1] [lindex [dict get $data ext] 1]]
}

say ""
foreach state {old new ext} {
  lassign $slack($state) wns tns
  say [format "Setup at the slow corner, %-10s WNS %8.1f ps, TNS %10.1f ps" \
    [dict get {old baseline new calibrated ext extracted} $state] $wns $tns]
}
say ""
say "Run time [elapsed] s"

# Per-net table for a look outside the tool
if {$table ne ""} {
  set channel [open $table w]
  set header [list name kind class pins length steiner res cap]
  foreach layer $routing_layers {
    lappend header L_$layer
  }
  foreach layer $routing_layers {
    set cut [dict get $cut_below $layer]
    if {$cut ne ""} {
      lappend header N_$cut
    }
  }
  lappend header cap_old delay_old slew_old cap_new delay_new slew_new cap_ext delay_ext slew_ext
  puts $channel [join $header ,]
  dict for {name data} $nets {
    set row [list $name [dict get $data kind] [dict get $data class] [dict get $data pins] \
      [dict get $data length] [dict get $data steiner] [dict get $data res] [dict get $data cap]]
    foreach layer $routing_layers {
      set lengths [dict get $data lengths]
      lappend row [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    }
    foreach layer $routing_layers {
      set cut [dict get $cut_below $layer]
      if {$cut ne ""} {
        set vias [dict get $data vias]
        lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
      }
    }
    foreach state {old new ext} {
      lassign [dict get $data $state] c d s
      lappend row $c $d $s
    }
    puts $channel [join $row ,]
  }
  close $channel
}

if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
}
