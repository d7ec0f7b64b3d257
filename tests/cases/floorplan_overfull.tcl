# 2,000 unplaced sg13g2_buf_16 (90,720 um2, 1.8 points of the core) added, as a larger RTL would bring them;
# check_floorplan must fail on utilization
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $master "overfull_$index"
}
