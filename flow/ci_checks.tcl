# CI checks of a placed database (CI_ODB) in one mode (CI_MODE)

set failures {}

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CI_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Timing constraints
# OpenSTA only warns about a name that matches nothing, so each query reports it as a failure instead.
set mode $::env(CI_MODE)
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command MODE $mode] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "MODE: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc constraints/dsc_encoder_$mode.sdc
foreach command $queries {
  rename ::$command {}
  rename ::ci_$command ::$command
}
# OpenSTA passes no rising edge through an ICG cell whose SE pin is held at 1, so with scan_en at 1 every
# register behind a clock gate reads as unconstrained here, though sign-off times them. The shift check
# leaves scan_en free instead, arriving from the tester like the other inputs: both the SI and the D
# paths are then timed at scan_clk.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock scan_clk 0 [get_ports scan_en]
}

# Unconstrained endpoints. A forwarded clock's port is a clock source, not an endpoint, and a reset
# synchronizer's first stage is bounded by the set_max_delay from its reset port.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set reset_ports {core_rst_n lane_rst_n ring_rst_n}
set unconstrained 0
foreach failure [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach endpoint [lrange $failure 1 end] {
    if {$endpoint in $clock_sources} {
      continue
    }
    set starts {}
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      lappend starts [get_full_name $start]
    }
    if {[llength $starts] && [llength [lsort -unique [concat $starts $reset_ports]]] == [llength $reset_ports]} {
      continue
    }
    incr unconstrained
    if {$unconstrained <= 20} {
      lappend failures "$mode: unconstrained endpoint $endpoint"
    }
  }
}
puts "$mode: $unconstrained unconstrained endpoints"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set one [$first getBBox]
    set two [$second getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set signal [[$iterm getMTerm] getSigType]
    if {$signal ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $signal} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $signal net"
      }
    }
  }
}
# The grid check looks at fixed instances only, since cells are not on their rows before legalization.
# The platform gives M8 and M9 no resistance, so the check gets the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    lappend failures "$net: check_power_grid finds unconnected shapes or instances"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "CI flow checks: [llength $failures] failures"
  exit 1
}
puts "CI flow checks: pass"
