# Procedures that the ECOs on the routed database share (flow/eco_vt.tcl, flow/eco_fix.tcl,
# flow/eco_timing.tcl)

# Detailed routing's SDC (IN) written to OUT without the shift budgets. Extracted wires read the shift
# budgets' paths as sign-off does, so the flow's allowance for its placement estimates is left out. The
# budgets in the stage's SDC still hold that allowance, and setting them again would keep it, so they
# are dropped on loading and set afresh. Kept, they read the whole run's worst ring_in_data hold at
# -26.6 ps at FF where sign-off read +3.4.
proc eco_sdc_without_shift_budgets {in out} {
  set sdc_in [open $in]
  set sdc_out [open $out w]
  while {[gets $sdc_in line] >= 0} {
    if {![string match {*-clock \[get_clocks {scan_clk}\]*-reference_pin*} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
}

# The pins over the max slew limit, as instance terminals on a net, reported into FILE
proc eco_slew_violators {block file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set iterms {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
      lappend iterms $iterm
    }
  }
  close $report
  return $iterms
}

# Each cell's master, place and nets, to find what an ECO changed
proc eco_signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

proc eco_signatures {block} {
  set signatures {}
  foreach inst [$block getInsts] {
    dict set signatures [$inst getName] [eco_signature $inst]
  }
  return $signatures
}

# Only new and changed cells move in legalization: the cells that BEFORE holds unchanged are locked
# around it
proc eco_legalize {block before} {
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
}

# The cells that are new, resized, moved or reconnected since BEFORE, and their nets (a dict by name):
# a list of the count and the nets
proc eco_changed {block before} {
  set nets {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_signature $inst]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $cells $nets]
}

proc eco_unroute {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed routing of what an ECO left unrouted. The router can stop with DRT-1231 on a pin of a net
# that the ECO did not touch, whose access a moved neighbour took. That net loses its wires too, and the
# router runs again, up to three times. DRC_REPORT is the router's marker report; a FAILED_DB, if not
# empty, keeps the database of a run that stopped.
proc eco_detailed_route {block drc_report failed_db} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report \
        -droute_end_iter $::env(ECO_END_ITERATION) -verbose 1} message]} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [exec cat $log]]
    if {$attempt >= 3 || ![llength $pins]} {
      if {$failed_db ne ""} {
        orfs_write_db $failed_db
      }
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
}
