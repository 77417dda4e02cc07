write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
