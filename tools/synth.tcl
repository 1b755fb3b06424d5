# ============================================================================
# synth.tcl
# Synthesis of one level or unit at the slow corner
# ============================================================================

set top          $env(SYNTH_TOP)
set file_list    $env(SYNTH_FILE_LIST)
set sdc          $env(SYNTH_SDC)
set out          $env(SYNTH_OUT)
set threads      $env(SYNTH_THREADS)

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set parameters   [setting SYNTH_PARAMETERS]
set blackboxes   [setting SYNTH_BLACKBOXES]
set block_libs   [setting SYNTH_BLOCK_LIBS]
set block_lefs   [setting SYNTH_BLOCK_LEFS]
set unit_clocks  [setting SYNTH_UNIT_CLOCKS]
set units        [setting SYNTH_UNITS]
set own_netlist  [setting SYNTH_OWN_NETLIST]

set kit          $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner       slow_1p08V_125C
set memories     {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set clock_gate   sg13g2_slgcp_1

file mkdir $out

# ============================================================================
# Joining of units
# ============================================================================
# A level built bottom-up is joined from the netlist of its own logic, in
# which each unit is a black box, and the netlists of the units. Every name
# of a unit takes the unit's instance path as prefix, as a flat build of the
# level writes it, so that registers keep the names of the RTL. A net driven
# by a unit output takes the name of that output.

set net_token {\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle
    return $lines
}

proc bare_name {token} {
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end-1]
    }
    return $token
}

proc literal_value {text} {
    if {[regexp {^[0-9]+$} $text]} {
        return [scan $text %d]
    }
    if {![regexp {^[0-9]*'s?([bhdo])([0-9a-fA-F_]+)$} $text -> base digits]} {
        error "join: parameter value $text is not a number"
    }
    set digits [string map {_ ""} $digits]
    switch $base {
        b { return [expr "0b$digits"] }
        o { return [expr "0o$digits"] }
        h { return [expr "0x$digits"] }
        d { return [scan $digits %d] }
    }
}

# Port bits of a module header, from most to least significant bit
proc port_bits {lines} {
    set ports [dict create]
    foreach line $lines {
        if {[regexp {^  (input|output|inout) (?:\[([0-9]+):([0-9]+)\] )?(\S+);$} $line -> direction msb lsb name]} {
            set bits {}
            if {$msb eq ""} {
                lappend bits $name
            } else {
                set step [expr {$msb >= $lsb ? -1 : 1}]
                for {set i $msb} {$i != $lsb + $step} {incr i $step} {
                    lappend bits "$name\[$i\]"
                }
            }
            dict set ports $name [list $direction $bits]
        }
    }
    return $ports
}

proc rename_tokens {text mapping prefix} {
    set result ""
    set last 0
    foreach match [regexp -all -inline -indices $::net_token $text] {
        lassign $match first end
        append result [string range $text $last [expr {$first - 1}]]
        set token [string range $text $first $end]
        if {[dict exists $mapping $token]} {
            append result [dict get $mapping $token]
        } elseif {$prefix ne ""} {
            append result "\\$prefix.[bare_name $token] "
        } else {
            append result $token
        }
        set last [expr {$end + 1}]
    }
    append result [string range $text $last end]
    return $result
}

# Box instances of a netlist: name -> cell, parameters, pin -> bit tokens
proc box_instances {lines cells} {
    set boxes [dict create]
    set current ""
    foreach line $lines {
        if {$current eq ""} {
            if {[regexp {^  (\S+) (?:#\((.*)\) )?(\\\S+ |\S+) \($} $line -> cell parameter_text instance]
                && $cell in $cells} {
                set current [bare_name $instance]
                set values [dict create]
                foreach {match name value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $parameter_text] {
                    dict set values $name [literal_value $value]
                }
                dict set boxes $current [dict create cell $cell parameters $values pins [dict create]]
            }
        } elseif {$line eq "  );"} {
            set current ""
        } elseif {[regexp {^    \.(\w+)\((.*)\),?$} $line -> pin expression]} {
            dict set boxes $current pins $pin [regexp -all -inline $::net_token $expression]
        }
    }
    return $boxes
}

proc join_units {own_path units path} {
    set own_lines [read_lines $own_path]
    set own_ports [port_bits $own_lines]

    set runs [dict create]
    set unit_cells {}
    foreach unit $units {
        lassign $unit folder unit_parameters
        set lines [read_lines $folder/synth.v]
        regexp -line {^module (\S+)\(} [join $lines "\n"] -> cell
        set values [dict create]
        foreach parameter $unit_parameters {
            lassign [split $parameter =] name value
            dict set values $name [literal_value $value]
        }
        dict set runs [list $cell [lsort -stride 2 $values]] $lines
        lappend unit_cells $cell
    }
    set boxes [box_instances $own_lines $unit_cells]

    set level_names [dict create]
    foreach line $own_lines {
        foreach token [regexp -all -inline $::net_token $line] {
            dict set level_names $token 1
        }
    }
    set level_ports {}
    dict for {name port} $own_ports {
        lappend level_ports $name {*}[lindex $port 1]
    }

    # Each box takes the unit run of its module and parameters
    set renamed [dict create]
    set port_maps [dict create]
    set instance_lines [dict create]
    set extra_wires {}
    dict for {instance box} $boxes {
        set key [list [dict get $box cell] [lsort -stride 2 [dict get $box parameters]]]
        if {![dict exists $runs $key]} {
            error "join: no unit run builds $instance, a [dict get $box cell] with parameters [dict get $box parameters]"
        }
        set lines [dict get $runs $key]
        dict set instance_lines $instance $lines

        set port_map [dict create]
        dict for {name port} [port_bits $lines] {
            lassign $port direction bits
            set nets {}
            if {[dict exists $box pins $name]} {
                set nets [dict get $box pins $name]
            }
            if {[llength $nets] == 1 && [llength $bits] > 1 && [dict exists $own_ports $nets]} {
                set nets [lindex [dict get $own_ports $nets] 1]
            }
            if {$nets eq {} && $direction eq "output"} {
                foreach bit $bits {
                    dict set port_map $bit "\\$instance.$bit "
                    lappend extra_wires "  wire \\$instance.$bit ;"
                }
                continue
            }
            if {[llength $nets] != [llength $bits]} {
                error "join: $instance.$name has [llength $bits] bits and [llength $nets] nets in the level"
            }
            foreach bit $bits net $nets {
                if {$direction eq "output" && $net ni $level_ports} {
                    set output_name "\\$instance.$bit "
                    if {[dict exists $level_names $output_name]} {
                        error "join: the level already names a net $output_name"
                    }
                    dict set renamed $net $output_name
                }
                dict set port_map $bit $net
            }
        }
        dict set port_maps $instance $port_map
    }

    # Unit bodies, with every name under the instance path
    set unit_bodies [dict create]
    dict for {instance lines} $instance_lines {
        set mapping [dict create]
        dict for {bit net} [dict get $port_maps $instance] {
            if {[dict exists $renamed $net]} {
                set net [dict get $renamed $net]
            }
            dict set mapping $bit $net
        }

        set unit_body {}
        set in_body 0
        foreach line $lines {
            if {$line eq "endmodule"} {
                break
            }
            if {[regexp {^  wire (.+);$} $line -> token]} {
                if {[string match {\[*} $token]} {
                    error "join: bus wire $token in $instance"
                }
                lappend extra_wires "  wire [rename_tokens $token $mapping $instance];"
                set in_body 1
            } elseif {[regexp {^  (\S+) (\\\S+ |\S+) \($} $line -> cell name]
                      && $cell ni {input output inout}} {
                lappend unit_body "  $cell \\$instance.[bare_name $name]  ("
                set in_body 1
            } elseif {[regexp {^(    \.\w+\()(.*)(\),?)$} $line -> opening expression closing] && $in_body} {
                lappend unit_body "$opening[rename_tokens $expression $mapping $instance]$closing"
            } elseif {$in_body} {
                lappend unit_body $line
            }
        }
        dict set unit_bodies $instance $unit_body
    }

    # Level header, wires and instances, with each box replaced where it stood
    set header {}
    set wires {}
    set body {}
    set current ""
    foreach line [lrange $own_lines 0 end-1] {
        if {$current ne ""} {
            if {$line eq "  );"} {
                set current ""
            }
        } elseif {[regexp {^  wire } $line]} {
            lappend wires [rename_tokens $line $renamed ""]
        } elseif {[regexp {^  (\S+) (?:#\(.*\) )?(\\\S+ |\S+) \($} $line -> cell instance]
                  && [dict exists $unit_bodies [bare_name $instance]]} {
            set current [bare_name $instance]
            lappend body {*}[dict get $unit_bodies $current]
        } elseif {$wires eq {} && $body eq {} && ![regexp {^  (\S+) .* \($} $line]} {
            lappend header $line
        } elseif {[regexp {^(    \.\w+\()(.*)(\),?)$} $line -> opening expression closing]} {
            lappend body "$opening[rename_tokens $expression $renamed ""]$closing"
        } else {
            lappend body $line
        }
    }

    set handle [open $path w]
    puts $handle [join [concat $header $wires $extra_wires $body [list [lindex $own_lines end]]] "\n"]
    close $handle
}

# Pin-only Liberty for black boxes without a view, so that a joined level
# can be linked as written. Such a box is a load at its inputs and an
# untimed start at its outputs, as in the build of the level.
proc box_liberty {boxes_path modules path} {
    set sections [dict create]
    set current ""
    foreach line [read_lines $boxes_path] {
        if {[regexp {^module (\S+)\(} $line -> module]} {
            set current $module
            dict set sections $current {}
        } elseif {$line eq "endmodule"} {
            set current ""
        } elseif {$current ne ""} {
            dict lappend sections $current $line
        }
    }

    set types     {}
    set bus_types ""
    set cells     ""
    foreach module $modules {
        if {![dict exists $sections $module]} {
            error "box view: $boxes_path declares no $module"
        }
        append cells "  cell ($module) {\n    area : 0;\n"
        foreach line [dict get $sections $module] {
            if {![regexp {^  (input|output) (?:\[([0-9]+):([0-9]+)\] )?(\S+);$} $line -> direction msb lsb name]} {
                continue
            }
            set load [expr {$direction eq "input" ? "capacitance : 0.006; " : ""}]
            if {$msb eq ""} {
                append cells "    pin ($name) { direction : $direction; $load}\n"
            } else {
                set type "bus_${msb}_$lsb"
                if {$type ni $types} {
                    lappend types $type
                    set width [expr {abs($msb - $lsb) + 1}]
                    set downto [expr {$msb >= $lsb ? "true" : "false"}]
                    append bus_types "  type ($type) { base_type : array; data_type : bit; bit_width : $width;"
                    append bus_types " bit_from : $msb; bit_to : $lsb; downto : $downto; }\n"
                }
                append cells "    bus ($name) { bus_type : $type; direction : $direction; $load}\n"
            }
        }
        append cells "  }\n"
    }

    set handle [open $path w]
    puts $handle "library (boxes) {"
    puts $handle "  delay_model : table_lookup;"
    puts $handle "  time_unit : \"1ns\";"
    puts $handle "  voltage_unit : \"1V\";"
    puts $handle "  current_unit : \"1uA\";"
    puts $handle "  pulling_resistance_unit : \"1kohm\";"
    puts $handle "  leakage_power_unit : \"1pW\";"
    puts $handle "  capacitive_load_unit (1,pf);"
    puts -nonewline $handle $bus_types
    puts -nonewline $handle $cells
    puts $handle "}"
    close $handle
}

# ============================================================================
# Libraries
# ============================================================================
# The standard cells come first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}
foreach lib $block_libs {
    read_liberty $lib
}
if {$units ne "" && $block_libs eq "" && $blackboxes ne ""} {
    box_liberty [file dirname $own_netlist]/reference.v.boxes $blackboxes $out/boxes.lib
    read_liberty $out/boxes.lib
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

set_thread_count $threads

# ============================================================================
# Design
# ============================================================================
if {$units ne ""} {
    # A joined level is read as written and only timed and counted.
    join_units $own_netlist $units $out/synth.v
    read_rtl -top $top $out/synth.v
    link_design -as_written $top
} else {
    # Registers keep their source names and polarity so that the rtl check of
    # sign-off and the equivalence check can pair them one to one.
    set_register_policy keep
    set_keep_registers
    set_design_rules -same_polarity -keep_cells

    set_clock_gating -cells $clock_gate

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
}

# ============================================================================
# Constraints
# ============================================================================
if {$unit_clocks eq ""} {
    read_sdc -read_dir /opt/signoff $sdc

    # Clock gates are inferred only for enables whose every start is timed,
    # and the sign-off constraints leave the resets and test controls
    # asynchronous. For synthesis alone each reset takes the clock of its
    # domain and the test controls take every clock.
    foreach port [get_ports -quiet rst_*_n] {
        regsub {^rst_(.*)_n$} [get_name $port] {clk_\1} clock
        unset_path_exceptions -from $port
        set_input_delay 0 -clock $clock $port
    }
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay [get_ports -quiet {test_mode scan_en}]
    }
} else {
    # A unit built apart gets synthesis-only clocks on its clock ports. Every
    # other port is budgeted against each clock at a share of the shortest
    # period, so that enables from ports are timed and take gates, and the
    # ports of a unit with two clocks fit either domain.
    set port_share 0.3
    set periods    {}
    foreach {port period} $unit_clocks {
        create_clock -name $port -period $period [get_ports $port]
        set_clock_uncertainty -setup 0.19 [get_clocks $port]
        set_clock_uncertainty -hold  0.05 [get_clocks $port]
        lappend periods $period
    }
    if {[llength $periods] > 1} {
        set_clock_groups -asynchronous -allow_paths \
            {*}[concat {*}[lmap {port period} $unit_clocks {list -group $port}]]
    }

    set_timing_derate -early 0.95
    set_timing_derate -late  1.05
    set_max_fanout 8 [current_design]

    set budget [expr {$port_share * [tcl::mathfunc::min {*}$periods]}]
    foreach {port period} $unit_clocks {
        set_input_delay  $budget -clock $port -add_delay [all_inputs -no_clocks]
        set_output_delay $budget -clock $port -add_delay [all_outputs]
    }
}

# ============================================================================
# Synthesis
# ============================================================================
if {$units eq ""} {
    # Instantiated clock gates and clock multiplexers stay as placed, also
    # where their enable is constant.
    foreach cell [concat [get_cells -hierarchical -filter "ref_name == $clock_gate"] \
                         [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"]] {
        set_dont_touch $cell
    }

    synthesize -stages $out/stages

    write_netlist $out/synth.v
    write_hints $out/stages
    write_reference $out/reference.v
    report_self_check > $out/self_check.rpt
}

# ============================================================================
# Results
# ============================================================================
report_results              > $out/results.rpt
report_cell_usage           > $out/cell_usage.rpt
report_checks -path_count 5 > $out/timing.rpt
report_checks -path_count 5 -to [get_pins -hierarchical {*/D */GATE}] > $out/timing_data.rpt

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
set area       0.0
set macro_area 0.0
set macros     0
set boxes      0
foreach cell $all_cells {
    set cell_area [get_property $cell area]
    if {$cell_area eq "" || [get_property $cell ref_name] in $blackboxes} {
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
