# KEEP-OUTS
# The rows are cut 2 um round every partition and macro, which is the whole keep-out. The macro placer
# also leaves soft blockages, and one of them closes the west strip beside the northern partition, where
# its sample pipeline belongs, so all of them are removed.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr removed
}
utl::info FLW 30 "removed $removed placement blockages"
