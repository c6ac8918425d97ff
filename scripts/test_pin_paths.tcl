# ==============================================================================
# test_pin_paths.tcl         Test pin paths to the controller synchronizers
# ==============================================================================

set corner $env(PIN_PATH_CORNER)
set spef   $env(PIN_PATH_SPEF)

# ------------------------------------------------------------------------------
# Layout, one corner
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(PIN_PATH_LIBS) {
  read_liberty $lib
}
read_def $env(PIN_PATH_DEF)

# ------------------------------------------------------------------------------
# Clocks and port drivers
# ------------------------------------------------------------------------------

# No mode file is read, because the case analysis on test_mode and scan_en
# would hold the pins constant and leave no path to time. The clocks give the
# periods and the derates, and the pins keep the drivers of the constraints.
set constraints $env(PIN_PATH_CONSTRAINTS)
set clock_tree_built 1
set data_port_load 3
source [file join $constraints clocks.sdc]
source [file join $constraints port_loads.sdc]
set_propagated_clock [all_clocks]

# The placed layout, which stands in while the later stages are built, has
# no extracted parasitics and is timed on the placement estimate.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  source [file join $env(PLATFORM_DIR) setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $env(PIN_PATH_REPORT) w]
set misses 0

proc line {text} {
  puts $::report $text
  puts $text
}

proc miss {text} {
  incr ::misses
  line "MISS  $text"
}

line "Test pin paths, corner $corner"
line "parasitics: $parasitics"
line "delay: latest path from the pin to the first stage's data pin, late derate included, port driver left out"
line "period: one period of the clock at the first stage's clock pin"
line ""
line [format "%-5s %-14s %-52s %-9s %10s %11s %11s" "" pin "synchronizer first stage" clock "delay (ps)" "period (ps)" \
  "margin (ps)"]

# ------------------------------------------------------------------------------
# First stages and their paths
# ------------------------------------------------------------------------------

set test_pins   {test_mode scan_en test_occ_core test_occ_dfi}
set controllers {u_core_clock u_dfi_clock}

# Data pins of the first stages
set first_stages {}
foreach controller $controllers {
  set stages {}
  foreach cell [get_cells -quiet $controller.*_sync.stage_1*] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend stages $pin
      }
    }
  }
  if {[llength $stages] == 0} {
    miss "no synchronizer first stage found in $controller"
  }
  lappend first_stages {*}$stages
}

set reached_pins   [dict create]
set reached_stages [dict create]
foreach name $test_pins {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    miss "$name is not a port of the block"
    continue
  }
  foreach stage $first_stages {
    set stage_name [get_full_name $stage]
    set paths [find_timing_paths -from $port -to $stage -unconstrained -path_delay max]
    if {[llength $paths] == 0} {
      continue
    }
    dict set reached_pins $name 1
    dict set reached_stages $stage_name 1

    set points [get_property [lindex $paths 0] points]
    set delay  [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clocks {}
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $stage] -filter "is_register_clock"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    set clocks [lsort -unique $clocks]
    if {![string is double -strict $delay] || [llength $clocks] != 1} {
      miss "$name to $stage_name: delay '$delay' and clocks '$clocks' could not be read"
      continue
    }
    set clock   [lindex $clocks 0]
    set period  [get_property [get_clocks $clock] period]
    set margin  [expr {$period - $delay}]
    set verdict [expr {$margin < 0 ? "MISS" : "ok"}]
    if {$verdict eq "MISS"} {
      incr misses
    }
    line [format "%-5s %-14s %-52s %-9s %10.1f %11.1f %11.1f" $verdict $name $stage_name $clock $delay $period $margin]
  }
}
line ""

# A pin or a first stage without a path leaves the bound unchecked.
foreach name $test_pins {
  if {![dict exists $reached_pins $name] && [llength [get_ports -quiet $name]] == 1} {
    miss "$name reaches no synchronizer first stage"
  }
}
foreach stage $first_stages {
  if {![dict exists $reached_stages [get_full_name $stage]]} {
    miss "[get_full_name $stage] is reached by no test pin"
  }
}

if {$misses > 0} {
  line "test pin paths $corner: FAIL ($misses missed)"
  close $report
  exit 1
}
line "test pin paths $corner: PASS"
close $report
