# Delay cells that the B0 ECO puts on short hold branches

# Put a delay cell in front of one load pin, and return it
# Names carry the round, since each round starts from the previous round's
# database and dbInst_create and dbNet_create return NULL for a name that
# is taken.
proc insert_delay_cell { pin master_name index } {
  global round
  set block [ord::get_db_block]
  set iterm [db_pin_of $pin]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] hold_branch_r${round}_$index]
  set branch [odb::dbNet_create $block hold_branch_net_r${round}_$index]
  if { $inst eq "NULL" || $branch eq "NULL" } {
    utl::error FLW 813 "Could not create the delay cell or net hold_branch_r${round}_$index."
  }
  $iterm disconnect
  $iterm connect $branch
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $branch
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Take a delay cell out again
proc remove_delay_cell { pin inst } {
  set iterm [db_pin_of $pin]
  set branch [$iterm getNet]
  set net [[$inst findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $branch
  $iterm connect $net
}
