read_db $::env(FLOW_DATABASE)
write_def $::env(FLOW_DEF)
