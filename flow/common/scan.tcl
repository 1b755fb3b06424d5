# ============================================================================
# scan.tcl
# Scan flop swap and stitching by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Kit flops and their scan twins
# ----------------------------------------------------------------------------

set scan_equivalents {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_out_buffer sg13g2_buf_2

# ----------------------------------------------------------------------------
# Flop selection
# ----------------------------------------------------------------------------

proc driven_by_tie_high {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc on_port {net} {
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# The first stage of a reset synchronizer loads a constant one and is reset
# straight from the pin. It stays outside the chains, so that shift never
# disturbs a released reset.
proc scan_excluded {inst} {
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set d [$inst findITerm D]
  set reset [$inst findITerm RESET_B]
  return [expr {$d ne "NULL" && $reset ne "NULL"
                && [driven_by_tie_high [$d getNet]] && [on_port [$reset getNet]]}]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_equivalents $master_name]} {
      continue
    }
    if {[scan_excluded $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_equivalents $master_name]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] kept out of the chains"
  foreach name $kept {
    puts "scan: kept out $name"
  }
  open_gates_in_shift
}

# ----------------------------------------------------------------------------
# Clock gates in shift
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates it infers low, which
# would hold every gated flop still in shift. Those pins join scan_en, so
# that each gate opens while the chains shift. Gates whose test enable
# comes from logic, such as the engines' branch gates, keep it.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match *tielo* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 1
}

proc open_gates_in_shift {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set opened 0
  foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {![string match *slgcp* [[$inst getMaster] getName]] || $test_enable eq "NULL"} {
      continue
    }
    set net [$test_enable getNet]
    if {$net eq "NULL" || [tied_low $net]} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr opened
    }
  }
  puts "scan: $opened clock gates opened by $::scan_enable_port in shift"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_flops {} {
  set scan_masters [dict values $::scan_equivalents]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops in a serpentine over horizontal bands, so that neighbours in the
# list are neighbours on the die.
proc serpentine_order {flops band_height} {
  set band_dbu [expr {$band_height * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_dbu)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The clock multiplexer or port that a flop's clock comes from, followed back
# through buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match *mux* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Flops of one clock stay together, so that a chain crosses between the
# functional clocks at most where one group ends and the next begins.
proc group_by_clock {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [clock_root $inst] $inst]
  }
  set grouped {}
  foreach entry [lsort -index 0 $keyed] {
    lappend grouped [lindex $entry 1]
  }
  return $grouped
}

# A flop whose output only feeds the data pin of one other flop may be the
# first stage of a synchronizer, so a chain never ends there.
proc possible_synchronizer {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    return 0
  }
  set sink [lindex $sinks 0]
  return [expr {[[$sink getMTerm] getName] eq "D" && [is_flop [$sink getInst]]}]
}

proc is_flop {inst} {
  set master_name [[$inst getMaster] getName]
  return [expr {[dict exists $::scan_equivalents $master_name]
                || [lsearch -exact [dict values $::scan_equivalents] $master_name] >= 0}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: port $port not found"
  }
  return [$bterm getNet]
}

# The synthesized scan outputs are tied low through a buffer or a tie cell.
# The buffer is kept and fed from the chain; anything else is taken off.
proc drive_scan_out {port net} {
  set out_net [port_net $port]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    if {[string match *buf* [[$driver getMaster] getName]] && $input ne "NULL"} {
      set old [$input getNet]
      $input disconnect
      $input connect $net
      remove_if_unloaded $old
      return
    }
    $iterm disconnect
    remove_if_unloaded_driver $driver
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
}

proc remove_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    remove_if_unloaded_driver $driver
  }
}

proc remove_if_unloaded_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

proc stitch_scan_chains {in_ports out_ports band_height} {
  set flops [group_by_clock [serpentine_order [scan_flops] $band_height]]
  set chain_count [llength $in_ports]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total scan flops for $chain_count chains"
  }
  set enable [port_net $::scan_enable_port]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # chain end
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i > 0 && [possible_synchronizer [lindex $members $i]]} {incr i -1} {}
    if {$i != $last} {
      set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
    }

    set previous [port_net [lindex $in_ports $chain]]
    foreach inst $members {
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    drive_scan_out [lindex $out_ports $chain] $previous

    set clocks {}
    foreach inst $members {
      dict incr clocks [clock_root $inst]
    }
    puts "scan: chain $chain [lindex $in_ports $chain] -> [lindex $out_ports $chain], [llength $members] flops\
      (clocks $clocks), ends on [[lindex $members end] getName]"
  }
}
