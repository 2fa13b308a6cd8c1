# Threshold-voltage ECO on the routed database: cells change only to another threshold voltage of the
# same cell, whose outline and pins are the same, so no wire changes and nothing is routed again.
# Timed on parasitics extracted from the routed wires, which read full pass 5's setup and TNS as
# sign-off did. Three steps, each on what sign-off's limits would still fail:
#   slew: the driver of a net with a pin over the slew limit takes the fastest threshold voltage;
#   hold: on a path short of hold, a cell with setup slack to spare takes a slower one;
#   setup: on a path short of setup, a cell with hold slack to spare takes a faster one.
# Reads 5_route_drt.odb (detailed routing's own) and writes 5_route_vt.odb, which the ECO of the last
# misses reads (flow/eco_fix.tcl).

source $::env(SCRIPTS_DIR)/load.tcl

# Detailed routing's SDC without the shift budgets (flow/eco_common.tcl says why)
source [file join [file dirname [info script]] eco_common.tcl]
eco_sdc_without_shift_budgets $::env(RESULTS_DIR)/5_route_drt.sdc $::env(RESULTS_DIR)/5_route_eco_vt.sdc
load_design 5_route_drt.odb 5_route_eco_vt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] timing_mode.tcl]
set ::shift_input_hold_extra 0

# Parasitics at each corner
# A SPEF read without -corner leaves the fast corner's nets light (a clock leaf net of the whole run
# read 5.6 fF there against 6.6 fF). The fast corner then read the mean scan_clk arrival at 180.6 ps
# where sign-off read 187.9.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_eco_vt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
timing_mode func


# The flavours of ASAP7 cells, slowest first; R is regular, L low and SL super-low threshold voltage
set ::vt_order {R L SL}
proc vt_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}
# The master of the same cell one step faster (+1) or slower (-1), or "" where there is none or where
# its outline or pins differ
proc vt_step {inst step} {
  set master [$inst getMaster]
  set parts [vt_of [$master getName]]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts stem vt
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set other [$::db findMaster "$stem[lindex $::vt_order $index]"]
  if {$other eq "NULL" || $other eq ""} {
    return ""
  }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  set pins {}
  foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
  set other_pins {}
  foreach mterm [$other getMTerms] { lappend other_pins [$mterm getName] }
  if {[lsort $pins] ne [lsort $other_pins]} {
    return ""
  }
  return $other
}

set ::swaps {}
proc swap_to {inst master reason} {
  lappend ::swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName] $reason]
  $inst swapMaster $master
}

# Standard cells on the worst path into an end point, found backwards from it through each cell's
# input with the worst slack of that side. OpenSTA stopped with an assertion when a path's points were
# read after cells had been swapped, so the path is traced through pin slacks instead.
proc pin_slack {name side} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
# Worst setup (max) or hold (min) slack at any signal pin of an instance
proc inst_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set worst [expr {min($worst, [pin_slack "[$inst getName]/[[$iterm getMTerm] getName]" $side])}]
  }
  return $worst
}
# The instance that drives a net, or "" for a net driven from a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# The end points of paths, read before any swap: a swap and the timing update after it free the
# paths that find_timing_paths returned, and reading one of them later stopped OpenSTA with an
# assertion (the whole run of 577153e, in the hold step after the slew swaps)
proc path_endpoints {paths} {
  set names {}
  foreach path $paths {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}
proc path_insts {endpoint side} {
  set insts {}
  set block [ord::get_db_block]
  set iterm [$block findITerm $endpoint]
  for {set depth 0} {$depth < 80 && $iterm ne "NULL" && $iterm ne ""} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set inst [net_driver $net]
    if {$inst eq ""} break
    set master [$inst getMaster]
    if {[$master isBlock]} break
    if {![$inst isDoNotTouch]} {
      lappend insts $inst
    }
    if {[$master isSequential] || [$inst isDoNotTouch]} break
    set next ""
    set worst 1e9
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set slack [pin_slack "[$inst getName]/[[$input getMTerm] getName]" $side]
      if {$slack < $worst} {
        set worst $slack
        set next $input
      }
    }
    set iterm $next
  }
  return $insts
}

timing_report "ECO before, func"
shift_port_budgets
timing_report "ECO before, shift"
timing_mode func

# Slew, at every corner, against a limit 20 ps below the 320 ps that sign-off applies, since sign-off's
# fast corner read full pass 6's worst pins 3.6 ps over where its slow corner read them under
set_max_transition 300 [current_design]
set slew_drivers {}
foreach iterm [eco_slew_violators $block $::env(REPORTS_DIR)/5_route_eco_vt_slew.rpt] {
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "" && [lsearch -exact $slew_drivers $driver] < 0} {
    lappend slew_drivers $driver
  }
}
# The driver and the cells that drive its inputs take the fastest threshold voltage: the sharper input
# transition shortens the driver's own a little (pass 6: one BUFx6f in SLVT still left its 43 loads
# 0.4 ps over at FF)
foreach inst $slew_drivers {
  set cells [list $inst]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set driver [net_driver [$input getNet]]
    if {$driver ne "" && ![[$driver getMaster] isBlock] && ![$driver isDoNotTouch]} {
      lappend cells $driver
    }
  }
  foreach cell $cells {
    for {set step 0} {$step < 2} {incr step} {
      set faster [vt_step $cell 1]
      if {$faster eq ""} break
      swap_to $cell $faster slew
    }
  }
}
puts "ECO: [llength $slew_drivers] drivers of nets over the slew limit"

# Hold, in func and in shift: a cell on the path with at least 50 ps of setup slack slows down
set hold_target 2.0
foreach mode {func shift} {
  timing_mode $mode
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_target]
    if {![llength $paths]} break
    set changed 0
    foreach endpoint [path_endpoints $paths] {
      foreach inst [path_insts $endpoint min] {
        set slower [vt_step $inst -1]
        if {$slower eq "" || [inst_slack $inst max] < 50.0} continue
        swap_to $inst $slower "hold $mode"
        incr changed
        break
      }
    }
    if {!$changed} break
  }
}
timing_mode func

# Setup in func: a cell on the path with at least 20 ps of hold slack speeds up
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0]
  if {![llength $paths]} break
  set changed 0
  foreach endpoint [path_endpoints $paths] {
    foreach inst [path_insts $endpoint max] {
      set faster [vt_step $inst 1]
      if {$faster eq "" || [inst_slack $inst min] < 20.0} continue
      swap_to $inst $faster setup
      incr changed
    }
  }
  puts "ECO: setup round $round, $changed cells faster"
  if {!$changed} break
}

set log [open $::env(REPORTS_DIR)/5_route_eco_vt_swaps.tsv w]
foreach swap $::swaps {
  puts $log [join $swap \t]
}
close $log
puts "ECO: [llength $::swaps] threshold-voltage swaps"
timing_report "ECO after, func"
timing_mode shift
timing_report "ECO after, shift"
timing_mode func
report_check_types -max_slew -violators

# Extraction wrote its own data into this session's database, and a database written from it lost 14
# short M2 shapes over flop pins on the way to the GDS (sign-off's LVS check, gds/wires). So the swaps
# are made again on a fresh copy of detailed routing's database, which is what the next stage reads.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_route_drt.odb
set fresh_block [[$fresh getChip] getBlock]
foreach swap $::swaps {
  lassign $swap name from to reason
  set inst [$fresh_block findInst $name]
  set master [$fresh findMaster $to]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot swap $name to $to in the fresh database"
  }
  $inst swapMaster $master
}
odb::write_db $fresh $::env(RESULTS_DIR)/5_route_vt.odb
puts "ECO: [llength $::swaps] swaps made on a fresh copy of 5_route_drt.odb, written as 5_route_vt.odb"
