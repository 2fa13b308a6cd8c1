# Per-lane skew of lane_data and lane_valid against the lane's forwarded clock at the pins, one corner a session

# Settings from the environment: LANE_DB (a database with its tree), LANE_CORNER (SS or FF), LANE_SPEF
# (optional parasitics), LANE_LIMIT_PS (the window's half width, uncertainty included) and LANE_REPORT
# (optional file that gets a copy of the report, as in the hand-off folder).
set database $::env(LANE_DB)
set corner $::env(LANE_CORNER)
set limit [expr {[info exists ::env(LANE_LIMIT_PS)] ? $::env(LANE_LIMIT_PS) : 35}]
set spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]

# The func SDC gives each lane bit an output window of +-35 ps against fclk with 8 ps of uncertainty, so
# a setup or hold slack turns back into an offset of the data from the fclk edge at the pins.
set sdc_window 35
set uncertainty 8

# One corner only, since a generated clock's latency mixes corners when several are loaded
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $database

set ::clock_tree_built 1
read_sdc constraints/dsc_encoder_func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Worst slack of one check at a port
proc port_slack {port delay} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Report lines go to the log and to the report file
set report ""
if {[info exists ::env(LANE_REPORT)] && $::env(LANE_REPORT) ne ""} {
  set report [open $::env(LANE_REPORT) w]
}
proc report_line {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
  }
}

report_line "database $database"
report_line "parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"
set failures 0
report_line "corner $corner, offsets of data from the fclk edge at the pins in ps (derated, common path removed)"
report_line [format "%-5s %-16s %8s %8s %8s %8s  %s" lane pin early late "hold" "setup" result]
for {set lane 0} {$lane < 4} {incr lane} {
  set pins [list "lane_valid\[$lane\]"]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend pins "lane_data\[$bit\]"
  }
  set lane_early ""
  set lane_late ""
  set lane_result pass
  foreach pin $pins {
    set setup [port_slack $pin max]
    set hold [port_slack $pin min]
    if {$setup eq "" || $hold eq "" || $setup eq "INF" || $hold eq "INF"} {
      report_line "FAIL $pin: no timed path against fclk_$lane"
      set lane_result FAIL
      incr failures
      continue
    }
    set late [expr {$sdc_window - $uncertainty - $setup}]
    set early [expr {$hold - ($sdc_window - $uncertainty)}]
    set result pass
    if {$late + $uncertainty > $limit || $early - $uncertainty < -$limit} {
      set result FAIL
      set lane_result FAIL
      incr failures
    }
    report_line [format "%-5d %-16s %8.1f %8.1f %8.1f %8.1f  %s" $lane $pin $early $late $hold $setup $result]
    if {$lane_early eq "" || $early < $lane_early} {
      set lane_early $early
    }
    if {$lane_late eq "" || $late > $lane_late} {
      set lane_late $late
    }
  }
  if {$lane_early ne ""} {
    report_line [format "lane %d at %s: data from %+.1f to %+.1f ps of fclk\[%d\], %s" $lane $corner $lane_early $lane_late \
      $lane $lane_result]
  }
}
report_line "limit: +-$limit ps with $uncertainty ps of uncertainty inside it"

set verdict [expr {$failures ? "FAIL" : "pass"}]
report_line "lane skew $corner: $verdict"
if {$report ne ""} {
  close $report
}
if {$failures} {
  exit 1
}
