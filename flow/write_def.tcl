# DEF of a stage

read_db $::env(FLOW_INPUT_DB)
write_def $::env(FLOW_DEF)
