read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# OUTLINE AND KEEP-OUTS
# Lines have the form of the placement report's dump, so that
# layout_picture.py draws either.
set dump [open $::env(LAYOUT_DUMP) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $dump "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $dump "core - [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $dump "keepout - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# RAMS AND CELLS
# Fill, decap and tap cells carry no logic and are left out.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind ram
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $dump "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $dump "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $dump
