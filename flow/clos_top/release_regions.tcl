# the link regions guide global placement only, so that repeaters and clock buffers may
# later stand along the tile edges as well
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match link_group_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match link_region_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

source [file join [file dirname [info script]] space_repeaters.tcl]

# scan chains and the test_mode tree, once the flops have their places
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] test_trees.tcl]
