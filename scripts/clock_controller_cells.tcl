# ==============================================================================
# clock_controller_cells.tcl  One clock controller cut from a flat netlist
# ==============================================================================

# tclsh clock_controller_cells.tcl NETLIST MODELS PREFIX OUTPUT_CELL PORT_MAP OUT [PROBES NAME]
#
# PORT_MAP pairs each block port that the controller may reach with the
# controller port that stands in for it, as in {core_clk pll_clk}. PROBES
# names register clock pins below the controller, by controller NAME, whose
# clock tree paths join the cut.

proc fail {message} {
  puts "clock_controller_cells: FAIL ($message)"
  exit 1
}

if {[llength $argv] != 6 && [llength $argv] != 8} {
  puts stderr "usage: clock_controller_cells.tcl NETLIST MODELS PREFIX OUTPUT_CELL PORT_MAP OUT \[PROBES NAME\]"
  exit 2
}
lassign $argv netlist models prefix output_cell port_map out probes controller_name

set files [list $netlist $models]
if {$probes ne ""} {
  lappend files $probes
}
foreach file $files {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# ------------------------------------------------------------------------------
# Output pins of the kit cells
# ------------------------------------------------------------------------------

set model_files [glob -nocomplain -directory $models *.v]
if {[llength $model_files] == 0} {
  fail "no cell models in $models"
}

set outputs [dict create]
foreach file $model_files {
  set channel [open $file]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_[A-Z]+\M} $line -> base]} {
      set module $base
      if {![dict exists $outputs $base]} {
        dict set outputs $base {}
      }
    } elseif {$module ne "" && [regexp {^\s*output\s+([^;]+);} $line -> names]} {
      foreach name [split $names ,] {
        dict lappend outputs $module [string trim $name]
      }
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set channel [open $netlist]
set text [read $channel]
close $channel

set input_ports [dict create]
set cells       [dict create]
set drivers     [dict create]
set assigns     [dict create]

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(module|endmodule|wire|output|inout)\M} $statement]} {
    continue
  }

  if {[regexp {^input\s+(\[\d+:\d+\]\s*)?(.+)$} $statement -> range names]} {
    foreach name [split $names ,] {
      dict set input_ports [string trim $name] [expr {$range ne ""}]
    }
    continue
  }

  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    dict set assigns $target $source
    continue
  }

  if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
    if {$statement ne ""} {
      fail "unparsed statement: [string range $statement 0 80]"
    }
    continue
  }

  # Macros have no cell model here. Their outputs stay without a driver, so
  # a cone that reaches one fails below.
  set base ""
  if {[regexp {^(\w+)_ASAP7_75t_[A-Z]+$} $cell -> base] && ![dict exists $outputs $base]} {
    fail "no model for $cell"
  }

  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
    dict set pins $pin $net
    if {$net ne "" && $base ne "" && $pin in [dict get $outputs $base]} {
      dict set drivers $net $name
    }
  }
  dict set cells $name [list $cell $base $pins]
}

# ------------------------------------------------------------------------------
# Controller and its input cones
# ------------------------------------------------------------------------------

# The controller's own cells are found by name. Every net that they read is
# followed back through combinational cells to a block port, so the cut
# holds the tree buffers, port buffers and repair buffers in front of it.
set escaped_prefix "\\$prefix"
set selected [dict create]
set queue {}
dict for {name cell} $cells {
  if {[string first $escaped_prefix $name] == 0 || [string first $prefix $name] == 0} {
    dict set selected $name 1
    lappend queue $name
  }
}
if {[dict size $selected] == 0} {
  fail "no cell of $prefix in $netlist"
}
set own_cells [dict size $selected]

set reached [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  lassign [dict get $cells $name] cell base pins

  dict for {pin net} $pins {
    if {$pin in [dict get $outputs $base] || $net eq ""} {
      continue
    }

    while {[dict exists $assigns $net]} {
      set net [dict get $assigns $net]
    }

    if {[regexp {^1'b[01]$} $net]} {
      continue
    }

    set port_name [regsub {\[\d+\]$} $net ""]
    if {[dict exists $input_ports $port_name]} {
      if {![dict exists $port_map $net]} {
        fail "$name/$pin reaches the block port $net"
      }
      dict set reached $net 1
      continue
    }

    if {![dict exists $drivers $net]} {
      fail "$name/$pin reads $net, which has no driver"
    }
    set driver [dict get $drivers $net]
    if {[dict exists $selected $driver]} {
      continue
    }

    set driver_cell [lindex [dict get $cells $driver] 0]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $driver_cell]} {
      fail "$name/$pin is driven by $driver_cell $driver outside the controller"
    }
    dict set selected $driver 1
    lappend queue $driver
  }
}

foreach port [dict keys $port_map] {
  if {![dict exists $reached $port]} {
    fail "no cell of $prefix reads the block port $port"
  }
}

# Controller output
set output_instance ""
foreach candidate [list "$escaped_prefix$output_cell" "$prefix$output_cell"] {
  if {[dict exists $cells $candidate]} {
    set output_instance $candidate
  }
}
if {$output_instance eq ""} {
  fail "no cell $prefix$output_cell"
}
set output_pins [dict get [lindex [dict get $cells $output_instance] 2]]
if {![dict exists $output_pins Y]} {
  fail "$prefix$output_cell has no Y connection"
}
set output_net [dict get $output_pins Y]

# ------------------------------------------------------------------------------
# Clock tree paths to the probed registers
# ------------------------------------------------------------------------------

# Each probed clock pin is followed up its tree to the controller output.
# Clock gates on the way are held open, because their enables come from
# logic outside the cut. The register keeps its clock pin alone.
proc instance_key {name} {
  foreach candidate [list "\\$name" $name] {
    if {[dict exists $::cells $candidate]} {
      return $candidate
    }
  }
  fail "no cell $name"
}

set probe_pins      [dict create]
set probe_registers [dict create]
set tree_cells      0
if {$probes ne ""} {
  set channel [open $probes]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name probe pin
    if {$name ne $controller_name} {
      continue
    }
    if {![regexp {^(.+)/(\w+)$} $pin -> register clock_pin]} {
      fail "unparsed probe pin $pin"
    }
    set register [instance_key $register]
    lassign [dict get $cells $register] cell base pins
    if {![dict exists $pins $clock_pin]} {
      fail "$register has no $clock_pin connection"
    }
    set net [dict get $pins $clock_pin]
    dict set selected $register 1
    dict set probe_registers $register 1
    dict set cells $register [list $cell $base [dict create $clock_pin $net]]
    dict set probe_pins $probe [list $register $clock_pin]

    while {1} {
      while {[dict exists $assigns $net]} {
        set net [dict get $assigns $net]
      }
      if {$net eq $output_net} {
        break
      }
      if {![dict exists $drivers $net]} {
        fail "$pin is reached from $net, which has no driver"
      }
      set driver [dict get $drivers $net]
      lassign [dict get $cells $driver] cell base pins
      set inputs {}
      dict for {pin_name ->} $pins {
        if {$pin_name ni [dict get $outputs $base]} {
          lappend inputs $pin_name
        }
      }
      if {[string match ICG* $cell]} {
        dict set pins ENA 1'b1
        dict set pins SE 1'b0
        set next CLK
      } elseif {[llength $inputs] == 1} {
        set next [lindex $inputs 0]
      } else {
        fail "the clock tree to $pin passes $cell $driver"
      }
      if {![dict exists $selected $driver]} {
        dict set selected $driver 1
        dict set cells $driver [list $cell $base $pins]
        incr tree_cells
      }
      set net [dict get $pins $next]
    }
  }
  close $channel

  foreach probe {early late} {
    if {![dict exists $probe_pins $probe]} {
      fail "no $probe register of $controller_name in $probes"
    }
  }
}

# Gated clock of each leg, by which a timed testbench names the source of a
# pulse
set leg_nets [dict create]
if {$probes ne ""} {
  foreach leg {shift pll} {
    set gate [instance_key "${prefix}u_${leg}_gate.u_icg"]
    dict set leg_nets ${leg}_gclk [dict get [lindex [dict get $cells $gate] 2] GCLK]
  }
}

# ------------------------------------------------------------------------------
# Controller module
# ------------------------------------------------------------------------------

proc net_text {net} {
  if {[string index $net 0] eq "\\"} {
    return "$net "
  }
  return $net
}

set controller_ports {pll_clk shift_clk test_mode scan_en occ_enable clk_out}
set probe_ports [lmap probe [dict keys $probe_pins] {string cat clk_ $probe}]
set nets [dict create]
set buses [dict create]
dict for {name ->} $selected {
  dict for {pin net} [lindex [dict get $cells $name] 2] {
    if {$net eq "" || [regexp {^1'b[01]$} $net] || $net in $controller_ports} {
      continue
    }
    if {[regexp {^([A-Za-z_]\w*)\[(\d+)\]$} $net -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set nets $net 1
    }
  }
}
dict for {port ->} $port_map {
  if {$port ni $controller_ports && ![regexp {\[} $port]} {
    dict set nets $port 1
  }
}

set channel [open $out w]
puts $channel "module wdp_clock_controller ("
puts $channel "  input  pll_clk,"
puts $channel "  input  shift_clk,"
puts $channel "  input  test_mode,"
puts $channel "  input  scan_en,"
puts $channel "  input  occ_enable,"
foreach port $probe_ports {
  puts $channel "  output $port,"
}
puts $channel "  output clk_out"
puts $channel ");"
puts $channel ""

foreach net [lsort [dict keys $nets]] {
  puts $channel "  wire [net_text $net];"
}
foreach net [dict keys $leg_nets] {
  puts $channel "  wire $net;"
}
dict for {base indices} $buses {
  puts $channel "  wire \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
}
puts $channel ""

dict for {port controller_port} $port_map {
  if {$port ne $controller_port} {
    puts $channel "  assign [net_text $port] = $controller_port;"
  }
}
puts $channel "  assign clk_out = [net_text $output_net];"

# A probe reads the clock pin inside the register, behind the wire delay.
dict for {probe entry} $probe_pins {
  lassign $entry register clock_pin
  puts $channel "  assign clk_$probe = [net_text $register].$clock_pin;"
}
dict for {net leg_net} $leg_nets {
  puts $channel "  assign $net = [net_text $leg_net];"
}
puts $channel ""

foreach name [lsort [dict keys $selected]] {
  lassign [dict get $cells $name] cell base pins
  set connections {}
  dict for {pin net} $pins {
    lappend connections ".$pin\([net_text $net]\)"
  }
  puts $channel "  $cell [net_text $name] ([join $connections {, }]);"
}
puts $channel ""
puts $channel "endmodule"
close $channel

# ------------------------------------------------------------------------------
# Start state file of the testbench
# ------------------------------------------------------------------------------

# The testbench draws each flop's start value by its RTL name, and loads it
# through the flop's own D and CLK pins while the clocks are low. It also
# watches the D and CLK pins of each synchronizer's first stage.
set flops {}
foreach name [lsort [dict keys $selected]] {
  lassign [dict get $cells $name] cell base pins
  if {[dict exists $probe_registers $name] || ![regexp {^DFF} $cell]} {
    continue
  }
  set plain [string trimleft $name "\\"]
  if {[string first $prefix $plain] != 0} {
    fail "the flop $name in the cut is not the controller's own"
  }
  set rtl_name [regsub {\$_\w+_$} [string range $plain [string length $prefix] end] ""]
  lappend flops [list $rtl_name $name]
}

set start_dir "[file rootname $out]_start"
file mkdir $start_dir
set channel [open [file join $start_dir controller_start.svh] w]
puts $channel "// Generated by clock_controller_cells.tcl from [file tail $netlist]"
puts $channel ""
set index 0
foreach flop $flops {
  puts $channel "logic start_d_$index;"
  incr index
}
puts $channel ""
puts $channel "task automatic load_start_state();"
set index 0
foreach flop $flops {
  lassign $flop rtl_name name
  puts $channel "  if (state_index(\"$rtl_name\") < 0) \$fatal(1, \"the cut's flop $rtl_name has no start value\");"
  puts $channel "  start_d_$index = start_bits\[state_index(\"$rtl_name\")\];"
  incr index
}
puts $channel "  if ($index != STATES) \$fatal(1, \"the cut has $index flops, the start state %0d\", STATES);"
set index 0
foreach flop $flops {
  puts $channel "  force u_dut.[net_text [lindex $flop 1]].D = start_d_$index;"
  incr index
}
foreach value {1'b1 1'b0} {
  puts $channel "  #10ps;"
  foreach flop $flops {
    puts $channel "  force u_dut.[net_text [lindex $flop 1]].CLK = $value;"
  }
}
puts $channel "  #10ps;"
foreach flop $flops {
  puts $channel "  release u_dut.[net_text [lindex $flop 1]].D;"
}
foreach flop $flops {
  puts $channel "  release u_dut.[net_text [lindex $flop 1]].CLK;"
}
puts $channel "endtask"
puts $channel ""
foreach signal {test_mode scan_en occ_enable} {
  set found ""
  foreach flop $flops {
    if {[lindex $flop 0] eq "u_${signal}_sync.stage_1"} {
      set found [lindex $flop 1]
    }
  }
  if {$found eq ""} {
    fail "no first synchronizer stage of $signal in the cut"
  }
  set macro [string toupper $signal]
  puts $channel "`define SYNC_${macro}_D   u_dut.[net_text $found].D"
  puts $channel "`define SYNC_${macro}_CLK u_dut.[net_text $found].CLK"
}
close $channel

set cone_cells [expr {[dict size $selected] - $own_cells - $tree_cells - [dict size $probe_registers]}]
set summary "$own_cells cells of [string trimright $prefix .] and $cone_cells in its input cones"
if {$probes ne ""} {
  append summary ", $tree_cells clock tree cells to [dict size $probe_registers] registers"
}
puts "clock_controller_cells: $summary, output $output_net, [llength $flops] flops, written to $out"
