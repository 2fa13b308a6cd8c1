# Ahead of clock tree synthesis: clock wire model and macro clock pins

# The platform models clock wires at 51 ohm/um, M5 has 19, and the tree is routed on M5 and M6.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# The tree builder moves the forwarded-clock chains' inputs onto its leaves and stops on a dont_touch cell,
# so the chains are released here; the step after the tree hangs each chain on its lane's leaf and makes
# it dont_touch again.
foreach inst [$block getInsts] {
  if {[string match {*u_clock_forward.u_delay_*} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Registers that drive a net, looking back through buffers and inverters
proc clock_channel_registers {net} {
  set registers {}
  set pending [list $net]
  for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
          lappend registers [$inst getName]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
          lappend next [[$inst findITerm A] getNet]
        }
      }
    }
    set pending $next
  }
  return $registers
}

# Macro clock pins come off the tree. Each one is hung after the tree on the leaf of the registers that
# drive its own inputs, so that macro and registers are clocked together and hold stays with the
# registers' clock-to-Q. A pin named wclk takes the w* inputs, rclk the r* inputs, clk all of them.
set ::cts_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach clock_pin [$inst getITerms] {
    set clock_name [[$clock_pin getMTerm] getName]
    if {![string match *clk $clock_name] || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set prefix [string range $clock_name 0 end-3]
    set registers {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $name eq $clock_name || [string match *clk $name]
          || ![string match ${prefix}* $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend registers {*}[clock_channel_registers [$iterm getNet]]
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} {
      error "clock tree: no registers drive the inputs of [$inst getName]/$clock_name"
    }
    lappend ::cts_macro_clocks [list [$inst getName] $clock_name [[$clock_pin getNet] getName] $registers]
    $clock_pin disconnect
  }
}
puts "Clock tree: [llength $::cts_macro_clocks] macro clock pins taken off the tree"

# Clock gates come off the tree as well. After the tree, each is copied onto every leaf cluster of its
# registers (cts_post.tcl), so that the gated registers are clocked at the leaves' time and not a whole
# subtree earlier, as the tree builder leaves a gate's own branch.
set ::cts_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend ::cts_clock_gates [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "Clock tree: [llength $::cts_clock_gates] clock gates taken off the tree"
