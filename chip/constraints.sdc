# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
set_clock_groups -asynchronous -group core_clk -group ahb_hclk
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The neighbours are taken to sit on the same balanced trees as the top's
# registers, so every port delay counts from the clock at one top register.
# Counted from the clock port, the inputs would miss hold by the whole tree,
# which balances the top against the copies' insertion.
set core_reference [get_pins {tick_q$_DFF_P_/CLK}]
set ahb_reference [get_pins {data_copy$_DFFE_PP_/CLK}]

# streams, registered at the top, half the period outside
# The least input delay of 80 ps stands for the neighbours' own clock to
# output and wire, which also cover the 5% derates on a tree of some 470 ps.
set stream_inputs [get_ports {cqs*_cpl_valid cqs*_cpl_data* cqs*_sqh_valid cqs*_sqh_data* cqs*_crd_valid cqs*_crd_data* cqs*_dsc_ready}]
set stream_outputs [get_ports {cqs*_cpl_ready cqs*_sqh_ready cqs*_crd_ready cqs*_dsc_valid cqs*_dsc_data*}]
set_input_delay -clock core_clk -max 500 -reference_pin $core_reference $stream_inputs
set_input_delay -clock core_clk -min 80 -reference_pin $core_reference $stream_inputs
set_output_delay -clock core_clk -max 500 -reference_pin $core_reference $stream_outputs
set_output_delay -clock core_clk -min 0 -reference_pin $core_reference $stream_outputs

# AHB
# The address phase reaches the copies through the select gates alone, and
# the read data leaves through the data phase mux, so the ports keep 500 ps
# of the block's 1,100 ps budget for the top's gates and some 150 um of wire
# to each copy, and for the top's AHB registers, which the tree clocks some
# 60 ps after the copies' clock pins.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay -clock ahb_hclk -max 600 -reference_pin $ahb_reference $ahb_inputs
set_input_delay -clock ahb_hclk -min 80 -reference_pin $ahb_reference $ahb_inputs
set_output_delay -clock ahb_hclk -max 600 -reference_pin $ahb_reference $ahb_outputs
set_output_delay -clock ahb_hclk -min 0 -reference_pin $ahb_reference $ahb_outputs

# resets, asynchronous at the ports and synchronized at the top
set_false_path -from [get_ports {core_rst_n ahb_hresetn}]

# scan, in functional mode
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
set_false_path -through [get_pins u_cqs1/scan_in*]
