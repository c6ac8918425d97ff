# ==============================================================================
# congestion.tcl             Global route usage of every gcell
# ==============================================================================

read_db $env(CONGESTION_DB)

set block   [ord::get_db_block]
set grid    [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in $env(CONGESTION_DB)"
}
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]

# One line per layer and gcell that has tracks or wires
set out [open $env(CONGESTION_FILE) w]
puts $out "grid $columns $rows"
set total_capacity 0.0
set over           0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage    [$grid getUsage $layer $x $y]
      if {$capacity == 0 && $usage == 0} {
        continue
      }
      puts $out "[$layer getName] $x $y $capacity $usage"
      set total_capacity [expr {$total_capacity + $capacity}]
      if {$usage > $capacity} {
        incr over
      }
    }
  }
}
close $out

# A database saved before global routing has an empty map.
if {$total_capacity == 0} {
  error "no global route usage in $env(CONGESTION_DB)"
}
puts "congestion map: $columns x $rows gcells, $over layer gcells over capacity"
