# the legalizer keeps every cell outside a group out of its fence, and the
# repair buffers join no group, so the guides are dropped before detailed
# placement.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
