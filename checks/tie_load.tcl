# Tie nets of a level's database, with their pins' load and their tie cell's limit at slow

proc fail {text} {
  puts "TIE LOAD FAIL: $text"
  exit 1
}

foreach path [concat $::env(TIE_DB) $::env(TIE_LIBERTY)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

read_db $::env(TIE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(TIE_DB) holds no design"
}
foreach path $::env(TIE_LIBERTY) {
  read_liberty $path
}
set libraries {}
foreach library [get_libs *] {
  dict set libraries [get_name $library] [get_property $library filename]
}
set scene [sta::cmd_scene]

# the Liberty cell of a master, from the first slow Liberty that has it
proc liberty_cell {master} {
  dict for {name path} $::libraries {
    set cell [get_lib_cells -quiet $name/$master]
    if {[llength $cell] == 1} {
      return [list $cell $path]
    }
  }
  fail "no slow Liberty has the cell $master"
}

# Limit of a tie cell's output: its own max_capacitance, or the library's default. The timer
# gives no limit for a pin of a constant net, so the Liberty text is read for it.
proc capacitance_limit {path master pin} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
    fail "$path does not give capacitance in pF"
  }
  set limit ""
  regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit
  set cell ""
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set current ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> current]} {
    } elseif {$cell eq $master && $current eq $pin
              && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    fail "$path gives no max_capacitance for $master/$pin and no default"
  }
  return [expr {$limit * 1e-12}]
}

# input capacitance of a pin at slow, in farads
proc pin_capacitance {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set name [[$iterm getMTerm] getName]
  lassign [liberty_cell $master] cell path
  set port [$cell find_liberty_port $name]
  if {$port eq "NULL"} {
    fail "$path has no pin $master/$name"
  }
  return [$port capacitance $::scene max]
}

set limits {}
set table [open $::env(TIE_TABLE) w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    puts "tie cell [$inst getName] ($master) drives no net"
    continue
  }
  set net [$output getNet]

  # A port's load lies outside the level, so such a net is listed with the port and failed.
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports port:[$bterm getName]
  }

  set pin [[$output getMTerm] getName]
  if {![dict exists $limits $master]} {
    dict set limits $master [capacitance_limit [lindex [liberty_cell $master] 1] $master $pin]
  }
  set pins 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    if {[$iterm isOutputSignal]} {
      fail "tie net [$net getName] has a second driver [$iterm getName]"
    }
    set pins [expr {$pins + [pin_capacitance $iterm]}]
    lappend loads [$iterm getName]
  }
  puts $table [join [list [$net getName] [$inst getName] $master [dict get $limits $master] $pins \
    [llength $loads] [join [concat $loads $ports] " "]] "\t"]
  incr count
}
close $table
puts "$count tie nets of [$block getName] written to $::env(TIE_TABLE)"
