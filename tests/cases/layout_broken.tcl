# Broken placement for the layout check

# Swap two south pins, turn an SRAM and cut a scan chain
set block [ord::get_db_block]
set first [[lindex [[$block findBTerm "lk0_addr\[0\]"] getBPins] 0] getBoxes]
set second [[lindex [[$block findBTerm "lk0_addr\[1\]"] getBPins] 0] getBoxes]
set first_box [[lindex $first 0] getBox]
set second_box [[lindex $second 0] getBox]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
set layer [[lindex $first 0] getTechLayer]
set low [$first_box yMin]
set high [$first_box yMax]
set west [expr {[$first_box xMin] + 2 * $shift}]
set east [expr {[$first_box xMax] + 2 * $shift}]
foreach pin [[$block findBTerm "lk0_addr\[0\]"] getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm "lk0_addr\[0\]"]]
odb::dbBox_create $pin $layer $west $low $east $high
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match *u_l1_3?u_sram_p?u_ram [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
