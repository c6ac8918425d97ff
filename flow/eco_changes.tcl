# ==============================================================================
# eco_changes.tcl            Change lists on spare cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# The database keeps brackets escaped (data\[3\]). A name in a change list is
# written as the netlist prints it, without the escapes, and * is its only
# wildcard. It must match exactly one object.
proc eco_match {kind text objects} {
  set pattern [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $text]
  set found {}
  foreach object $objects {
    if {[string match $pattern [string map {\\ ""} [$object getName]]]} {
      lappend found $object
    }
  }
  if {[llength $found] != 1} {
    error "$kind $text matches [llength $found] objects"
  }
  return [lindex $found 0]
}

proc eco_inst {text} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $text]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $text]
  }
  if {$inst eq "NULL"} {
    set inst [eco_match instance $text [$block getInsts]]
  }
  return $inst
}

proc eco_pin {text} {
  set split [string last / $text]
  if {$split < 0} {
    error "pin $text has no instance"
  }
  set inst [eco_inst [string range $text 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin [string range $text [expr {$split + 1}] end]"
  }
  return $iterm
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A net is given by name, or as @INST/PIN for the net on that pin, which
# serves the clock nets whose names change from run to run. An open pin
# gets a new net of its own.
proc eco_net {text} {
  set block [ord::get_db_block]
  if {[string index $text 0] eq "@"} {
    set iterm [eco_pin [string range $text 1 end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set name [string map {/ _} "eco_[pin_name $iterm]"]
      set net [odb::dbNet_create $block $name]
      $iterm connect $net
      puts "  new net $name on [pin_name $iterm]"
    }
    return $net
  }
  set net [$block findNet [string map {[ \\[ ] \\]} $text]]
  if {$net eq "NULL"} {
    set net [$block findNet $text]
  }
  if {$net eq "NULL"} {
    set net [eco_match net $text [$block getNets]]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Island, kind and number of a spare cell, or nothing for another cell
proc spare_parts {name} {
  if {[regexp {^spare_(.+)_([a-z]+)([0-9]*)$} $name - island kind number]} {
    return [list $island $kind $number]
  }
  return ""
}

# The island's tie net, low or high
proc island_tie {island level} {
  set block [ord::get_db_block]
  set cell [expr {$level eq "high" ? "tiehi" : "tielo"}]
  set tie [$block findInst spare_${island}_$cell]
  if {$tie eq "NULL"} {
    error "island $island has no $cell cell"
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "the $cell cell of island $island drives no net"
}

# NAND inputs rest on the island's TIEHI, all other inputs on its TIELO.
proc spare_tie {iterm} {
  lassign [spare_parts [[$iterm getInst] getName]] island kind
  return [island_tie $island [expr {$kind eq "nand" ? "high" : "low"}]]
}

proc spare_pin {text} {
  set iterm [eco_pin $text]
  if {[spare_parts [[$iterm getInst] getName]] eq ""} {
    error "[pin_name $iterm] is not on a spare cell"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# A spare input leaves its tie, and a spare output may only drive a net that
# has no driver yet.
proc join_spare {iterm net} {
  set name [pin_name $iterm]
  set current [$iterm getNet]
  if {[$iterm isInputSignal]} {
    if {$current ne "NULL" && $current ne [spare_tie $iterm]} {
      error "$name is already on [$current getName]"
    }
  } else {
    if {$current ne "NULL" && $current ne $net} {
      error "$name already drives [$current getName]"
    }
    set driver [net_driver $net]
    if {$driver ne "" && $driver ne $iterm} {
      error "[$net getName] already has a driver"
    }
  }
  if {$current ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The named loads of a net, or all of its input pins
proc net_loads {net names} {
  set loads {}
  if {[llength $names] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  foreach name $names {
    set iterm [eco_pin $name]
    if {[$iterm getNet] ne $net || ![$iterm isInputSignal]} {
      error "$name is not a load of [$net getName]"
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "[$net getName] has no loads to move"
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc inverter_input {inst} {
  if {![string match INV* [[$inst getMaster] getName]]} {
    error "[$inst getName] is no inverter"
  }
  return [$inst findITerm A]
}

proc apply_change {verb arguments} {
  switch -- $verb {
    pair {
      lassign $arguments net_text first second
      set net [eco_net $net_text]
      set loads [net_loads $net [lrange $arguments 3 end]]
      set first [eco_inst $first]
      set second [eco_inst $second]
      join_spare [inverter_input $first] $net
      join_spare [inverter_input $second] [eco_net @[$first getName]/Y]
      move_loads $loads [eco_net @[$second getName]/Y]
      return "[llength $loads] loads of [$net getName] through [$first getName] and [$second getName]"
    }
    connect {
      lassign $arguments pin net_text
      set iterm [spare_pin $pin]
      set net [eco_net $net_text]
      join_spare $iterm $net
      return "[pin_name $iterm] on [$net getName]"
    }
    disconnect {
      set iterm [spare_pin [lindex $arguments 0]]
      if {[$iterm isInputSignal]} {
        error "[pin_name $iterm] is an input: tie it"
      }
      $iterm disconnect
      return "[pin_name $iterm] open"
    }
    tie {
      set iterm [spare_pin [lindex $arguments 0]]
      set net [spare_tie $iterm]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      return "[pin_name $iterm] on [$net getName]"
    }
    move {
      lassign $arguments from_text to_text
      set from [eco_net $from_text]
      set to [eco_net $to_text]
      set loads [net_loads $from [lrange $arguments 2 end]]
      move_loads $loads $to
      return "[llength $loads] loads from [$from getName] to [$to getName]"
    }
    reroute {
      set net [eco_net [lindex $arguments 0]]
      set ::eco_reroute([$net getName]) 1
      return "[$net getName] routed again"
    }
  }
  error "unknown edit $verb"
}

# Verb and the least and most number of arguments
set eco_verbs {pair 3 -1 connect 2 2 disconnect 1 1 tie 1 1 move 2 -1 reroute 1 1}

# One edit a line, # to the end of a line is a comment. Every line must
# parse before any edit is made.
proc read_changes {file} {
  set handle [open $file]
  set changes {}
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    set arguments [lrange $words 1 end]
    set index [lsearch -exact $::eco_verbs $verb]
    if {$index < 0 || $index % 3 != 0} {
      close $handle
      error "$file:$number: unknown edit $verb"
    }
    set least [lindex $::eco_verbs [expr {$index + 1}]]
    set most [lindex $::eco_verbs [expr {$index + 2}]]
    if {[llength $arguments] < $least || ($most >= 0 && [llength $arguments] > $most)} {
      close $handle
      error "$file:$number: $verb takes [expr {$most < 0 ? "$least or more" : $least}] arguments"
    }
    lappend changes [list $number $verb $arguments]
  }
  close $handle
  if {[llength $changes] == 0} {
    error "$file holds no edit"
  }
  return $changes
}

# Nets named in a router message, by net, pin or instance
proc nets_in_message {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s'",;()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set inst [$block findInst [string range $word 0 [expr {[string last / $word] - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {[string last / $word] + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}
