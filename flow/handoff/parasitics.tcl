# parasitics of the final database at one corner
# The kit ships one set of extraction rules, so every corner gets the same
# parasitics; the corner only names the file.
read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_OUTPUT)
