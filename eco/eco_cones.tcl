# Registers and output ports whose logic the patch changes, and the new logic of each.
# Every net gets a value for 4,096 input patterns, simulated from its cone back to registers, macros,
# ports and tie cells. Two syntheses of one RTL can map a cone quite differently, so they are compared
# by these values and not by structure. A pattern set leans on rare inputs in part (bits that are 1 in
# one pattern of 16, or 0 in one of 16), to reach wide compares. A change that no pattern shows would
# be left out of the patch, and sign-off's equivalence check of the final netlist then fails on it.
# usage: ECO_NETLIST=DB ECO_SIGNATURES=TSV [ECO_REFERENCE=TSV ECO_CONES=FILE] openroad eco/eco_cones.tcl
# Without ECO_REFERENCE the signatures of DB are written. With it, DB is the patched synthesis, and the
# cones of every register and output whose signature differs from the reference are written too.
interp recursionlimit {} 20000

read_db $::env(ECO_NETLIST)
set block [ord::get_db_block]
set words 64
set mask 0xFFFFFFFFFFFFFFFF

proc is_register { master } {
  return [expr { [$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]] }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc buffer_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
}

# Cell functions from the Liberty views, each made a procedure over lists of 64-bit words
set functions {}
foreach lib [concat $::env(SLOW_LIB_FILES)] {
  set file [open $lib rb]
  set text [read $file]
  close $file
  if { [string match *.gz $lib] } {
    set text [zlib gunzip $text]
  }
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
  lappend starts [list [string length $text] [string length $text]]
  for { set index 0 } { $index < [llength $starts] - 1 } { incr index } {
    set body [string range $text [lindex $starts $index 0] [lindex $starts $index+1 0]]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $body -> cell
    foreach { match pin function } [regexp -all -inline {pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^\}]*?\mfunction\s*:\s*"([^"]*)"} $body] {
      set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      set expression [string map { ! ~ * & + | } $function]
      set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$&}]
      set expression [regsub -all {\m1\M} $expression -1]
      set name fn_${cell}_$pin
      set loop {}
      foreach input $inputs {
        append loop " $input \$$input"
      }
      proc ::$name $inputs "lmap $loop { expr { ($expression) & $::mask } }"
      dict set functions $cell $pin [list $name $inputs $expression]
    }
  }
}
puts "eco_cones: functions of [dict size $functions] cells"

# Patterns of a leaf, the same in every netlist for the same name
proc pattern { name } {
  set values {}
  for { set word 0 } { $word < $::words } { incr word } {
    set draws {}
    for { set draw 0 } { $draw < 4 } { incr draw } {
      lappend draws [expr { ([zlib crc32 "$name/$word/$draw/a"] << 32) | [zlib crc32 "$name/$word/$draw/b"] }]
    }
    lassign $draws a b c d
    switch [expr { $word % 8 }] {
      4 { lappend values [expr { $a & $b }] }
      5 { lappend values [expr { $a | $b }] }
      6 { lappend values [expr { $a & $b & $c & $d }] }
      7 { lappend values [expr { $a | $b | $c | $d }] }
      default { lappend values $a }
    }
  }
  return $values
}

# Values on a net: a leaf gets the patterns of its register pin, port or constant, and a gate output
# the function of its cell on its inputs
proc value { net } {
  global values gates functions
  if { $net eq "NULL" || $net eq "" } {
    return [lrepeat $::words 0]
  }
  set id [$net getId]
  if { [dict exists $values $id] } {
    return [dict get $values $id]
  }
  set driver [net_driver $net]
  if { $driver eq "" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      set result [pattern "port [[lindex $bterms 0] getName]"]
    } else {
      set result [lrepeat $::words 0]
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$driver getMTerm] getName]
    if { [is_register $master] } {
      set result [pattern "register [$inst getName] $pin"]
    } elseif { [string match TIEHI* $cell] } {
      set result [lrepeat $::words $::mask]
    } elseif { [string match TIELO* $cell] } {
      set result [lrepeat $::words 0]
    } elseif { ![dict exists $functions $cell $pin] } {
      error "eco_cones: no function for $cell/$pin"
    } else {
      lassign [dict get $functions $cell $pin] name inputs
      set arguments {}
      foreach input $inputs {
        lappend arguments [value [[$inst findITerm $input] getNet]]
      }
      set result [$name {*}$arguments]
      dict set gates $id $inst
    }
  }
  dict set values $id $result
  return $result
}

proc signature { net } {
  set text [join [value $net] ,]
  return [format %08x%08x [zlib crc32 $text] [zlib adler32 $text]]
}

# Structure of a cone: each gate's cell, output pin and the structures on its inputs, buffers passed
# through. Two cones of one structure are the same logic, whatever their values show.
proc structure { net } {
  global structures
  if { $net eq "NULL" || $net eq "" } {
    return open
  }
  set id [$net getId]
  if { [dict exists $structures $id] } {
    return [dict get $structures $id]
  }
  set driver [net_driver $net]
  if { $driver eq "" } {
    set bterms [$net getBTerms]
    set text [expr { [llength $bterms] ? "port [[lindex $bterms 0] getName]" : "undriven" }]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if { [string match BUF* $cell] } {
      set hash [structure [buffer_input $inst]]
      dict set structures $id $hash
      return $hash
    }
    if { [is_register $master] || [string match TIE* $cell] } {
      set text "leaf $cell [$inst getName] [[$driver getMTerm] getName]"
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs "[[$iterm getMTerm] getName]=[structure [$iterm getNet]]"
        }
      }
      set text "gate $cell [[$driver getMTerm] getName] [lsort $inputs]"
    }
  }
  set hash [format %08x%08x [zlib crc32 $text] [zlib adler32 $text]]
  dict set structures $id $hash
  return $hash
}

# Verilog of the cones behind some points, for a proof in Yosys: register outputs and ports are inputs,
# the points are outputs named after their register pin or port, and every gate is its Liberty function
proc verilog_name { kind name } {
  return "${kind}_[regsub -all {[^A-Za-z0-9]} $name _]_[format %08x [zlib crc32 $name]]"
}

proc verilog_net { net prefix } {
  global verilog_inputs
  if { $net eq "NULL" || $net eq "" } {
    return "1'b0"
  }
  set driver [net_driver $net]
  if { $driver eq "" } {
    set bterms [$net getBTerms]
    if { ![llength $bterms] } {
      return "1'b0"
    }
    set name [verilog_name p [[lindex $bterms 0] getName]]
    dict set verilog_inputs $name 1
    return $name
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  if { [string match BUF* $cell] } {
    return [verilog_net [buffer_input $inst] $prefix]
  }
  if { [string match TIEHI* $cell] } {
    return "1'b1"
  }
  if { [string match TIELO* $cell] } {
    return "1'b0"
  }
  if { [is_register $master] } {
    set name [verilog_name q "[$inst getName]/[[$driver getMTerm] getName]"]
    dict set verilog_inputs $name 1
    return $name
  }
  return "${prefix}_[$net getId]"
}

proc write_verilog_cones { file module keys prefix { extra_inputs {} } } {
  global points functions verilog_inputs
  set verilog_inputs {}
  set done {}
  set assigns {}
  set outputs {}
  set stack {}
  foreach key $keys {
    set net [[lindex [dict get $points $key] 3] getNet]
    lappend outputs [verilog_name d [join $key /]] [verilog_net $net $prefix]
    lappend stack $net
  }
  while { [llength $stack] } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { $net eq "NULL" || $net eq "" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_register $master] || [string match TIE* [$master getName]] || [dict exists $done [$inst getId]] } {
      continue
    }
    dict set done [$inst getId] 1
    if { [string match BUF* [$master getName]] } {
      lappend stack [buffer_input $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set pin [[$iterm getMTerm] getName]
        lassign [dict get $functions [$master getName] $pin] name inputs expression
        set substitutions {}
        foreach input [lsort -command { apply { { a b } { expr { [string length $b] - [string length $a] } } } } $inputs] {
          set input_net [[$inst findITerm $input] getNet]
          lappend substitutions "\$$input" [verilog_net $input_net $prefix]
          lappend stack $input_net
        }
        set expression [string map [concat $substitutions { -1 1'b1 }] $expression]
        lappend assigns "  assign [verilog_net [$iterm getNet] $prefix] = $expression;"
      }
    }
  }
  set used [dict keys $verilog_inputs]
  foreach name $extra_inputs {
    dict set verilog_inputs $name 1
  }
  set out [open $file w]
  set ports {}
  foreach name [lsort [dict keys $verilog_inputs]] {
    lappend ports "input $name"
  }
  foreach { name net } $outputs {
    lappend ports "output $name"
  }
  puts $out "module $module ([join $ports {, }]);"
  set wires {}
  foreach line $assigns {
    dict set wires [lindex $line 1] 1
  }
  foreach wire [dict keys $wires] {
    puts $out "  wire $wire;"
  }
  foreach line $assigns {
    puts $out $line
  }
  foreach { name net } $outputs {
    puts $out "  assign $name = $net;"
  }
  puts $out "endmodule"
  close $out
  set verilog_inputs {}
  foreach name $used {
    dict set verilog_inputs $name 1
  }
}

# Every register input but the clock, and every output port
set values {}
set structures {}
set gates {}
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_register $master] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $pin in { CLK clk } } {
      continue
    }
    dict set points [list register [$inst getName] $pin] \
      [list [$master getName] [signature [$iterm getNet]] [structure [$iterm getNet]] $iterm]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] eq "OUTPUT" } {
    dict set points [list port [$bterm getName] ""] \
      [list "" [signature [$bterm getNet]] [structure [$bterm getNet]] $bterm]
  }
}
puts "eco_cones: [dict size $points] register inputs and outputs, [dict size $gates] gates"

if { ![info exists ::env(ECO_REFERENCE)] } {
  set out [open $::env(ECO_SIGNATURES) w]
  dict for { key value } $points {
    puts $out [join [concat $key [lrange $value 0 2]] \t]
  }
  close $out
  write_verilog_cones $::env(ECO_GOLD) gold [dict keys $points] gold
  exit
}

# Points that differ from the reference, or that it lacks
set reference {}
set in [open $::env(ECO_REFERENCE)]
while { [gets $in line] >= 0 } {
  lassign [split $line \t] kind name pin cell hash shape
  dict set reference [list $kind $name $pin] [list $cell $hash $shape]
}
close $in
set changed {}
set candidates {}
dict for { key value } $points {
  lassign $value cell hash shape
  if { ![dict exists $reference $key] } {
    dict set changed $key new
  } elseif { [lindex [dict get $reference $key] 0] ne $cell || [lindex [dict get $reference $key] 1] ne $hash } {
    dict set changed $key changed
  } elseif { [lindex [dict get $reference $key] 2] ne $shape } {
    lappend candidates $key
  }
}

# A point whose cone is built otherwise but shows the same values is proved in Yosys, because patterns
# can miss a difference under a rare condition
puts "eco_cones: [dict size $changed] points differ in value, [llength $candidates] differ in structure alone"
if { [llength $candidates] } {
  set folder [file dirname $::env(ECO_CONES)]

  # The ports of both sides must match: the gate side lists every input of the gold side, gold keeps
  # only the points proved here, and an input new to the gate side is added to gold unread, so that a
  # cone that reads it cannot be proved
  set in [open $::env(ECO_GOLD)]
  gets $in header
  close $in
  set gold_inputs [lmap entry [regexp -all -inline {input [A-Za-z0-9_]+} $header] { lindex $entry 1 }]
  write_verilog_cones $folder/eco_gate.v gate $candidates gate $gold_inputs
  set known {}
  foreach name $gold_inputs {
    dict set known $name 1
  }
  set script [open $folder/eco_proof.ys w]
  puts $script "read_verilog $::env(ECO_GOLD)"
  puts $script "read_verilog $folder/eco_gate.v"
  puts $script "select -set kept [join [lmap key $candidates { string cat gold/w: [verilog_name d [join $key /]] }] { }]"
  puts $script "delete -port gold/o:* @kept %d"
  foreach name [dict keys $verilog_inputs] {
    if { ![dict exists $known $name] } {
      puts $script "add -input $name 1 gold"
    }
  }
  puts $script "opt_clean -purge"
  puts $script "equiv_make gold gate equiv"
  puts $script "hierarchy -top equiv"
  puts $script "equiv_simple"
  puts $script "equiv_status"
  close $script
  if { [catch { exec yosys -q -l $folder/eco_proof.log -s $folder/eco_proof.ys } message] } {
    if { ![file exists $folder/eco_proof.log] || ![regexp {Found \d+ \$equiv cells in equiv} [exec cat $folder/eco_proof.log]] } {
      error "eco_cones: the proof in Yosys did not run: $message"
    }
  }
  set log [exec cat $folder/eco_proof.log]
  if { ![regexp {Found (\d+) \$equiv cells in equiv:} $log -> cells] || ![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $log -> proven unproven] } {
    error "eco_cones: no equiv_status summary in $folder/eco_proof.log"
  }
  set names {}
  foreach key $candidates {
    dict set names [verilog_name d [join $key /]] $key
  }
  set found 0
  foreach line [split $log \n] {
    if { [regexp {Unproven \$equiv .*: \\?(d_[A-Za-z0-9_]+)_gold \\?d_[A-Za-z0-9_]+_gate} $line -> name] } {
      if { ![dict exists $names $name] } {
        error "eco_cones: unknown unproven point $name"
      }
      dict set changed [dict get $names $name] changed
      incr found
    }
  }
  if { $found != $unproven } {
    error "eco_cones: $unproven points unproven in Yosys, $found of them read"
  }
  puts "eco_cones: Yosys proves $proven of [llength $candidates] points the same, $unproven differ"
}
set removed {}
dict for { key value } $reference {
  if { ![dict exists $points $key] } {
    lappend removed $key
  }
}

# The new logic behind each changed point, gate by gate from the leaves. Synthesis buffers come with it,
# because they split the fanout of the cone's nets (a copy without them had gates driving 83 loads).
set cone_gates {}
proc collect { net } {
  global gates cone_gates
  if { $net eq "NULL" || $net eq "" } {
    return
  }
  set id [$net getId]
  if { ![dict exists $gates $id] || [dict exists $cone_gates $id] } {
    return
  }
  set inst [dict get $gates $id]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      collect [$iterm getNet]
    }
  }
  dict set cone_gates $id $inst
}

proc net_key { net } {
  if { $net eq "NULL" || $net eq "" } {
    return [list open]
  }
  set driver [net_driver $net]
  if { $driver eq "" } {
    return [list port [[lindex [$net getBTerms] 0] getName]]
  }
  set master [[$driver getInst] getMaster]
  if { [is_register $master] } {
    return [list register [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }
  if { [string match TIEHI* [$master getName]] } {
    return [list constant 1]
  }
  if { [string match TIELO* [$master getName]] } {
    return [list constant 0]
  }
  return [list net [$net getId]]
}

dict for { key kind } $changed {
  collect [[lindex [dict get $points $key] 3] getNet]
}

set out [open $::env(ECO_CONES) w]
puts $out "# Generated by eco/eco_cones.tcl from $::env(ECO_NETLIST) against $::env(ECO_REFERENCE); do not edit"
dict for { key kind } $changed {
  lassign $key point name pin
  set object [lindex [dict get $points $key] 3]
  set cell [lindex [dict get $points $key] 0]
  if { $point eq "register" } {
    set clock ""
    foreach iterm [[$object getInst] getITerms] {
      if { [[$iterm getMTerm] getName] in { CLK clk } } {
        set clock [[$iterm getNet] getName]
      }
    }
    puts $out [list point $kind register $name $pin $cell [net_key [$object getNet]] $clock]
  } else {
    puts $out [list point $kind port $name "" "" [net_key [$object getNet]] ""]
  }
}
foreach key $removed {
  puts $out [list removed {*}$key]
}
dict for { id inst } $cone_gates {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      lappend pins [[$iterm getMTerm] getName] [net_key [$iterm getNet]]
    }
  }
  puts $out [list gate [[$inst getMaster] getName] $pins]
}
close $out
puts "eco_cones: [dict size $changed] points changed or new, [llength $removed] removed, [dict size $cone_gates] gates in their cones"
dict for { key kind } $changed {
  puts "eco_cones: $kind $key"
}
foreach key $removed {
  puts "eco_cones: removed $key"
}
