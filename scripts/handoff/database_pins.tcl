# Outline and pin shapes of a final database, in database units

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set handle [open $::env(HANDOFF_PINS).tmp w]
puts $handle "design [$block getName]"
puts $handle "units [$block getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $handle "pin $name [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle "box $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $handle
file rename -force $::env(HANDOFF_PINS).tmp $::env(HANDOFF_PINS)
puts "[llength [$block getBTerms]] pins of [$block getName] written to $::env(HANDOFF_PINS)"
