# Parasitic extraction

source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
open_stage $stage

# Extract the routed wires with the kit's rules
# The session ends without saving, because extraction drops the router's
# patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/results/$stage.spef
