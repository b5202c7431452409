# release the placement regions
# They guide global placement only. Buffers added from here on join no group,
# and the legalizer would keep them out of every region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
