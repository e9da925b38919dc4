source $::env(FLOW_SETTINGS)
read_db $::env(FLOW_DATABASE)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(FLOW_REPORT)
