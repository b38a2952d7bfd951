# Trigger summary synthesis

# Arguments: output folder, engine columns, threads, RTL folder, least[:most] bits behind an inferred clock gate or off
lassign $argv out_dir engine_columns threads rtl_dir gate_bits
puts "synth: ENGINE_COLUMNS=$engine_columns from $rtl_dir into $out_dir with $threads threads, clock gates $gate_bits"
set_thread_count $threads

# Slow corner views
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $ref/sg13g2_sram

# Bar the cells that the flow platform excludes
# sg13g2_slgcp_1 stays free, because it is the cell of every clock gate, inferred ones too.
set barred {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
read_liberty -dont_use $barred $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read the macros last, since the first library sets the units
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Take wires from the technology, not from the wire load model
read_lef -tech $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Read the RTL
read_rtl -top trigger_summary -parameter ENGINE_COLUMNS=$engine_columns [lsort [glob $rtl_dir/*.sv]]

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints, in their synthesis view where clock gates are inferred
# Release 1.1's ECO synthesizes with off, as that release was built.
if {$gate_bits eq "off"} {
    read_sdc -read_dir /opt/signoff constraints/func.sdc
} else {
    read_sdc -read_dir /opt/signoff constraints/synth.sdc
    lassign [split $gate_bits :] least_bits most_bits
    set gate_limits [list -min_bits $least_bits]
    if {$most_bits ne ""} {
        lappend gate_limits -max_bits $most_bits
    }
    set_clock_gating -cells sg13g2_slgcp_1 {*}$gate_limits
}

# Synthesize, keeping the stages for the equivalence check
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
write_netlist $out_dir/trigger_summary.v
puts "synth: wrote $out_dir/trigger_summary.v"

# Report timing and cells
report_results > $out_dir/results.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 1000 -format end > $out_dir/endpoints.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cell_usage.rpt

# Count cells by kind
set macros 0
set buffers 0
set ties 0
set gates 0
set inferred_gates 0
set logic 0
set total 0
set total_area 0.0
set buffer_area 0.0
set tie_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr total
    set total_area [expr {$total_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $area}]
    } elseif {[string match sg13g2_tie* $name]} {
        incr ties
        set tie_area [expr {$tie_area + $area}]
    } elseif {$name eq "sg13g2_slgcp_1"} {
        incr gates
        if {![string match *.u_cell [get_property $cell full_name]]} {
            incr inferred_gates
        }
    }
}
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set logic [expr {$total - $buffers - $ties}]
set logic_area [expr {$total_area - $buffer_area - $tie_area}]

# Write the counts
set counts [open $out_dir/cells.rpt w]
puts $counts "engine_columns $engine_columns"
puts $counts "cells $total"
puts $counts "logic_cells $logic"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "inferred_clock_gates $inferred_gates"
puts $counts "macros $macros"
puts $counts [format "cell_area_um2 %.1f" $total_area]
puts $counts [format "logic_area_um2 %.1f" $logic_area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
close $counts
puts "synth: $total cells, $logic without buffers and ties, $flops flops"
