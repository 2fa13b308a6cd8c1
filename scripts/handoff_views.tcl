# Hand-off views of the routed block: one corner's timing model, or one mode's resolved constraints

# Settings from the environment: VIEW_DB, VIEW_SPEF, VIEW_DIR, VIEW_CORNER (SS, TT or FF) and VIEW_KIND
# (liberty, which also writes the abstract LEF at SS, or sdc, with VIEW_MODE func or shift).
set database $::env(VIEW_DB)
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set out_dir $::env(VIEW_DIR)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

# One corner a session, since a generated clock's latency and a port's clock-to-output mix corners when
# several are loaded
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $database

# write_timing_model counts an input's driving cell into every arc that starts there, the clock ports'
# too, so the timing model is written with the ports undriven. The SDC view keeps the drivers.
if {$kind eq "liberty"} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
}

set ::clock_tree_built 1
read_sdc constraints/dsc_encoder_$mode.sdc
read_spef $::env(VIEW_SPEF)

# Views
if {$kind eq "liberty"} {
  write_timing_model -library_name dsc_encoder_$corner -cell_name dsc_encoder $out_dir/dsc_encoder_$corner.lib
  puts "hand-off: wrote dsc_encoder_$corner.lib"
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/dsc_encoder.lef
    puts "hand-off: wrote dsc_encoder.lef"
  }
} elseif {$kind eq "sdc"} {
  write_sdc -no_timestamp $out_dir/dsc_encoder_$mode.sdc
  puts "hand-off: wrote dsc_encoder_$mode.sdc"
} else {
  puts "hand-off: unknown view kind $kind"
  exit 1
}
