# Parasitics of a routed level, in a session of their own: extraction drops the router's patches from the
# database, so the database is written first

source $::env(SCRIPTS_DIR)/util.tcl
set input 5_3_fillcell
if {[info exists ::env(ECO_INPUT)]} {
    set input $::env(ECO_INPUT)
}
read_db $::env(RESULTS_DIR)/$input.odb

# Sign-off extracts with the kit's rules and these via resistances (ohms), which the technology LEF lacks
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
# A net named like an instance takes a suffix, since the SPEF's node names (net:number) would read as that
# instance's pins: the third pass's top had 480 such nets from its static trees, whose parasitics the timer
# then left unread (STA-1652). The ECO names them so too.
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        puts "extract: net $name renamed, since an instance has its name"
    }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_extract.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_extract.spef
