# The routed database is extracted in a session of its own, since extraction
# drops the router's patches from the database that it reads.
read_db $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
