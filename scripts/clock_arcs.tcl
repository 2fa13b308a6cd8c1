# Hand-off Liberty clock-tree arcs against the tree's own arrivals, one corner and one port drive a session

# Settings from the environment: ARCS_DB, ARCS_SPEF, ARCS_CORNER (SS, TT or FF), ARCS_LIBERTY (the
# hand-off model of that corner) and ARCS_DRIVEN (1 keeps the constraints' port drivers, as the clock
# report does; 0 leaves the ports undriven, as the hand-off model is written).
set corner $::env(ARCS_CORNER)
set driven $::env(ARCS_DRIVEN)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $::env(ARCS_DB)

if {!$driven} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/dsc_encoder_func.sdc
read_spef $::env(ARCS_SPEF)

# Derates off, as in the clock report
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_delay $sram_cells

# Model arcs: the first value of each max_clock_tree_path and min_clock_tree_path rise table
set file [open $::env(ARCS_LIBERTY)]
set liberty [read $file]
close $file
proc model_arc {text port type} {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "$port: no pin in the model"
  }
  set at [string first "timing_type : $type;" $text $start]
  if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([0-9.eE+-]+)} $text -> value]} {
    error "$port: no $type arc in the model"
  }
  return $value
}

# Register and macro clock pins of each clock
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {![string match *clk $name]} {
        continue
      }
    } elseif {$name ne "CLK" || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/$name"]
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_property $clock full_name] $pin
    }
  }
}

puts [format "%-6s %-9s %-7s %7s %10s %10s %10s %10s  %s" corner clock driven sinks "early ps" "late ps" \
  "model min" "model max" "latest sink"]
foreach clock {core_clk lane_clk ring_clk} {
  if {![dict exists $sinks $clock]} {
    error "$clock: no sinks"
  }
  set early ""
  set late ""
  foreach pin [dict get $sinks $clock] {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$max eq "" || $max eq "INF" || $max eq "-INF"} {
      error "[get_full_name $pin]: no arrival of $clock"
    }
    if {$early eq "" || $min < $early} {
      set early $min
    }
    if {$late eq "" || $max > [lindex $late 0]} {
      set late [list $max [get_full_name $pin]]
    }
  }
  puts [format "%-6s %-9s %-7s %7d %10.1f %10.1f %10.1f %10.1f  %s" $corner $clock $driven \
    [llength [dict get $sinks $clock]] $early [lindex $late 0] [model_arc $liberty $clock min_clock_tree_path] \
    [model_arc $liberty $clock max_clock_tree_path] [lindex $late 1]]
}
