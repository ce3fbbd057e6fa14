# deliberate test bug: every third logic cell is swapped to its SLVT flavour

read_db build/flow/6_final.odb
set db [ord::get_db]

set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(FILLER|TAPCELL|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] } {
    continue
  }
  if { [incr index] % 3 != 0 } {
    continue
  }
  set slvt [$db findMaster ${stem}SL]
  if { $slvt ne "NULL" } {
    $inst swapMaster $slvt
    incr swapped
  }
}
puts "slvt_third: $swapped of $index LVT and RVT cells swapped to SLVT"

write_db build/flow/6_final.odb
