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

source [file join [file dirname [info script]] eco_common.tcl]

eco_extract
timing_mode func
timing_report "ECO before, func"
shift_port_budgets
timing_report "ECO before, shift"

remove_fillers
set before [eco_signatures $block]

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
eco_legalize $block $before

# Every net of a cell that is new, resized, moved or reconnected loses its wires and is routed again
lassign [eco_changed $block $before] changed_cells changed_nets
puts "ECO: $changed_cells cells changed, [dict size $changed_nets] nets to route again"

global_route -start_incremental
eco_unroute $changed_nets
global_route -end_incremental

eco_detailed_route $block $::env(REPORTS_DIR)/5_route_eco_drc.rpt $::env(RESULTS_DIR)/5_4_eco_failed.odb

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
