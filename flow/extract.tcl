source flow/common.tcl

# EXTRACTION
# Parasitics of one routed stage, in a session of their own: extraction reorders the wires in the database that
# it reads, and a router in the same session could no longer read them back (flow/eco.tcl).
set stage $::env(EXTRACT_STAGE)
read_db $stage_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_dir/$stage.spef
