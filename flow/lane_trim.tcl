# Forwarded-clock trim: lane_trim takes the last COUNT buffers ahead of each fclk port buffer out of its
# chain, so that the forwarded clock leaves with its lane's data.
#
# The chain was drawn as three BUFx2 against an x1 scan flop's clock-to-QN, but synthesis adds one more
# buffer ahead of the port buffer that the flow puts on every output, so that after the tree the data
# at the pins led fclk by 28 to 61 ps at SS and by 10 to 30 ps at FF (scripts/lane_skew.tcl on the tree's
# database). Each cell taken out is bypassed: its input net takes over its output's loads.
# Sourced by flow/route_pre.tcl, which holds global routing open for incremental repair around it.

# The instance that drives a net, or "" for none
proc lane_trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc lane_trim {block count} {
  set removed 0
  for {set lane 0} {$lane < 4} {incr lane} {
    set port_buffer [lane_trim_driver [[$block findBTerm "fclk\[$lane\]"] getNet]]
    if {$port_buffer eq ""} {
      error "lane trim: fclk\[$lane\] has no driver"
    }
    for {set cut 0} {$cut < $count} {incr cut} {
      set input_net [[$port_buffer findITerm A] getNet]
      set cell [lane_trim_driver $input_net]
      if {$cell eq "" || ![string match BUFx2_* [[$cell getMaster] getName]]} {
        error "lane trim: no chain buffer ahead of the fclk\[$lane\] port buffer"
      }
      set upstream [[$cell findITerm A] getNet]
      puts "lane trim: lane $lane, [$cell getName] taken out of the chain"
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
      $port_buffer setDoNotTouch 0
      [$port_buffer findITerm A] disconnect
      [$port_buffer findITerm A] connect $upstream
      $port_buffer setDoNotTouch 1
      if {![llength [$input_net getITerms]] && ![llength [$input_net getBTerms]]} {
        odb::dbNet_destroy $input_net
      }
      incr removed
    }
  }
  return $removed
}
