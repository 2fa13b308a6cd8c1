# Skew and insertion delay of the core_clk and lane_clk trees at SS, over every register and macro clock pin

# Settings from the environment: CLOCK_DB (a database with its tree), CLOCK_MODE (func or shift),
# CLOCK_SPEF (optional parasitics), CLOCK_SKEW_LIMIT_PS and CLOCK_INSERTION_LIMIT_PS.
set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 80}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)] ? $::env(CLOCK_INSERTION_LIMIT_PS) : 350}]

# SS libraries only
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries SS
read_db $database

set ::clock_tree_built 1
read_sdc constraints/dsc_encoder_$mode.sdc
# OpenSTA passes no edge through an ICG cell whose SE pin is held at 1, so in shift mode the registers
# behind the two clock gates would have no arrival. scan_en is left free for the report; the gates then
# pass scan_clk as they do on silicon in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The targets are the tree's own figures, so the OCV derates come off.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_delay $sram_cells

# Which root mux a clock pin hangs below, through buffers, inverters and clock gates
set block [ord::get_db_block]
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *_clock_mux.u_mux [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sinks of each tree: register clock pins and macro clock pins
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
    set root [tree_root [$iterm getNet]]
    if {$root ne ""} {
      dict lappend sinks $root "[$inst getName]/$name"
    }
  }
}

set failures 0
puts [format "%-6s %-10s %-10s %6s %10s %10s %10s  %s" mode tree clock sinks "min ps" "max ps" "skew ps" result]
foreach {tree mux} {core_clk u_core_clock_mux.u_mux lane_clk u_lane_clock_mux.u_mux} {
  if {![dict exists $sinks $mux]} {
    puts "FAIL $tree: no sinks below $mux"
    incr failures
    continue
  }
  set clock [expr {$mode eq "func" ? $tree : "scan_clk"}]
  set earliest ""
  set latest ""
  set count 0
  foreach name [dict get $sinks $mux] {
    set pin [sta::find_pin $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "FAIL $tree: $name has no clock arrival"
      incr failures
      continue
    }
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set insertion [lindex $latest 0]
  set result pass
  if {$skew > $skew_limit || $insertion > $insertion_limit} {
    set result FAIL
    incr failures
  }
  puts [format "%-6s %-10s %-10s %6d %10.1f %10.1f %10.1f  %s" $mode $tree $clock $count \
    [lindex $earliest 0] $insertion $skew $result]
  puts "       earliest [lindex $earliest 1], latest [lindex $latest 1]"
}
puts "limits: skew $skew_limit ps, insertion delay $insertion_limit ps"

if {$failures} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: pass"
