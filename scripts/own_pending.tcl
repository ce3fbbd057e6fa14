# Results of the project's own checks against signoff/pending

# Open items stand in signoff/pending as own.NAME. Such an item is reported and not counted, and a
# listed item that passes fails, so that the row is removed.
set open_items {}
set failures 0
if { [file exists signoff/pending] } {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if { [regexp {^own\.(\S+)} $line -> item] } {
      lappend open_items $item
    }
  }
  close $pending
}

proc result { ok name detail } {
  set listed [expr { $name in $::open_items }]
  if { $ok && !$listed } {
    puts "PASS $name: $detail"
  } elseif { $ok } {
    puts "FAIL $name: passes but is still listed in signoff/pending: $detail"
    incr ::failures
  } elseif { $listed } {
    puts "OPEN $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
