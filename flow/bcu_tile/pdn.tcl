# Tile power grid: rails on M1 and M2 under every row, straps on M5 that are also the tile's supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The top's M6 straps land on these. At the stock pitch of 5.4 um the drop inside the tile was far over its
# share, so the straps are twice as dense, and spread evenly so that no row ends beyond the last one.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([[[ord::get_db_block] getCoreArea] dx]) / $dbu}]
set pitch 2.7
set pair [expr {2 * 0.12 + 0.072}]
set offset [expr {round(1000 * fmod($width - $pair, $pitch) / 2) / 1000.0}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
