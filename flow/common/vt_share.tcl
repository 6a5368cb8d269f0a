# SLVT share of the standard cells

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    if {[string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set limit $::env(MAX_SLVT_PCT)
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "SLVT share: %d of %d cells, %.1f%% (limit %s%%)" $slvt $cells $share $limit]
if {$share > $limit} {
    error [format "SLVT share %.1f%% is over %s%%" $share $limit]
}
