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

# Forwarded clock arcs
# write_timing_model times each fclk[k] against fclk_k itself, in a rising-edge and a falling-edge arc.
# Each edge makes only one transition at the pin, and the writer fills the other one from unset memory,
# which changes from run to run. The two valid halves are the delay from lane_clk, so they go back as
# one combinational arc from lane_clk, the clock that the lane data's arcs start from as well.
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $i
        }
      }
    }
  }
  error "unbalanced group at $start"
}

proc forwarded_clock_arc {text lane} {
  set start [string first "pin(\"fclk\[$lane\]\") \{" $text]
  if {$start < 0} {
    error "fclk\[$lane\]: no pin in the timing model"
  }
  set end [group_end $text $start]
  set pin [string range $text $start $end]
  set capacitance ""
  regexp {capacitance : [0-9.]+;} $pin capacitance
  set halves {}
  set position 0
  while {[set timing [string first "timing() \{" $pin $position]] >= 0} {
    set timing_end [group_end $pin $timing]
    set group [string range $pin $timing $timing_end]
    if {![regexp {related_pin : "fclk\[\d\]";} $group] || ![regexp {timing_type : (\w+);} $group -> type]} {
      error "fclk\[$lane\]: unexpected arc in the timing model"
    }
    set edge [dict get {rising_edge rise falling_edge fall} $type]
    foreach table [list cell_$edge ${edge}_transition] {
      if {![regexp "\n(\\s*$table\\(\[^)\]*\\) \\{\[^\}\]*\\})" $group -> body]} {
        error "fclk\[$lane\]: no $table table in the timing model"
      }
      dict set halves $table $body
    }
    set position [expr {$timing_end + 1}]
  }
  set arc "pin(\"fclk\[$lane\]\") \{\n      direction : output;\n      $capacitance\n      timing() \{\n"
  append arc "        related_pin : \"lane_clk\";\n        timing_sense : positive_unate;\n"
  append arc "        timing_type : combinational;\n"
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    append arc [dict get $halves $table] "\n"
  }
  append arc "      \}\n    \}"
  return [string replace $text $start $end $arc]
}

# Views
if {$kind eq "liberty"} {
  set liberty $out_dir/dsc_encoder_$corner.lib
  write_timing_model -library_name dsc_encoder_$corner -cell_name dsc_encoder $liberty
  set file [open $liberty]
  set text [read $file]
  close $file
  for {set lane 0} {$lane < 4} {incr lane} {
    set text [forwarded_clock_arc $text $lane]
  }
  # SRAM estimates
  set note "The clock tree arcs, whose sinks include the SRAM macros' clock pins, and any arc of a path\
    through a macro rest on the macros' typical-only models and are estimates."
  if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} {
    error "no comment line in the timing model"
  }
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
  puts "hand-off: wrote dsc_encoder_$corner.lib"

  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/dsc_encoder.lef
    puts "hand-off: wrote dsc_encoder.lef"
  }
} elseif {$kind eq "sdc"} {
  set constraints $out_dir/dsc_encoder_$mode.sdc
  write_sdc -no_timestamp $constraints

  # write_sdc gives the SRAM masters' derates in an order that changes from run to run. They are put
  # in the order of the master's name, and the stable sort keeps each master's own lines in order.
  set file [open $constraints]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set slots {}
  set derates {}
  foreach index [lsearch -all -regexp $lines {^set_timing_derate .*\[get_lib_cells \{\S+\}\]$}] {
    set line [lindex $lines $index]
    regexp {\[get_lib_cells \{(\S+)\}\]$} $line -> master
    lappend slots $index
    lappend derates [list $master $line]
  }
  foreach index $slots derate [lsort -index 0 $derates] {
    lset lines $index [lindex $derate 1]
  }
  set file [open $constraints w]
  puts $file [join $lines "\n"]
  close $file
  puts "hand-off: wrote dsc_encoder_$mode.sdc"
} else {
  puts "hand-off: unknown view kind $kind"
  exit 1
}
