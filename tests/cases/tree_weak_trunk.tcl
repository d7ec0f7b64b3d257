# the trunk and branch buffers drawn at the weakest size; check_tree must fail on insertion
set weakest [[ord::get_db] findMaster sg13g2_buf_1]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} { $inst swapMaster $weakest }
}
