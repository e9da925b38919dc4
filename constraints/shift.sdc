# times in ps, loads in fF

# clocks: both shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_hclk}]

# Shift mode holds scan_en high, so every scan flop loads its chain input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while the chains shift. The readies
# are ANDed with core_rst_n, and as input-to-output paths they would not fit
# in two half periods.
set_case_analysis 1 [get_ports {core_rst_n ahb_hresetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# AHB to core crossing. The clocks stay asynchronous in shift, so the crossing
# paths keep the functional bound of one core period in place of setup and hold.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# core to AHB crossing, bounded the same way
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# every port gets half the shift period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_hclk]

# core_clk ports, chains 0 to 14 among them
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {cpl_valid cpl_data[*] sqh_valid sqh_data[*] crd_valid crd_data[*] dsc_ready tick_1us core_rst_n scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {cpl_ready sqh_ready crd_ready dsc_valid dsc_data[*]} $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ahb_hclk ports, chain 15 among them
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] scan_in[15]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$ahb -max 5000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 5000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs
