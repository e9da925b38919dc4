# Functional mode holds scan_en low, which closes the scan muxes and the test
# enable of every clock gate. The rest is the flow's file, read after this one.
set_case_analysis 0 [get_ports scan_en]
