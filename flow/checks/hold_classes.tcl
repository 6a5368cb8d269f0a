# Hold repair buffers of a database after the clock tree, counted by the class of the endpoints they serve

proc fail {message} {
    puts "FAIL hold_classes: $message"
    exit 1
}

set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
    fail "no database $design"
}
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $design
set block [ord::get_db_block]

# repair_timing names each buffer of its hold repair holdN, and a chain of them serves the same endpoints
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    fail "no hold buffer (holdN) in $design"
}

set sram_masters {fakeram7_64x256}
set classes {SI SRAM tile port D other}
set titles {
    SI "scan input (SI)"
    SRAM "SRAM input"
    tile "tile input"
    port "output port"
    D "functional D"
    other "other endpoint"
    several "several classes"
}

proc endpoint_class {pin} {
    global sram_masters
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        fail "endpoint [get_full_name $pin] is neither a port nor an instance pin"
    }
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master getName] in $sram_masters} {
        return SRAM
    }
    if {[$master isBlock]} {
        return tile
    }
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
        fail "endpoint [get_full_name $pin]: no Liberty cell [$master getName]"
    }
    set pin_name [get_property $pin lib_pin_name]
    if {[$master isSequential] && $pin_name in {SI D}} {
        return $pin_name
    }
    return other
}

# Endpoints behind each buffer
set counts {}
set endpoint_sets {}
set mixes {}
foreach class [concat $classes several] {
    dict set counts $class 0
    dict set endpoint_sets $class {}
}
foreach inst $buffers {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        fail "[$inst getName] ([[$inst getMaster] getName]) has [llength $outputs] connected outputs"
    }
    set pin [get_pins -quiet "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"]
    if {$pin eq ""} {
        fail "no timing pin for [$inst getName]"
    }
    set reached {}
    foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
        set class [endpoint_class $endpoint]
        dict lappend endpoint_sets $class $endpoint
        if {$class ni $reached} {
            lappend reached $class
        }
    }
    if {![llength $reached]} {
        fail "[$inst getName] reaches no endpoint"
    }
    if {[llength $reached] == 1} {
        dict incr counts [lindex $reached 0]
    } else {
        dict incr counts several
        dict incr mixes [join [lsort $reached] +]
    }
}

# Table
set lines {}
set other_pins {}
lappend lines "Hold buffers by endpoint class in $design"
lappend lines [format "%-20s %8s %10s" class buffers endpoints]
set total_endpoints 0
foreach class [concat $classes several] {
    set endpoints [llength [lsort -unique [dict get $endpoint_sets $class]]]
    if {$class eq "several"} {
        set endpoints "-"
    } else {
        incr total_endpoints $endpoints
    }
    lappend lines [format "%-20s %8d %10s" [dict get $titles $class] [dict get $counts $class] $endpoints]
}
lappend lines [format "%-20s %8d %10d" total [llength $buffers] $total_endpoints]
dict for {mix count} $mixes {
    lappend lines "  several: $mix, $count buffers"
}
foreach pin [lsort -unique [dict get $endpoint_sets other]] {
    dict incr other_pins "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
}
dict for {pin count} $other_pins {
    lappend lines "  other: $pin, $count endpoints"
}
puts [join $lines \n]
if {[info exists ::env(CHECK_REPORT)]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
