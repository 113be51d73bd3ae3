# Bypasses the lockup latch of chain 0 in a copy of the placed top, for the floorplan
# check's negative test

source flow/common.tcl
load_design $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0]
if {$latch eq "NULL"} {
  error "the database has no scan_lockup_0"
}
set d_net [[$latch findITerm D] getNet]
set q_net [[$latch findITerm Q] getNet]
foreach iterm [$q_net getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $d_net
  }
}
write_db $out/3_place.odb
