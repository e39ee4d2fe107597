read_db $::env(SWAP_IN)
set db [ord::get_db]

# The tree step marks the clock cells dont-touch, which would stop the swap.
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} slvt_name]} continue
  set slvt [$db findMaster $slvt_name]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
  }
}

write_db $::env(SWAP_OUT)
