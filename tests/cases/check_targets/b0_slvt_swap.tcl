# B0 database with every RVT cell in SLVT

# Swap each RVT logic cell to its SLVT twin
# Taps, fillers and macros keep their masters, so only the SLVT share moves.
set chip_block [ord::get_db_block]
set swapped 0
set cells 0
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  set twin_name ""
  if { ![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_SL} twin_name] } {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin eq "NULL" || $twin eq "" } {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}

# Report the swap
puts "edit: $swapped of $cells logic cells swapped from RVT to SLVT"
if { $swapped == 0 } {
  error "no RVT cell has an SLVT twin in this database"
}
