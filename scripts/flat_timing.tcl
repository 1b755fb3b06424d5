# ============================================================================
# flat_timing.tcl
# Flat timing of tf_top with its engines
# ============================================================================

set corner     $::env(FLAT_CORNER)
set out        $::env(FLAT_OUT)
set trial_db   [expr {[info exists ::env(FLAT_TRIAL_DB)] ? $::env(FLAT_TRIAL_DB) : ""}]
set path_count 20
set digits     4
file mkdir $out

# The router family builds its design from LEF masters and keeps the
# hierarchy only on request. The static timer needs neither.
set router [expr {[info commands read_lef] ne ""}]

proc write_report {name text} {
  set channel [open [file join $::out $name] w]
  puts -nonewline $channel $text
  close $channel
}

# The static timer's capture hides an error of the command it runs, so a
# flag set after the command tells a finished run from a failed one.
proc capture {command} {
  set ::captured 0
  set result [with_output_to_variable text "$command\nset ::captured 1"]
  if {!$::captured} {
    error "flat timing: [lindex $command 0] failed: $result"
  }
  return $text
}

# Worst slack and endpoint count of an end-format report
proc end_figures {text} {
  set worst ""
  set failing {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> endpoint slack state]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$state eq "VIOLATED"} {
      dict set failing $endpoint 1
    }
  }
  if {$worst eq ""} {
    set worst none
  }
  return [list $worst [dict size $failing]]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's SRAMs have their fast view at -55 C only, beside the cells' -40 C.
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set srams       {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {$trial_db ne ""} {
  read_db $trial_db
} elseif {$router} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# ----------------------------------------------------------------------------
# Trial top parasitics
# ----------------------------------------------------------------------------
# Trials before sign-off has extracted the top take its routed layout or,
# before routing, its global routes.
if {$trial_db ne ""} {
  if {$::env(FLAT_TRIAL_STAGE) eq "groute"} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing -spef_file $::env(FLAT_TOP_SPEF)
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FLAT_TOP_SPEF)
  }
  puts "flat timing: trial parasitics written to $::env(FLAT_TOP_SPEF)"
  exit
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The engine must come from its own netlist, never from a stub in the top's.
set channel [open $::env(FLAT_TOP_NETLIST)]
set stub [regexp -line {^\s*module\s+tf_engine\M} [read $channel]]
close $channel
if {$stub} {
  error "flat timing: $::env(FLAT_TOP_NETLIST) defines module tf_engine"
}

read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {$router} {
  link_design -hier tf_top
} else {
  link_design tf_top
}

# The router gives each copy of the engine a module name of its own.
set engines [lsort [lmap cell [get_cells -filter "ref_name =~ tf_engine*" *] {get_full_name $cell}]]
if {[llength $engines] != 4} {
  error "flat timing: found engines {$engines}, expected four"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set mode $::env(FLAT_MODE)

# The port budgets count from the mean arrival of the built tree, which the
# constraints take from the parasitics already read. Their port loads come
# after the top's SPEF, which is read again so that the loads are timed.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load, since
# the SRAMs' unused outputs and the reserved hit bits have none. Every partly
# annotated driver counts. The static timer leaves such loads beyond an
# engine's pins, where the router joins the parasitics of the two levels.
set text [capture {report_parasitic_annotation -report_unannotated}]
write_report parasitics.rpt $text
set unannotated 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found ([0-9]+) partially unannotated} $line -> count]} {
    incr unannotated $count
    set section partial
  } elseif {[regexp {^Found [0-9]+ unannotated} $line]} {
    set section whole
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {$driver eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
      incr unannotated
    }
  }
}

# ----------------------------------------------------------------------------
# Slack and failing endpoints
# ----------------------------------------------------------------------------
set figures [list unannotated $unannotated]
foreach {check delay} {setup max hold min} {
  set ends [capture [list report_checks -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -slack_max 0 -no_line_splits -digits $digits]]
  write_report ${check}_failing.rpt $ends
  lassign [end_figures $ends] worst failing

  lappend figures ${check}_wns [format %.${digits}f [worst_slack -$delay]]
  lappend figures ${check}_tns [format %.${digits}f [total_negative_slack -$delay]]
  lappend figures ${check}_failing $failing

  write_report $check.rpt [capture [list report_checks -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits $digits]]
}

# ----------------------------------------------------------------------------
# Paths across the engine boundary
# ----------------------------------------------------------------------------
# Every engine input is taken by a flop at its edge and every output leaves
# one, so each crossing path passes exactly one hierarchical pin.
set entries {}
set exits   {}
foreach engine $engines {
  lappend entries {*}[get_pins -of_objects [get_cells $engine] -filter "direction == input"]
  lappend exits   {*}[get_pins -of_objects [get_cells $engine] -filter "direction == output"]
}

foreach {check delay} {setup max hold min} {
  set text ""
  foreach {side pins} [list into $entries out $exits] {
    set ends [capture [list report_checks -path_delay $delay -through $pins -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -format end -no_line_splits -digits $digits]]
    lassign [end_figures $ends] worst
    lappend figures ${side}_${check}_wns $worst

    append text "Paths [dict get {into into out {out of}} $side] the engines\n" $ends
    append text [capture [list report_checks -path_delay $delay -through $pins -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits $digits]]
  }
  write_report boundary_$check.rpt $text
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set text [capture {check_setup -verbose -unconstrained_endpoints}]
write_report unconstrained.rpt $text
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> unconstrained
lappend figures unconstrained $unconstrained

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# One line for each rising clk_main register pin, flops and SRAMs alike, with
# the early and late arrival from the clk_main port.
if {$mode eq "func"} {
  set head "(clk_main ^) r "
  set lines {}
  foreach pin [all_registers -rise_clock clk_main -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set kind flop
    if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} {
      set kind sram
    }
    set level top
    foreach engine $engines {
      if {[string first $engine/ $name] == 0} {
        set level $engine
      }
    }

    set text [capture [list report_arrival -digits 6 $pin]]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "flat timing: no clk_main arrival at $name"
    }
    lappend lines [format "%s %s %s %.6f %.6f" $kind $level $name $early $late]
  }
  write_report clock_arrivals.rpt "[join $lines \n]\n"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Written last, so that a session that stopped early leaves none.
set text "corner $corner\nmode $mode\n"
foreach {name value} $figures {
  append text [format "%-16s %s\n" $name $value]
}
write_report figures.rpt $text
puts "flat timing: $corner $mode written to $out"
