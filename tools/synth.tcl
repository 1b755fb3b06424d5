# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================

set top        $env(SYNTH_TOP)
set file_list  $env(SYNTH_FILE_LIST)
set sdc        $env(SYNTH_SDC)
set out        $env(SYNTH_OUT)
set threads    $env(SYNTH_THREADS)
set parameters [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}]
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set block_libs [expr {[info exists env(SYNTH_BLOCK_LIBS)] ? $env(SYNTH_BLOCK_LIBS) : ""}]
set block_lefs [expr {[info exists env(SYNTH_BLOCK_LEFS)] ? $env(SYNTH_BLOCK_LEFS) : ""}]

set kit        $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner     slow_1p08V_125C
set memories   {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set clock_gate sg13g2_slgcp_1

file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}
foreach lib $block_libs {
    read_liberty $lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# Delay cells are left to hold repair in layout.
set_dont_use {sg13g2_dlygate4sd*}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count $threads

# Registers keep their source names and polarity so that the rtl check of
# sign-off and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set_clock_gating -cells $clock_gate

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file

set rtl_options [list -top $top]
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are inferred only for enables whose every start is timed, and
# the sign-off constraints leave the resets and test controls asynchronous.
# For synthesis alone each reset takes the clock of its domain and the test
# controls take every clock.
foreach port [get_ports -quiet rst_*_n] {
    regsub {^rst_(.*)_n$} [get_name $port] {clk_\1} clock
    unset_path_exceptions -from $port
    set_input_delay 0 -clock $clock $port
}
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [get_ports -quiet {test_mode scan_en}]
}

# Instantiated clock gates and clock multiplexers stay as placed, also where
# their enable is constant.
foreach cell [concat [get_cells -hierarchical -filter "ref_name == $clock_gate"] \
                     [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"]] {
    set_dont_touch $cell
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/synth.v
write_hints $out/stages
write_reference $out/reference.v

report_results              > $out/results.rpt
report_cell_usage           > $out/cell_usage.rpt
report_checks -path_count 5 > $out/timing.rpt
report_self_check           > $out/self_check.rpt

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
set all_cells   [get_cells *]
set buffers     [get_cells -filter "is_buffer == true" *]
set ties        [get_cells -filter "ref_name =~ sg13g2_tie*" *]
set flops       [get_cells -filter "ref_name =~ sg13g2_*df*" *]
set gates       [get_cells -filter "ref_name == $clock_gate" *]

set gated 0
foreach gate $gates {
    set gclk [get_pins -of_objects $gate -filter "direction == output"]
    incr gated [llength [get_fanout -from $gclk -endpoints_only -only_cells]]
}

# Black boxes have no area until their views exist.
set area 0.0
set macro_area 0.0
set macros 0
set boxes 0
foreach cell $all_cells {
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        incr boxes
    } elseif {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
}

set logic [expr {[llength $all_cells] - [llength $buffers] - [llength $ties] - $macros - $boxes}]
set counts [open $out/cell_counts.rpt w]
puts $counts [format "%-28s %12s" top $top]
puts $counts [format "%-28s %12s" parameters [join $parameters " "]]
puts $counts [format "%-28s %12d" cells [llength $all_cells]]
puts $counts [format "%-28s %12d" logic_cells $logic]
puts $counts [format "%-28s %12d" buffers [llength $buffers]]
puts $counts [format "%-28s %12d" ties [llength $ties]]
puts $counts [format "%-28s %12d" macros $macros]
puts $counts [format "%-28s %12d" black_boxes $boxes]
puts $counts [format "%-28s %12d" flops [llength $flops]]
puts $counts [format "%-28s %12d" clock_gates [llength $gates]]
puts $counts [format "%-28s %12d" gated_flops $gated]
puts $counts [format "%-28s %12.1f" cell_area_um2 $area]
puts $counts [format "%-28s %12.1f" macro_area_um2 $macro_area]
close $counts
