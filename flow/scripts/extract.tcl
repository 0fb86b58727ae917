# Extraction of a routed database into SPEF, in a session of its own
#
# Run by the ECO stages (extract_routed_apart in eco.tcl) on the stage's input
# database, so that the ECO session itself never runs extract_parasitics
# before it routes. STAGE_IN is the database, EXTRACTION_RULES the kit's
# rules, EXTRACT_SPEF the SPEF to write.
read_db $::env(STAGE_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACT_SPEF)
