# Extraction of a DEF by the open extractor, as the reference that a given
# SPEF is matched against

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(REFERENCE_DEF)

source flow/extraction.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REFERENCE_RULES)
write_spef $::env(REFERENCE_SPEF)
