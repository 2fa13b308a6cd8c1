# ECO on the routed database: slew by repair_design, setup by resizing, buffering and buffer removal,
# hold by delay buffers in func and in shift (with the tester's port budgets), on parasitics extracted
# from the routed wires; then the cells that changed are legalized and their nets routed again. Run by `make eco-timing` on a copy of the routed database in
# its own work folder.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# func and shift as the clock-tree stage times them
source [file join [file dirname [info script]] timing_mode.tcl]

define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_eco_pre.spef
  write_spef $spef
  # each corner, since a SPEF read without -corner leaves the fast corner's nets light (flow/eco_vt.tcl)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}


# Each cell's master, place and nets, to find what the repair changed
proc eco_signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

eco_extract
timing_mode func
timing_report "ECO before, func"
shift_port_budgets
timing_report "ECO before, shift"

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_signature $inst]
}

# Slew and capacitance first: full pass 5's routed block had 9 signal pins over the 320 ps slew limit,
# the worst at the inputs of two gates that global route's repair had cloned
repair_design -verbose

# Setup in func. Full pass 5's worst paths (loop core, p_residual to ring_state, 1.21 ns of data path)
# pass a weak AOI221x1 driving 17 fF and three pairs of buffers in series, so buffering and buffer
# removal are allowed as well as sizing and threshold-voltage and pin swaps; gate cloning is not, since
# global route's clones were behind the slew misses. Sign-off read full pass 5 12 ps worse than the
# flow's global route, hence the margin.
timing_mode func
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -repair_tns 100 -verbose
# Hold in func and then in shift, with the clock-tree stage's margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
timing_mode shift
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
timing_mode func

timing_report "ECO after repair, before routing, func"
timing_mode shift
timing_report "ECO after repair, before routing, shift"
timing_mode func

# Only new and resized cells move in legalization: the rest are locked around it
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [eco_signature $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a cell that is new, resized, moved or reconnected loses its wires and is routed again
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_signature $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "ECO: $changed_cells cells changed, [dict size $changed_nets] nets to route again"

global_route -start_incremental
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch, whose access a moved
# neighbour took. That net loses its wires too, and the router runs again, up to three times.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
      -droute_end_iter $::env(ECO_END_ITERATION) -verbose 1} message]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [exec cat $log]]
  if {$attempt >= 3 || ![llength $pins]} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
    error "ECO: detailed routing stopped ($message) on attempt $attempt"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "ECO: $pin has no access point; its net [[$iterm getNet] getName] is routed again"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] global_connect.tcl]
check_placement -verbose

eco_extract
timing_mode func
timing_report "ECO after, func"
timing_mode shift
timing_report "ECO after, shift"
timing_mode func

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
