# Makes the swaps that the closure sessions listed, by odb, which keeps every wire (flow/closure.sh).
#   CLOSE_DB, CLOSE_DB_OUT  database in and out
#   CLOSE_APPLY             files of swaps, one per mode
#   CLOSE_RULE              fastest or slowest: the flavour taken where modes ask for different ones
#   CLOSE_OUT               the swaps made, merged
source flow/closure_lib.tcl

read_db $::env(CLOSE_DB)
set rule $::env(CLOSE_RULE)
if { $rule ni { fastest slowest } } {
  error "closure: unknown rule $rule"
}

set wanted {}
foreach file $::env(CLOSE_APPLY) {
  foreach swap [read_swaps $file] {
    lassign $swap name old new
    if { ![regexp {_ASAP7_75t_(SL|L|R)$} $new -> vt] } {
      error "closure: $new in $file is no Vt flavour"
    }
    set rank [lsearch $vt_order $vt]
    if { [dict exists $wanted $name] } {
      set other [lindex [dict get $wanted $name] 1]
      if { ($rule eq "fastest" && $rank >= $other) || ($rule eq "slowest" && $rank <= $other) } {
        continue
      }
    }
    dict set wanted $name [list $new $rank]
  }
}

set made {}
dict for { name choice } $wanted {
  set new [lindex $choice 0]
  set old [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if { $old ne $new } {
    swap_cell $name $new
    lappend made [list $name $old $new]
  }
}
write_swaps $::env(CLOSE_OUT) $made
puts "closure: [llength $made] cells swapped ($rule where modes differ)"
write_db $::env(CLOSE_DB_OUT)
