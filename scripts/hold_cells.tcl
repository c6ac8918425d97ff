# ==============================================================================
# hold_cells.tcl             Hold repair cells by mode, tree and class
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set spef $env(HOLD_SPEF)

# ------------------------------------------------------------------------------
# Layout, libraries and modes
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib $env(LIB_FILES_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $env(HOLD_DEF)

# A scene times only the parasitics that it names. Read by corner, the file
# reached the corners' own scenes and left every mode scene without wires.
set scene_parasitics {}
if {$spef ne ""} {
  read_spef -name extracted $spef
  set scene_parasitics {-spef extracted}
  set parasitics "extracted, [file tail $spef]"
}

# Each mode is read as timing repair read it, so the shift mode goes through
# the repair view, under which shift_clk reaches the flops behind the gates.
set clock_tree_built 1
foreach {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $timing_modes {
  foreach corner $timing_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $env(LIB_FILES_[string toupper $corner]) {*}$scene_parasitics
  }
}

if {$spef eq ""} {
  source [file join $env(PLATFORM_DIR) setRC.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Port delays count from the mean clock arrival in their own mode, which
# the timer can give only once that mode has scenes and parasitics. The
# constraints are therefore read a second time.
foreach {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
}

# ------------------------------------------------------------------------------
# Clock tree of a register
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set tree_of [dict create]

proc single_input {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The tree is named by its root: the clock controller or mux where the trees
# part (u_core_clock gives core), or the clock port for registers hung on a
# port directly (core_clk gives core). The walk goes back through buffers,
# inverters and clock gates.
proc tree_name {net} {
  set start [$net getName]
  if {[dict exists $::tree_of $start]} {
    return [dict get $::tree_of $start]
  }
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      regsub {_clk$} $root {} name
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set name "undriven"
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set input  [single_input $master]
    if {$input eq "" && [string match ICG* [$master getName]]} {
      set input CLK
    }
    if {$input eq ""} {
      set root [$inst getName]
      if {![regexp {^u_([a-z0-9]+)_clock} $root - name]} {
        set name $root
      }
      break
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      set name "open"
      break
    }
  }
  dict set ::tree_of $start $name
  return $name
}

# Clock input of a register or macro, or NULL
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
  }
  return NULL
}

# Tree of a path's start or end: a port, or the clock pin of its register
proc pin_tree {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set iterm [clock_iterm [[sta::sta_to_db_pin $pin] getInst]]
  if {$iterm eq "NULL"} {
    return unclocked
  }
  return [tree_name [$iterm getNet]]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Taps, fill and macros are not counted as placed cells, and the spare
# cells are counted apart.
set placed 0
set spares 0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr placed
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {$placed == 0} {
  error "no standard cells in [file tail $env(HOLD_DEF)]"
}

# Every hold cell must be a buffer, or the naming rule below has caught
# something else.
foreach inst $hold_cells {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
}

# A scene without wires on a routed net has no parasitics, and its slacks
# would be far from sign-off's, so every scene is probed on one net.
set probe_net ""
if {[llength $hold_cells] > 0} {
  set probe_net [[[lindex $hold_cells 0] findITerm Y] getNet]
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      set probe_net $net
      break
    }
  }
}
foreach {mode sdc} $timing_modes {
  foreach corner $timing_corners {
    sta::redirect_string_begin
    report_net -scene ${mode}_$corner [$probe_net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text - wire] || $wire <= 0} {
      error "scene ${mode}_$corner has no wire parasitics on [$probe_net getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Path terms
# ------------------------------------------------------------------------------

# Path objects give seconds and reports give the library unit, which the
# report takes to be ps.
if {[sta::unit_scale time] != 1e-12} {
  error "the libraries' time unit is [sta::unit_scale time] s, not 1 ps"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Clock arrival at the register or macro that launches a path, in the scene
# and from the clock edge that the path's tag names. A port launches at its
# own arrival.
proc launch_time {start} {
  set pin [$start pin]
  if {[$pin is_top_level_port]} {
    return [ps [$start arrival]]
  }
  lassign [$start tag] - scene - clock edge
  set iterm [clock_iterm [[sta::sta_to_db_pin $pin] getInst]]
  if {$iterm eq "NULL"} {
    error "[get_full_name $pin] launches a hold path but has no clock pin"
  }
  set clock_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals {}
  foreach vertex [$clock_pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition min]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [$path tag] - path_scene - path_clock path_edge
        if {$path_scene eq $scene && $path_clock eq $clock && $path_edge eq $edge} {
          lappend arrivals [ps [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {[llength $arrivals] == 0} {
    error "no $clock arrival in $scene at [get_full_name $clock_pin]"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Terms of a hold path, which add up as
#   slack = data + padding - hold - skew - uncertainty + credit
# with hold the library, macro pin or output delay requirement, skew the
# capture clock less the launch, credit the clock reconvergence pessimism
# taken back, and data the path without its hold cells. Also the hold cells'
# delay ahead of one named cell, and the count of other cells on the path.
proc path_terms {end {cell ""}} {
  set padding 0.0
  set ahead ""
  set logic 0
  set last_pin ""
  set last_arrival 0.0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $pin_name - hold_cell] && $last_pin eq "$hold_cell/A"} {
      if {$hold_cell eq $cell} {
        set ahead $padding
      }
      set padding [expr {$padding + $arrival - $last_arrival}]
    } elseif {$last_pin ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr logic
    }
    set last_pin $pin_name
    set last_arrival $arrival
  }

  set path     [$end path]
  set launch   [launch_time [$path start_path]]
  set capture  [ps [$end target_clk_arrival]]
  set hold     [ps [$end margin]]
  set credit   [expr {0.0 - [ps [$end crpr]]}]
  set required [get_property $end required]
  return [dict create \
            slack       [get_property $end slack] \
            padding     $padding \
            ahead       $ahead \
            logic       $logic \
            scene       [lindex [$path tag] 1] \
            hold        $hold \
            skew        [expr {$capture - $launch}] \
            uncertainty [expr {$required - $capture - $hold + $credit}] \
            credit      $credit \
            data        [expr {[get_property $end arrival] - $launch - $padding}] \
            start       [get_property $end startpoint] \
            end         [get_property $end endpoint]]
}

# Class of a hold path, from its ends and the trees that clock them
proc path_class {terms} {
  set start   [dict get $terms start]
  set end     [dict get $terms end]
  set launch  [dict get $terms launch_tree]
  set capture [dict get $terms capture_tree]
  if {[get_property $end is_port]} {
    return "register to output port"
  }
  if {[get_property $start is_port]} {
    return "input port to register"
  }
  if {[[[[sta::sta_to_db_pin $end] getInst] getMaster] isBlock]} {
    return "SRAM macro input"
  }
  set pin [lindex [split [get_full_name $end] /] end]
  if {$pin eq "SI"} {
    return [expr {$launch eq $capture ? "scan SI in one tree" : "scan SI between trees"}]
  }
  if {$pin eq "D"} {
    return "$launch to $capture data"
  }
  return "$launch to $capture at $pin"
}

# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

# Worst hold path through a hold cell in one mode, over both corners, with
# its terms and the trees at its ends, or nothing for an untimed cell
proc worst_path {inst mode} {
  set name [$inst getName]
  set scenes {}
  foreach corner $::timing_corners {
    lappend scenes ${mode}_$corner
  }
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scenes -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  set terms [path_terms [lindex $ends 0] $name]
  if {[dict get $terms ahead] eq ""} {
    error "the hold path through $name in $mode does not pass its pins"
  }
  dict set terms launch_tree  [pin_tree [dict get $terms start]]
  dict set terms capture_tree [pin_tree [dict get $terms end]]
  return $terms
}

# A cell is needed when the path, without it and the cells after it, would
# fall under this margin.
set margin 0.0
if {[info exists env(HOLD_MARGIN_PS)] && $env(HOLD_MARGIN_PS) ne ""} {
  set margin $env(HOLD_MARGIN_PS)
}
if {![string is double -strict $margin]} {
  error "HOLD_MARGIN_PS is '$margin', not a time in ps"
}

set modes [dict keys $timing_modes]
set counts       [dict create]
set pairs        [dict create]
set mode_sets    [dict create]
set class_cells  [dict create]
set class_needed [dict create]
set class_ends   [dict create]
foreach inst $hold_cells {
  set needed {}
  set timed 0
  set worst ""
  foreach mode $modes {
    set path [worst_path $inst $mode]
    if {$path eq ""} {
      continue
    }
    incr timed
    if {[dict get $path ahead] < [dict get $path padding] - [dict get $path slack] + $margin} {
      dict incr counts $mode
      dict incr pairs [list $mode [dict get $path launch_tree] [dict get $path capture_tree]]
      lappend needed $mode
    }
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
      dict set worst mode $mode
    }
  }
  if {$timed == 0} {
    dict incr mode_sets "on no timed path"
  } elseif {[llength $needed] == 0} {
    dict incr mode_sets "in no mode"
  } else {
    dict incr mode_sets "in [join $needed {, }]"
  }

  # Class and the worst path's endpoint, kept at its least slack without
  # hold cells
  if {$timed == 0} {
    set class "on no timed path"
  } else {
    set class [path_class $worst]
    set endpoint [get_full_name [dict get $worst end]]
    dict set worst cell [$inst getName]
    dict set worst bare [expr {[dict get $worst slack] - [dict get $worst padding]}]
    if {![dict exists $class_ends $class $endpoint] ||
        [dict get $worst bare] < [dict get $class_ends $class $endpoint bare]} {
      dict set class_ends $class $endpoint $worst
    }
  }
  dict incr class_cells $class
  if {[llength $needed] == 0} {
    dict incr class_needed [list $class none]
  }
  foreach mode $needed {
    dict incr class_needed [list $class $mode]
  }
}

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

# A class is described when it holds this many cells or more.
set large_class 40
set worst_count 3

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The term that the hold cells make up for, from the mean terms of the
# endpoints that need them
proc class_cause {class terms needing} {
  if {$needing == 0} {
    return "none of its endpoints needs its hold cells"
  }
  dict with terms {}
  if {$skew >= $hold} {
    if {$class eq "input port to register"} {
      set term "the capture clock arriving after the input, whose least delay counts from the mean clock arrival"
    } elseif {$class eq "scan SI between trees" || [regexp {^(\S+) to (\S+) data$} $class - from to] && $from ne $to} {
      set term "skew between the trees of different roots"
    } else {
      set term "skew between branches of one tree"
    }
  } elseif {$class eq "SRAM macro input"} {
    set term "the macro's pin hold"
  } elseif {$class eq "register to output port"} {
    set term "the output delay"
  } else {
    set term "the library hold time"
  }
  if {$direct >= 0.5} {
    append term [format " on Q to SI hops with no logic (%.0f%%)" [expr {100.0 * $direct}]]
  }
  return [format "%s, as capture asks for %.1f ps (hold %.1f, skew %.1f, uncertainty %.1f, credit %.1f) against %.1f ps of data path" \
            $term [expr {$hold + $skew + $uncertainty - $credit}] $hold $skew $uncertainty $credit $data]
}

# Terms of one endpoint's path through one hold cell in one scene
proc scene_terms {cell end scene} {
  set ends [find_timing_paths -through [get_pins $cell/Y] -to $end -path_delay min -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no hold path through $cell to [get_full_name $end] in $scene"
  }
  return [path_terms [lindex $ends 0] $cell]
}

set causes {}
dict for {class count} $class_cells {
  if {$count < $large_class || ![dict exists $class_ends $class]} {
    continue
  }
  set ends [dict values [dict get $class_ends $class]]
  set needing {}
  foreach path $ends {
    if {[dict get $path bare] < $margin} {
      lappend needing $path
    }
  }
  set means [dict create]
  if {[llength $needing] > 0} {
    foreach term {hold skew uncertainty credit data padding slack} {
      dict set means $term [mean [lmap path $needing {dict get $path $term}]]
    }
    dict set means direct [mean [lmap path $needing {expr {[dict get $path logic] == 0}}]]
  }
  set rows {}
  foreach path [lrange [lsort -real -increasing -index end [lmap path $ends {list $path [dict get $path bare]}]] 0 $worst_count-1] {
    set path [lindex $path 0]
    set mode [dict get $path mode]
    foreach corner $timing_corners {
      lappend rows [list [get_full_name [dict get $path end]] $mode $corner \
                      [scene_terms [dict get $path cell] [dict get $path end] ${mode}_$corner]]
    }
  }
  lappend causes [list $class $count [llength $ends] [llength $needing] $means \
                    [class_cause $class $means [llength $needing]] $rows]
}

# ------------------------------------------------------------------------------
# Worst hold slack by scene
# ------------------------------------------------------------------------------

set scene_worst {}
foreach mode $modes {
  foreach corner $timing_corners {
    set ends [find_timing_paths -path_delay min -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no hold path in ${mode}_$corner"
    }
    set end [lindex $ends 0]
    lappend scene_worst [list $mode $corner [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $env(HOLD_REPORT) w]

proc line {text} {
  puts $::report $text
  puts $text
}

proc share {count} {
  return [format "%5.2f%%" [expr {100.0 * $count / $::placed}]]
}

proc count_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set total [llength $hold_cells]
line "Hold repair cells, [file tail $env(HOLD_DEF)]"
line "parasitics: $parasitics"
line "hold cell: a buffer that hold repair named hold<N>"
line "attribution: the hold cells on the worst hold path through a cell in a mode, at either"
line "  corner, must give that path their delay less its slack to meet hold. Taken in path order,"
line "  a cell is needed in that mode when the cells ahead of it give less than that, and spare"
line "  otherwise. A cell can be needed in several modes. The path's launching and capturing"
line "  tree is the root of the clock tree of its start and end register (the clock controller"
line "  or mux where the trees part), or port."
line [format "margin: %g ps, which the cells must give on top of their delay less the slack" $margin]
line ""
line [format "%-34s %7s %9s" "" cells "of placed"]
line [format "%-34s %7d" "placed cells" $placed]
line [format "%-34s %7d" "spare cells, apart" $spares]
line [format "%-34s %7d %9s" "hold cells" $total [share $total]]
foreach mode $modes {
  set count [count_of $counts $mode]
  line [format "%-34s %7d %9s" "  needed in $mode" $count [share $count]]
}
line ""
dict for {needed count} $mode_sets {
  line [format "%-34s %7d %9s" "  needed $needed" $count [share $count]]
}
line ""
line [format "%-9s %-8s %-8s %15s %9s" mode launch capture cells "of placed"]
foreach mode $modes {
  set rows {}
  dict for {key count} $pairs {
    lassign $key pair_mode launch capture
    if {$pair_mode eq $mode} {
      lappend rows [list $launch $capture $count]
    }
  }
  foreach row [lsort -integer -decreasing -index 2 $rows] {
    lassign $row launch capture count
    line [format "%-9s %-8s %-8s %15d %9s" $mode $launch $capture $count [share $count]]
  }
}

# Classes
line ""
line "Hold cells by class"
line "class: from the endpoint of the worst hold path through a cell over every mode and corner."
line "  Scan SI hops are in one tree when launch and capture share a root. Data classes name the"
line "  trees at the D pin. Needed counts are per mode, as above, and 'none' is needed in no mode."
line ""
set heading [format "%-28s %7s %9s" class cells endpoints]
foreach mode $modes {
  append heading [format " %8s" $mode]
}
line [append heading [format " %8s" none]]
set rows [lmap class [dict keys $class_cells] {list $class [dict get $class_cells $class]}]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row class count
  set endpoints [expr {[dict exists $class_ends $class] ? [dict size [dict get $class_ends $class]] : 0}]
  set text [format "%-28s %7d %9d" $class $count $endpoints]
  foreach mode [concat $modes none] {
    append text [format " %8d" [count_of $class_needed [list $class $mode]]]
  }
  line $text
}
set text [format "%-28s %7d %9s" total $total ""]
foreach mode [concat $modes none] {
  set sum 0
  dict for {key count} $class_needed {
    if {[lindex $key 1] eq $mode} {
      incr sum $count
    }
  }
  append text [format " %8d" $sum]
}
line $text

# Causes of the large classes
line ""
line "Causes of the classes of $large_class cells or more"
line "terms (ps): slack = data + cells - hold - skew - uncert + credit. Hold is the library hold"
line "  time, the macro's pin hold or the output delay. Skew is the capture clock arrival less the"
line "  launch clock arrival, or less the input arrival at a port. Credit is the clock"
line "  reconvergence pessimism taken back. Data runs from the launch clock pin without the hold"
line "  cells, and cells is their delay. An endpoint needs its hold cells when its worst path"
line "  would fall under the margin without them. The cause and the mean row are taken over"
line "  those endpoints, at the corner of each one's worst path, and the worst endpoints are those"
line "  with the least slack without hold cells."
set columns "%7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f"
foreach cause $causes {
  lassign $cause class count endpoints needing means sentence rows
  line ""
  line "$class: $count cells, $endpoints endpoints, $needing needing hold cells"
  line "  cause: $sentence"
  line [format "  %-56s %-8s %-6s %7s %7s %7s %7s %7s %7s %7s" endpoint mode corner hold skew uncert credit data cells slack]
  if {$needing > 0} {
    line [format "  %-56s %-8s %-6s $columns" mean "" "" \
            [dict get $means hold] [dict get $means skew] [dict get $means uncertainty] [dict get $means credit] \
            [dict get $means data] [dict get $means padding] [dict get $means slack]]
  }
  foreach row $rows {
    lassign $row endpoint mode corner terms
    line [format "  %-56s %-8s %-6s $columns" $endpoint $mode $corner \
            [dict get $terms hold] [dict get $terms skew] [dict get $terms uncertainty] [dict get $terms credit] \
            [dict get $terms data] [dict get $terms padding] [dict get $terms slack]]
  }
}

# Worst slack per scene
line ""
line "Worst hold slack by mode and corner, over every endpoint"
line [format "%-9s %-6s %9s  %s" mode corner "slack ps" endpoint]
foreach row $scene_worst {
  lassign $row mode corner slack endpoint
  line [format "%-9s %-6s %9.1f  %s" $mode $corner $slack $endpoint]
}
close $report
