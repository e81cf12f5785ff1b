read_db $::env(EXTRACT_DB)
set_thread_count $::env(ECO_THREADS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
