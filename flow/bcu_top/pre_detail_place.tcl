# Before legalization: the edge stages' fences have served global placement and are taken away, since the
# output ports' buffers, the repair buffers and later the clock tree's buffers land inside them and have no
# legal row outside within the legalizer's reach. The cells keep their places.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Fence $name removed after global placement"
}

# The static nets' buffer trees, after the flow's repair and before legalization
source [file join [file dirname [info script]] static_trees.tcl]
