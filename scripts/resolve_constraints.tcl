# ==============================================================================
# resolve_constraints.tcl    One mode's constraints with resolved port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Final layout, one corner
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(RESOLVE_LIBS) {
  read_liberty $lib
}
read_def $env(RESOLVE_DEF)

# The parasitics come first, because the budgets are resolved against the
# extracted clock arrivals, as at sign-off.
read_spef $env(RESOLVE_SPEF)
set clock_tree_built 1
read_sdc $env(RESOLVE_SDC)

# ------------------------------------------------------------------------------
# Flat text
# ------------------------------------------------------------------------------

set corner       $env(RESOLVE_CORNER)
set source_dir   [file dirname $env(RESOLVE_SDC)]
set helper       $env(RESOLVE_HELPER)
set rule         "# [string repeat - 78]"
set arrival_of   [dict create]
set reference_of [dict create]

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

proc title {text} {
  return [list $::rule "# $text" $::rule]
}

# The banner of a constraint file: its description without the design's name
proc banner_text {lines} {
  if {![regexp {^# \S+ -- (?:LUGGER-WDP )?(.*)$} [lindex $lines 1] -> text]} {
    stop "no banner in [lindex $lines 1]"
  }
  return "[string toupper [string index $text 0]][string range $text 1 end]"
}

# Lines of one file with its sourced files in place, the budget procedures and
# the clock tree switch taken out, and every budget resolved
proc flatten {path {titled 1}} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle

  set description [banner_text $lines]
  set body [lrange $lines 3 end]
  set output {}
  if {!$titled && ![string match "# ---*" [lsearch -inline -not -exact $body ""]]} {
    lappend output "" {*}[title $description]
  }

  for {set index 0} {$index < [llength $body]} {incr index} {
    set line [lindex $body $index]

    if {[regexp {^set constraints \[file dirname \[info script\]\]$} $line]} {
      continue
    }

    if {[regexp {^source \[file join \$constraints (\S+)\]$} $line -> name]} {
      set last [lsearch -inline -not -exact [lreverse $output] ""]
      lappend output {*}[flatten [file join $::source_dir $name] [string match "# ---*" $last]]
      continue
    }

    if {$line eq "source $::helper/sdc.tcl"} {
      continue
    }

    # The speed grade's period is written as a number, so that the file
    # stands without the flow's environment.
    if {[regexp {^set (\w+) \$::env\((\w+)\)$} $line -> variable name]} {
      lappend output "set $variable $::env($name)"
      continue
    }

    if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      dict set ::arrival_of $variable $clock
      continue
    }

    # The tree is built, so the clocks are propagated unconditionally.
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
      while {[llength $output] && [string match "#*" [lindex $output end]]} {
        set output [lrange $output 0 end-1]
      }
      lappend output "# The port delays count from the routed clock trees, so every clock is" \
                     "# propagated."
      for {incr index} {[lindex $body $index] ne "\}"} {incr index} {
        if {$index >= [llength $body]} {
          stop "no end of the clock tree switch in $path"
        }
        lappend output [string trim [lindex $body $index]]
      }
      continue
    }

    set pattern {^(set_(?:input|output)_delay)( +)\{\*\}\$(\w+) (-max|-min) +(-?[0-9.]+) +(.*)$}
    if {[regexp $pattern $line -> command gap variable side budget objects]} {
      if {![dict exists $::arrival_of $variable]} {
        stop "\$$variable is not a clock arrival in $path"
      }
      set clock [dict get $::arrival_of $variable]
      if {![dict exists $::reference_of $clock]} {
        set reference [at_mean_arrival $clock]
        if {[lindex $reference 2] ne "-reference_pin"} {
          stop "$clock has no propagated arrival at its registers"
        }
        set pin [get_full_name [lindex $reference 3]]
        dict set ::reference_of $clock $pin
        lappend output [format "# The budgets count from the %s arrival at %s," $clock $pin] \
                       [format "# the register nearest the mean arrival (%.1f ps at %s)." \
                         [mean_clock_arrival $clock] $::corner]
      }
      set pin [dict get $::reference_of $clock]
      lappend output [format "%s%s-clock %s -reference_pin \[get_pins {%s}\] %s %s %s" \
                        $command $gap $clock $pin $side $budget $objects]
      continue
    }

    lappend output $line
  }
  return $output
}

# ------------------------------------------------------------------------------
# Resolved file
# ------------------------------------------------------------------------------

set handle [open $env(RESOLVE_SDC)]
set mode_text [banner_text [split [read $handle] \n]]
close $handle

set name [file tail $env(RESOLVE_OUT)]
set header [list \
  "# [string repeat = 78]" \
  [format "# %-26s %s, %s budgets" $name $mode_text $corner] \
  "# [string repeat = 78]" \
  "" \
  "# The port delays hold the $corner corner's clock arrivals, so this file is read" \
  "# with $corner Liberty and parasitics only."]

set lines [concat $header [flatten $env(RESOLVE_SDC)]]

# One blank line between groups
set text ""
set blank 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    set blank 1
    continue
  }
  if {$blank && $text ne ""} {
    append text \n
  }
  set blank 0
  append text $line \n
}

foreach word [list at_mean_arrival mean_clock_arrival clock_tree_built "info script" "::env" $helper "\{*\}"] {
  if {[string first $word $text] >= 0} {
    stop "$word is left in $name"
  }
}
if {[regexp -line {^\s*source\M} $text]} {
  stop "a source command is left in $name"
}

set handle [open $env(RESOLVE_OUT) w]
puts -nonewline $handle $text
close $handle

dict for {clock pin} $reference_of {
  puts [format "resolved  %-10s reference %s at %s" $clock $pin $corner]
}
puts "resolved  $name"
