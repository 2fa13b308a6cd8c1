# ECO of the last slew, clock-slew and hold misses on the routed database, after the threshold-voltage ECO
# (flow/eco_vt.tcl), whose swaps can change neither a net's wires nor its loads.
#   slew: a net with a pin over 318 ps at any corner gets a buffer of its driver's kind (BUFx10 in SLVT
#         where the driver is no buffer) for the half of its loads farthest from the driver, placed at
#         their centre;
#   clock slew: a register over the limit on a trunk net moves to the nearest leaf buffer of that net;
#   hold: repair_timing inserts delay buffers on the endpoints under 1 ps, in func and in shift.
# The thresholds sit just inside sign-off's limits, since on this block any router run after an ECO
# costs about as much as detailed routing: the second whole run of the retime routed nine changes that
# sign-off did not need, for over an hour, and did not converge.
# The new cells are legalized with every other cell locked, and the nets of every changed cell lose their
# wires and are routed again. Sign-off times the result.
# Reads 5_route_vt.odb (the threshold-voltage ECO's result) and writes 5_route.odb, which the final
# step reads.
#
# The whole run of 25ccd62 (flow 9c0bec8) left these three kinds of misses, and nothing else, in
# sign-off: 22 pins over the 320 ps slew limit at FF on two nets, one a BUFx10 with 123 loads
# (net15644: 16 fF of wire, 107 ps of wire delay to the farthest loads at 326 ps), one a wire repeater
# with 13 loads; one register's clock pin at 63.6 ps against the 60 ps clock-slew limit at TT; and hold
# in shift at FF at -0.7 ps at one synchronizer's first stage.

source $::env(SCRIPTS_DIR)/load.tcl

source [file join [file dirname [info script]] eco_common.tcl]
eco_sdc_without_shift_budgets $::env(RESULTS_DIR)/5_route_drt.sdc $::env(RESULTS_DIR)/5_route_eco_fix.sdc
load_design 5_route_vt.odb 5_route_eco_fix.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] timing_mode.tcl]
set ::shift_input_hold_extra 0

# The threshold-voltage ECO's extraction, which its swaps leave valid, read for each corner. Nothing is
# extracted in this session: a database written after extraction lost short M2 shapes over flop pins
# on the way to the GDS (flow/eco_vt.tcl).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco_vt.spef
}

timing_mode func
timing_report "ECO fix before, func"
shift_port_budgets
timing_report "ECO fix before, shift"
timing_mode func

remove_fillers
set before [eco_signatures $block]
# Global routing follows the edits from here on
global_route -start_incremental

# Slew: the nets with a pin over 318 ps. On the whole run of 9c0bec8 this extraction read the two worst
# pins 3.0 and 1.8 ps above sign-off's.
set_max_transition 318 [current_design]
set slew_nets {}
foreach iterm [eco_slew_violators $block $::env(REPORTS_DIR)/5_route_eco_fix_slew.rpt] {
  set net [$iterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    dict set slew_nets [$net getName] $net
  }
}

set count 0
dict for {name net} $slew_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    puts "ECO fix: net $name has no driver cell or a single load, left as it is"
    continue
  }
  set master [[$driver getInst] getMaster]
  set cell [expr {[string match BUF* [$master getName]] ? [$master getName] : "BUFx10_ASAP7_75t_SL"}]
  lassign [$driver getAvgXY] found dx dy
  set ranked {}
  foreach load $loads {
    lassign [$load getAvgXY] found lx ly
    lappend ranked [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load $lx $ly]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set far [lrange $ranked 0 [expr {([llength $ranked] + 1) / 2 - 1}]]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach entry $far {
    lassign $entry distance load lx ly
    lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  set cx [expr {$sx / [llength $far] / $dbu}]
  set cy [expr {$sy / [llength $far] / $dbu}]
  # insert_buffer makes the names unique with a number of its own
  set buffer [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
    -location [list $cx $cy] -buffer_name eco_slew_$count -net_name eco_slew_net_$count]]
  puts [format "ECO fix: net %s (%d loads, driver %s) gives its %d farthest loads to %s (%s) at %.2f %.2f um" \
    $name [llength $loads] [[$driver getInst] getName] [llength $far] $buffer $cell $cx $cy]
  incr count
}
puts "ECO fix: $count slew buffers"

# Clock slew: a register whose clock pin reads over 60 ps at the slow corner (sign-off's limit, which it
# applies at TT) on a net that also drives clock buffers moves to the nearest of those buffers' own
# nets. The whole run's one clock-slew miss was such a register, hung by the tree builder on a trunk
# net of 19 pins and 60 um (66.7 ps at SS, 63.6 ps at TT), 3 um from a leaf buffer of the same net.
set moved 0
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      # clock gates stay: flow/cts_post.tcl hangs their copies one level above the leaves on purpose
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} continue
  foreach iterm $registers {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 60.0} continue
    lassign [$iterm getAvgXY] found rx ry
    set nearest ""
    set best 0
    foreach buffer $buffers {
      set output [$buffer findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lassign [$output getAvgXY] found bx by
      set distance [expr {abs($bx - $rx) + abs($by - $ry)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }
    if {$nearest eq ""} continue
    set leaf [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    dict set trunk_nets [$net getName] $net
    puts [format "ECO fix: %s (clock slew %.1f ps on %s) moves to %s, %.1f um away" \
      [[$iterm getInst] getName] $slew [$net getName] [$leaf getName] [expr {$best / double($dbu)}]]
    incr moved
  }
}
puts "ECO fix: $moved registers moved off trunk nets"

# Hold, under 1 ps in func and in shift, on the extracted wires of the unchanged nets (this extraction read
# the whole run's one hold miss at -0.7 ps, as sign-off did)
timing_mode func
repair_timing -hold -hold_margin 1 -verbose
timing_mode shift
repair_timing -hold -hold_margin 1 -verbose
timing_mode func

# Only new and resized cells move in legalization: the rest are locked around it
eco_legalize $block $before

# Every net of a cell that is new, resized, moved or reconnected loses its wires and is routed again
lassign [eco_changed $block $before] changed_cells changed_nets
# A trunk net that lost a register keeps no other changed cell, and its wire to the register's pin goes
dict for {name net} $trunk_nets {
  dict set changed_nets $name $net
}
puts "ECO fix: $changed_cells cells changed, [dict size $changed_nets] nets to route again"

# With nothing changed the router is not started: on this block its first iterations work over every
# region whatever is left to route (18 minutes each on the whole run of 9c0bec8)
if {$changed_cells == 0 && ![dict size $changed_nets]} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  source [file join [file dirname [info script]] global_connect.tcl]
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "ECO fix: nothing to mend, the database goes on as it was"
  exit
}

eco_unroute $changed_nets
global_route -end_incremental
eco_detailed_route $block $::env(REPORTS_DIR)/5_route_eco_fix_drc.rpt ""

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] global_connect.tcl]
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
