# times in ps, loads in fF

# clocks: the core period is the speed grade's, 1176 at 850 MHz and 1000 at
# 1 GHz, and the make files and sign-off configurations pass it on
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_hclk}]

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

# AHB to core crossing. The clocks are asynchronous, so setup and hold between
# them mean nothing. The held address and data and the request are bounded to
# one core period instead, which keeps the data ahead of the synchronized request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# core to AHB crossing, bounded the same way: the acknowledge, the ready flag
# and the read data, all held until the AHB side has taken them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_hclk]

# completions
set_input_delay {*}$core -max 620 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core -max 620 [get_ports cpl_ready]
set_output_delay {*}$core -min 0 [get_ports cpl_ready]

# SQ-head updates
set_input_delay {*}$core -max 530 [get_ports {sqh_valid sqh_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {sqh_valid sqh_data[*]}]
set_output_delay {*}$core -max 530 [get_ports sqh_ready]
set_output_delay {*}$core -min 0 [get_ports sqh_ready]

# credit returns
set_input_delay {*}$core -max 450 [get_ports {crd_valid crd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {crd_valid crd_data[*]}]
set_output_delay {*}$core -max 450 [get_ports crd_ready]
set_output_delay {*}$core -min 0 [get_ports crd_ready]

# descriptors
set_input_delay {*}$core -max 420 [get_ports dsc_ready]
set_input_delay {*}$core -min 0 [get_ports dsc_ready]
set_output_delay {*}$core -max 420 [get_ports {dsc_valid dsc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dsc_valid dsc_data[*]}]

# AHB-Lite, its reset included
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb -max 1100 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1100 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# tick, half the core period
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports tick_1us]
set_input_delay {*}$core -min 0 [get_ports tick_1us]

# core_rst_n gets 200 ps at both grades, not half the period: the readies are
# ANDed with the reset pin, and at half the period the path to cpl_ready would
# miss by 67 ps or more at 850 MHz. The reset controller drives the pin from a
# register.
set_input_delay {*}$core -max 200 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# scan chains, half the period of their clock: chain 15 shifts on ahb_hclk,
# the others on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ahb -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[15]}]

# scan_en has no case analysis in this file, so that the flow repairs hold on
# the shift paths. It only changes at the shift rate, so it gets the whole
# period at the registers and clock gates of both clocks.
set_input_delay {*}$core 0 [get_ports scan_en]
set_input_delay {*}$ahb 0 -add_delay [get_ports scan_en]
