set out_dir [dict get $argv out]
set platform_dir [dict get $argv platform]
set top [dict get $argv top]
file mkdir $out_dir

# libraries: cells first, as the first sets the units, then the macros
foreach library [dict get $argv libraries] {
    read_liberty $library
}

# wires of the cut stack
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
read_lef {*}[glob -directory [file join $platform_dir lef] asap7sc7p5t_28_*_1x_220121a.lef]
flow_source [file join $platform_dir setRC.tcl]

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
# DFFHQx4 has no scan twin, so the scan swap after the floorplan could not replace it.
set_dont_use {DFFHQx4_ASAP7_75t_*}
# SLVT is priced up, so that it is taken only where LVT and RVT miss the clock.
set_layout_estimate -figures {leak_price 0.5}

# registers as written, for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $argv resets]

# Units are optimised across their borders, but every cell keeps its unit's
# path in its name, for timing reports and placement queries on a flat netlist.
set_keep_hierarchy -all -across

# design
set_thread_count [dict get $argv threads]
read_rtl -top $top {*}[dict get $argv sources]
read_sdc -read_dir /opt/signoff [dict get $argv sdc]
set_dont_touch [get_cells -hierarchical *u_icg]

# Port budgets count from the registers' own clock edge, as at sign-off, where
# gatesyn would count them from the clock source. With a latency of 0 the ports
# and the registers see the same edge, and only gated branches get a tree.
set_clock_latency 0 [all_clocks]

set start [clock seconds]
synthesize -stages [file join $out_dir stages]
set seconds [expr {[clock seconds] - $start}]

# results
write_netlist -flat -paths [file join $out_dir $top.v]
report_results > [file join $out_dir results.rpt]
report_cell_usage > [file join $out_dir cells.rpt]
report_checks -path_count 20 > [file join $out_dir timing.rpt]
report_estimate -path_count 4 > [file join $out_dir estimate.rpt]

# cell counts, areas and Vt share
set counts [dict create cells 0 registers 0 buffers 0 inverters 0 clock_gates 0 macros 0 SLVT 0 LVT 0 RVT 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    switch -glob $master {
        DFF* - SDF* { dict incr counts registers }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
    }
    switch -glob $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set report [open [file join $out_dir counts.rpt] w]
dict for {name value} $counts {
    puts $report [format "%-16s %8d" $name $value]
}
puts $report [format "%-16s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / $standard}]]
puts $report [format "%-16s %8.1f" cell_area_um2 [dict get $areas cells]]
puts $report [format "%-16s %8.1f" macro_area_um2 [dict get $areas macros]]
puts $report [format "%-16s %8d" seconds $seconds]
close $report
