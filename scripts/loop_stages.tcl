# Setup of the loop core's two stages at one corner in func: the worst paths into the L1/L2 registers
# (p_* and the rate control's stage registers) and into the loop state (the ring register that L2
# writes), with the number of failing endpoints of each stage.
#
# Settings from the environment: LOOP_DB (a database with its clock tree), LOOP_CORNER (SS by default),
# LOOP_SPEF (optional parasitics; without them the wires are estimated from placement), LOOP_PATHS (how
# many of the worst paths of each stage get a full report, 1 by default), LOOP_CLOCK_TREE (0 for a
# database ahead of the clock tree, whose clocks are then ideal), LOOP_MARGIN_PS (register groups with
# less slack get their worst path reported, 60 by default).
set database $::env(LOOP_DB)
set corner [expr {[info exists ::env(LOOP_CORNER)] ? $::env(LOOP_CORNER) : "SS"}]
set spef [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
set paths [expr {[info exists ::env(LOOP_PATHS)] ? $::env(LOOP_PATHS) : 1}]
set margin [expr {[info exists ::env(LOOP_MARGIN_PS)] ? $::env(LOOP_MARGIN_PS) : 60}]

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $database
set ::clock_tree_built [expr {[info exists ::env(LOOP_CLOCK_TREE)] ? $::env(LOOP_CLOCK_TREE) : 1}]
read_sdc constraints/dsc_encoder_func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  # Clock wires as the flow estimates them from the tree on (M5), not at the platform's default
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

puts "database $database"
puts "parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"
puts "corner $corner, mode func"

# The L1/L2 registers: the P-mode, MPP and ICH results, the state that passes L1, and the rate control's
# stage registers. Synthesis names some state bits after the wire that reads them (ahead_state, ql).
set stage_cells [get_cells -quiet {u_loop_core.p_* u_loop_core.ahead_state* u_loop_core.u_rate_control.*}]
set stage_pins [get_pins -quiet -of_objects $stage_cells -filter "direction == input && name =~ D"]

# L2 ends at every other register of the loop core that the stage registers reach: the loop state and the
# symbol fields
set loop_pins {}
foreach pin [get_pins -quiet u_loop_core.*/D] {
  if {[lsearch -exact $stage_pins $pin] < 0} {
    lappend loop_pins $pin
  }
}

set stages [list L1 [list -to $stage_pins] L2 [list -from $stage_cells -to $loop_pins]]

set failures 0
foreach {stage through} $stages {
  if {![llength $stage_pins] || ![llength $loop_pins]} {
    puts "FAIL $stage: no loop-core registers in the netlist"
    incr failures
    continue
  }
  # Slack in the Liberty's unit, ps for ASAP7
  set ends [find_timing_paths {*}$through -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set negative 0
  set worst ""
  set groups [dict create]
  set group_ends [dict create]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr negative
    }
    # Register group: the name without its bit index and flop suffix
    regsub {/[A-Z]+$} [get_full_name [get_property $end endpoint]] "" group
    regsub {\$_.*$} $group "" group
    regsub {\[[0-9]+\]$} $group "" group
    if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
      dict set groups $group $slack
      dict set group_ends $group [get_full_name [get_property $end endpoint]]
    }
  }
  puts [format "stage %s: %d endpoints timed, worst slack %.1f ps, %d endpoints below zero" \
          $stage [llength $ends] $worst $negative]
  foreach {group slack} [lsort -stride 2 -index 1 -real $groups] {
    puts [format "  %-60s %8.1f" $group $slack]
  }
  report_checks {*}$through -path_delay max -group_path_count $paths -fields {fanout cap slew net} -digits 4

  # The worst path into each register group below the margin
  foreach {group slack} [lsort -stride 2 -index 1 -real $groups] {
    if {$slack >= $margin} {
      break
    }
    puts "== $stage, $group"
    report_checks {*}[lrange $through 0 end-2] -to [get_pins [dict get $group_ends $group]] -path_delay max \
      -fields {fanout cap slew net} -digits 4
  }
}
if {$failures} {
  puts "loop stages: FAIL"
  exit 1
}
puts "loop stages: done"
