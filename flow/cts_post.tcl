# After clock tree synthesis: additions to the tree, then timing repair in func and shift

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

# The input net of a leaf's buffer: the tree one level up
proc clock_parent {leaf} {
  set driver [clock_driver $leaf]
  if {$driver eq ""} {
    error "clock tree: [$leaf getName] has no driver"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# A buffer placed at x y on the input net, driving a new clock net
proc clock_buffer {block master inst_name net_name x y input} {
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Leaves hung far from their parents
# The tree builder places a branch buffer that falls on a macro at the nearest free site, which can lie
# across a row of macros from the leaves it drives: in full pass 4 clkbuf_leaf_33 at (7.2, 62.9) hung on a
# buffer at (76.4, 32.7), across the line-store row, and its registers were clocked 99 ps late at FF. A leaf
# whose parent buffer stands more than 50 um away (x plus y) is moved to the nearest net of the same tree
# at the same depth whose buffer is at least 30 um nearer, so that it keeps its number of stages. A net
# takes at most two such leaves.
proc clock_depth {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return [list "" $depth]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $depth]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $depth]
}
set leaf_far [expr {50 * $dbu}]
set leaf_gain [expr {30 * $dbu}]
set leaf_limit 2
set leaf_nets {}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  set key [clock_depth $net]
  if {$registers} {
    lappend leaf_nets $net
  } else {
    dict lappend tree_nets $key $net
  }
}
set leaf_moves 0
set leaf_added {}
set leaf_distances {}
foreach net $leaf_nets {
  set leaf [[clock_driver $net] getInst]
  set parent [clock_parent $net]
  set parent_driver [clock_driver $parent]
  if {$parent_driver eq "" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [[$parent_driver getInst] getLocation] parent_x parent_y
  set distance [expr {abs($leaf_x - $parent_x) + abs($leaf_y - $parent_y)}]
  lappend leaf_distances [expr {$distance / double($dbu)}]
  if {$distance <= $leaf_far} {
    continue
  }
  set best ""
  set best_distance $distance
  set key [clock_depth $parent]
  set candidates [expr {[dict exists $tree_nets $key] ? [dict get $tree_nets $key] : {}}]
  foreach candidate $candidates {
    if {$candidate eq $parent || [dict exists $leaf_added [$candidate getName]]
        && [dict get $leaf_added [$candidate getName]] >= $leaf_limit} {
      continue
    }
    lassign [[[clock_driver $candidate] getInst] getLocation] x y
    set candidate_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$candidate_distance < $best_distance} {
      set best $candidate
      set best_distance $candidate_distance
    }
  }
  if {$best eq "" || $distance - $best_distance < $leaf_gain} {
    puts [format "Clock tree: %s stays %.1f um from its parent %s" [$leaf getName] [expr {$distance / double($dbu)}] [$parent getName]]
    continue
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $best
  dict incr leaf_added [$best getName]
  incr leaf_moves
  puts [format "Clock tree: %s moved from %s (%.1f um) to %s (%.1f um)" [$leaf getName] [$parent getName] \
    [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
}
set leaf_distances [lsort -real $leaf_distances]
if {[llength $leaf_distances]} {
  puts [format "Clock tree: %d leaves, parent distance median %.1f um, 95th %.1f um, largest %.1f um; %d moved" \
    [llength $leaf_distances] [lindex $leaf_distances [expr {[llength $leaf_distances] / 2}]] \
    [lindex $leaf_distances [expr {[llength $leaf_distances] * 95 / 100}]] [lindex $leaf_distances end] $leaf_moves]
}

# Registers on trunk nets. The tree builder can leave a register on a net that drives the tree's own
# buffers; there it takes the trunk's slew and arrives a buffer earlier than its peers. The whole run of
# 9c0bec8 left g_slice[0].u_rate_buffer.first_pending on a lane-clock trunk net of 16 leaf buffers over
# 60 um, and sign-off read its clock pin at 63.6 ps against the 60 ps limit at TT. Each such register
# moves to the nearest of those buffers' own nets.
set trunk_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend children $output
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      # clock gates stay: a gate on a trunk heads a gated branch of its own
      lappend registers $iterm
    }
  }
  if {![llength $children] || ![llength $registers]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach output $children {
      lassign [[$output getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [$best getNet]
    incr trunk_moves
    puts [format "Clock tree: %s moves from the trunk net %s to %s (%.1f um)" [[$iterm getInst] getName] \
      [$net getName] [[$best getNet] getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "Clock tree: $trunk_moves registers moved off trunk nets"

# A clock driver of its own for each macro clock pin: a BUFx16f in SLVT on the input net of the leaf that
# most of the pin's channel registers hang on, placed at the pin. The buffer stands level with the leaf's
# own buffer, and the pin's 25 fF stays off the registers' leaf. Only registers of the pin's own clock count.
set macro_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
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
  set parent [clock_parent [clock_common_leaf $block $own]]
  set clock_pin [[$block findInst $inst_name] findITerm $clock_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set driver [clock_buffer $block $macro_master "macro_clock_[$clock_pin getId]" \
    "macro_clock_net_[$clock_pin getId]" $pin_x $pin_y $parent]
  $clock_pin connect [[$driver findITerm Y] getNet]
  puts "Clock tree: $inst_name/$clock_name driven from [$parent getName]"
}

# Clock gates on the leaf clusters
# Each gated register joins the nearest leaf buffer of the tree below the gate's clock, and through it the
# net that drives that buffer. The registers of each such net are halved along the longer side of their
# box until 12 at most are left in a part, and each part gets a copy of the gate (the first keeps the gate
# itself), clocked from that net and placed amid them, so a gated register is clocked one gate delay after
# the net, as the leaves' own registers are one buffer delay after it. Enable and test enable are the
# gate's. Where a net's copies are more than four and spread over more than 80 um (x plus y), as on the
# ring_clk root net, they are driven through a BUFx8 for every four, placed amid them: their clock pins there
# had up to 339 ps of slew in full pass 3. Those registers are then one buffer later than the net's leaves.
proc clock_split {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {([llength $points] + 1) / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [clock_split $first $size] [clock_split $second $size]]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gate_driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set gate_cluster_size 12
set gate_copies_per_net 4
set gate_spread_limit [expr {80 * $dbu}]
foreach entry $::cts_clock_gates {
  lassign $entry gate_name root_name
  set gate [$block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match {[SD]*} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers && [clock_below [clock_parent $net] $root_name]} {
      lappend leaves [$driver getInst]
    }
  }
  if {![llength $leaves]} {
    error "clock tree: no leaf of the tree below $root_name for $gate_name"
  }
  set clusters {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "clock tree: [[$iterm getInst] getName] on [$gated_net getName] is not a register clock pin"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    dict lappend clusters [[clock_parent [[$best findITerm Y] getNet]] getName] $iterm
  }
  set copies 0
  set drivers 0
  foreach parent_name [lsort [dict keys $clusters]] {
    set parent [$block findNet $parent_name]
    set copy_pins {}
    foreach part [clock_split [dict get $clusters $parent_name] $gate_cluster_size] {
      if {$copies == 0} {
        set copy $gate
        $copy swapMaster $gate_master
        set net $gated_net
      } else {
        set copy [odb::dbInst_create $block $gate_master "${gate_name}_leaf_$copies"]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_leaf_$copies"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
      }
      set x 0
      set y 0
      foreach iterm $part {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        if {$copies > 0} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      $copy setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] connect $parent
      lappend copy_pins [$copy findITerm CLK]
      incr copies
    }
    set xs {}
    set ys {}
    foreach iterm $copy_pins {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $copy_pins] <= $gate_copies_per_net || $spread <= $gate_spread_limit} {
      continue
    }
    foreach group [clock_split $copy_pins $gate_copies_per_net] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set driver [clock_buffer $block $gate_driver_master "${gate_name}_driver_$drivers" \
        "${gate_name}_driver_net_$drivers" [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $parent]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect [[$driver findITerm Y] getNet]
      }
      incr drivers
    }
  }
  puts "Clock tree: $gate_name in $copies copies on the leaves of [$gated_net getName]'s registers, $drivers drivers"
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
  set lane_buffer [clock_buffer $block [$model getMaster] "lane_leaf_$lane" "lane_leaf_clk_$lane" \
    [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}] [[$model findITerm A] getNet]]
  set lane_net [[$lane_buffer findITerm Y] getNet]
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

# The scan_clk spine
# Repair buffered scan_clk as a signal net from its pin to the three root muxes, which the tree builder has by
# now moved to the centres of their trees. Those buffers go. Each mux then gets a chain of its own from the
# pin: a BUFx16f in SLVT there and one more every 90 um along x, then y. The chains to the ring_clk and
# lane_clk muxes are then lengthened (below) until scan_clk reaches their registers as late on average as
# it reaches the core_clk registers. The spine is routed as a clock, with the tree's rule, and keeps its cells.
set spine_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set spine_step [expr {90 * $dbu}]
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set mux_pins {}
set old_buffers {}
set pending [list $scan_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *_clock_mux.u_mux [$inst getName]]} {
      lappend mux_pins $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      error "clock tree: scan_clk reaches [$inst getName], which is neither a buffer nor a root mux"
    }
  }
}
if {[llength $mux_pins] != 3} {
  error "clock tree: scan_clk reaches [llength $mux_pins] root muxes, not 3"
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set pin_box [lindex [$scan_port getBPins] 0]
set pin_box [$pin_box getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc spine_buffer {block master name x y input} {
  set inst [clock_buffer $block $master $name "${name}_net" $x $y $input]
  lappend ::spine_cells $inst
  lappend ::spine_nets [[$inst findITerm Y] getNet]
  return [[$inst findITerm Y] getNet]
}
set ::spine_cells {}
set ::spine_nets {}
foreach mux_pin $mux_pins {
  set mux [$mux_pin getInst]
  lassign [$mux getLocation] mux_x mux_y
  set dx [expr {$mux_x - $start_x}]
  set dy [expr {$mux_y - $start_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set stages [expr {int($length / $spine_step)}]
  set net [spine_buffer $block $spine_master "scan_spine_[$mux getId]_0" $start_x $start_y $scan_net]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    # along x first, then y
    set along [expr {$stage * $spine_step}]
    if {$along <= abs($dx)} {
      set x [expr {$start_x + ($dx < 0 ? -$along : $along)}]
      set y $start_y
    } else {
      set x $mux_x
      set y [expr {$start_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    set net [spine_buffer $block $spine_master "scan_spine_[$mux getId]_$stage" $x $y $net]
  }
  $mux_pin connect $net
  puts "Clock tree: scan_clk to [$mux getName] over [expr {$stages + 1}] buffers"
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

# Test and scan port buffers
# The flow's port buffering skips inputs held by case analysis (test_mode), and the scan ports are made at
# placement, after it. Each of them that still meets a cell other than a buffer gets one here, at the port.
# The root muxes have moved to the centres of their trees since placement, so their select inverters
# join them first.
foreach mux_pin $mux_pins {
  set mux [$mux_pin getInst]
  set inverter [$block findInst [string map {u_mux u_select_inverter} [$mux getName]]]
  $inverter setLocation {*}[$mux getLocation]
}
proc port_buffered {net} {
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
# The resizer refuses to insert on parasitics older than the edits above
estimate_parasitics -placement
set port_buffers 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {$name ni {test_mode scan_en} && ![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
    continue
  }
  set net [$port getNet]
  if {[port_buffered $net]} {
    continue
  }
  set master [expr {$name in {test_mode scan_en} ? "BUFx16f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer_name "port_buffer_[$port getId]"
  if {[$port getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [get_ports $name] \
      -location $location -buffer_name $buffer_name -net_name "${buffer_name}_net"
  } else {
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
      -location $location -buffer_name $buffer_name -net_name "${buffer_name}_net"
  }
  incr port_buffers
}
puts "Clock tree: $port_buffers test and scan ports buffered"

# Modes for timing: func, and shift with scan_clk and test_mode at 1 (flow/timing_mode.tcl)
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing_mode.tcl]
read_sdc $::env(FLOW_SDC_FILE)
# With both corners loaded, a forwarded clock's latency mixes them, so the flow sees each lane's data
# against a strobe of the other corner, and hold repair then fails on the dont_touch lane registers. Repair
# leaves the lane outputs alone from here on: their cells are fixed above, and scripts/lane_skew.tcl
# judges them one corner at a time, as sign-off does.
set_false_path -to [get_ports {lane_data[*] lane_valid[*]}]

# Register and macro clock pins below each root mux
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *_clock_mux.u_mux [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set clock_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$master isBlock] ? ![string match *clk $name] : ($name ne "CLK" || [string match ICG* [$master getName]])} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      dict lappend clock_sinks [clock_root [$iterm getNet]] "[$inst getName]/$name"
    }
  }
}
proc clock_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "clock tree: no clock arrival at [llength $pins] sinks"
  }
  return [expr {$sum / $count}]
}

# Spine delay to the ring_clk and lane_clk roots
# In shift mode every tree hangs on scan_clk, and the paths from ring_clk and lane_clk registers to core_clk
# registers (the synchronizers' first stages among them, which are no scan flops) are timed within
# scan_clk. The ring_clk tree is far shorter than the core_clk tree, so its chain gets SLVT BUFx4 stages
# at its mux until the mean scan_clk arrival at its registers meets the core_clk registers' mean, and the
# same goes for lane_clk. The stages sit ahead of the mux, on scan_clk only, so func mode is untouched.
timing_mode shift
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set reference [clock_mean_arrival [dict get $clock_sinks u_core_clock_mux.u_mux]]
foreach mux_pin $mux_pins {
  set mux [$mux_pin getInst]
  if {[$mux getName] eq "u_core_clock_mux.u_mux"} {
    continue
  }
  set pins [dict get $clock_sinks [$mux getName]]
  set before [clock_mean_arrival $pins]
  set arrival $before
  set stages 0
  set step ""
  for {set round 0} {$round < 4} {incr round} {
    set count [expr {$step eq "" ? 1 : int(round(($reference - $arrival) / $step))}]
    if {$count < 1 || $reference - $arrival <= 0} {
      break
    }
    set net [$mux_pin getNet]
    $mux_pin disconnect
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [spine_buffer $block $delay_master "scan_spine_[$mux getId]_delay_$stages" {*}[$mux getLocation] $net]
      incr stages
    }
    $mux_pin connect $net
    estimate_parasitics -placement
    set now [clock_mean_arrival $pins]
    set step [expr {($now - $arrival) / $count}]
    set arrival $now
  }
  puts [format "Clock tree: %s, mean scan_clk arrival %.1f ps with %d delay stages (%.1f before), core_clk tree %.1f ps" \
    [$mux getName] $arrival $stages $before $reference]
}
foreach inst $::spine_cells {
  $inst setDoNotTouch 1
}
# The delay stages came after the supplies were connected above
source [file join [file dirname [info script]] global_connect.tcl]

# Clock routing rule
# Double spacing on the trunk and the spine, at each layer's own width: the signal layers are RECTONLY, and
# a wire of double width meeting a pin or a via is not a rectangle (full pass 1's routing; see
# flow/route_pre.tcl). Nets that reach register or macro clock pins keep the default rule, since double
# spacing on M2 cannot be held beside a row of flop pins (47 of full pass 3's 50 routing markers).
create_ndr -name clock_double -spacing {M2:M7 *2}
assign_ndr -ndr clock_double -all_clocks
foreach net $::spine_nets {
  assign_ndr -ndr clock_double -net [$net getName]
  $net setDoNotTouch 1
}
set trunk_nets 0
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [$master getName]]))} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    $net setNonDefaultRule NULL
    incr leaf_nets
  } else {
    incr trunk_nets
  }
}
puts "Clock tree: clock rule on $trunk_nets trunk and spine nets, default rule on $leaf_nets leaf nets"

# Repair in func, with scan_en free
timing_mode func
estimate_parasitics -placement
repair_timing_helper

# Hold repair in shift, with the tester's port budgets from here on
timing_mode shift
shift_port_budgets
estimate_parasitics -placement
repair_timing_helper -hold
puts "Shift mode:"
report_worst_slack -min -digits 1

timing_mode func
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
timing_mode shift
puts "Shift mode:"
report_worst_slack -min -digits 1
timing_mode func
