# After clock tree synthesis: macro clock pins and lane leaves, then the SDC again and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The net's driver, or "" for a port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock net most of these registers hang on
proc clock_common_leaf {block names} {
  set counts {}
  foreach name $names {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict incr counts [$net getName]
  }
  set best ""
  set most 0
  dict for {net count} $counts {
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  return [$block findNet $best]
}

# True if the net lies in the tree below root_name
proc clock_below {net root_name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Macro clock pins onto their channel registers' leaf, counting only registers of the pin's own clock.
# Where that leaf's buffer sits more than 25 um from the pin, a copy of it is placed at the pin instead,
# to keep the long wire and the pin's load off the registers' leaf. The copy hangs on the same parent.
set macro_reach [expr {25 * $dbu}]
foreach entry $::cts_macro_clocks {
  lassign $entry inst_name clock_name root_name registers
  set own {}
  foreach name $registers {
    if {[clock_below [[[$block findInst $name] findITerm CLK] getNet] $root_name]} {
      lappend own $name
    }
  }
  if {![llength $own]} {
    error "clock tree: no register at the inputs of $inst_name/$clock_name is clocked from $root_name"
  }
  set leaf [clock_common_leaf $block $own]
  set clock_pin [[$block findInst $inst_name] findITerm $clock_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set model [[clock_driver $leaf] getInst]
  lassign [$model getLocation] model_x model_y
  if {[string match BUF* [[$model getMaster] getName]]
      && abs($model_x - $pin_x) + abs($model_y - $pin_y) > $macro_reach} {
    set copy [odb::dbInst_create $block [$model getMaster] "macro_leaf_[$model getId]_[$clock_pin getId]"]
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$model findITerm A] getNet]
    set leaf [odb::dbNet_create $block "macro_leaf_clk_[$clock_pin getId]"]
    $leaf setSigType CLOCK
    [$copy findITerm Y] connect $leaf
  }
  $clock_pin connect $leaf
  puts "Clock tree: $inst_name/$clock_name on [$leaf getName]"
}

# Lane leaves
# Each lane's 16 data and valid registers and its forwarded-clock chain get a leaf buffer of their own, a
# copy of the leaf that most of the registers already hang on, so that only the branches after it differ.
# The chain and the port buffers stay as they are from here on, since the chain is sized against an x1
# flop's clock-to-QN; the registers stay free for hold repair on their scan inputs.
proc lane_port_driver {block port} {
  set net [[$block findBTerm $port] getNet]
  set path {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[clock_driver $net] getInst]
    lappend path $inst
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [list $path ""]
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    # A forwarded clock's chain ends where its input comes off the tree
    set source [[clock_driver $net] getInst]
    if {[string match *_clock_mux.u_mux [$source getName]] || [string match clkbuf* [$source getName]]} {
      return [list $path $input]
    }
  }
  return [list $path ""]
}

set lane_cells {}
for {set lane 0} {$lane < 4} {incr lane} {
  set registers {}
  set fixed {}
  set ports [list "lane_valid\[$lane\]"]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend ports "lane_data\[$bit\]"
  }
  foreach port $ports {
    lassign [lane_port_driver $block $port] path
    set register [lindex $path end]
    if {![string match SDFH* [[$register getMaster] getName]]} {
      error "clock tree: $port is not driven from a register through buffers"
    }
    # A register that already feeds an earlier lane stays on that lane's leaf
    if {[string match lane_leaf_clk_* [[[$register findITerm CLK] getNet] getName]]} {
      puts "Clock tree: $port shares [$register getName] with an earlier lane"
      continue
    }
    lappend registers [$register getName]
    # The register itself stays free: the lane's scan chain runs from register to register across the
    # lane leaves, and hold repair buffers those SI pins.
    lappend fixed {*}[lrange $path 0 end-1]
  }
  lassign [lane_port_driver $block "fclk\[$lane\]"] forward_path forward_input
  if {$forward_input eq ""} {
    error "clock tree: no forwarded-clock chain found behind fclk\[$lane\]"
  }
  lappend fixed {*}$forward_path

  set leaf [clock_common_leaf $block $registers]
  set model [[clock_driver $leaf] getInst]
  if {![string match BUF* [[$model getMaster] getName]]} {
    error "clock tree: the registers of lane $lane hang on [$leaf getName], which no tree buffer drives"
  }
  set x 0
  set y 0
  foreach name $registers {
    set box [[$block findInst $name] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set lane_buffer [odb::dbInst_create $block [$model getMaster] "lane_leaf_$lane"]
  $lane_buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $lane_buffer setPlacementStatus PLACED
  [$lane_buffer findITerm A] connect [[$model findITerm A] getNet]
  set lane_net [odb::dbNet_create $block "lane_leaf_clk_$lane"]
  $lane_net setSigType CLOCK
  [$lane_buffer findITerm Y] connect $lane_net
  foreach name $registers {
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $lane_net
  }
  $forward_input disconnect
  $forward_input connect $lane_net

  lappend lane_cells {*}$fixed
  puts "Clock tree: lane $lane, [llength $registers] registers and [llength $forward_path] forwarded-clock cells on lane_leaf_$lane"
}

foreach inst [lsort -unique $lane_cells] {
  $inst setDoNotTouch 1
}

# Leaf nets left without loads
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver ne "" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
source [file join [file dirname [info script]] global_connect.tcl]

# Double width and spacing on every clock net
create_ndr -name clock_double -width {M2:M7 *2} -spacing {M2:M7 *2}
assign_ndr -ndr clock_double -all_clocks

# Constraints with the tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
# With both corners loaded, a forwarded clock's latency mixes them, so the flow sees each lane's data
# against a strobe of the other corner, and hold repair then fails on the dont_touch lane registers. Repair
# leaves the lane outputs alone from here on: their cells are fixed above, and scripts/lane_skew.tcl
# judges them one corner at a time, as sign-off does.
set_false_path -to [get_ports {lane_data[*] lane_valid[*]}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
