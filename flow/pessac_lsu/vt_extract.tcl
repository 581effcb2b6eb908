source flow/common/session.tcl
read_corners
read_db build/pessac_lsu/6_route.odb
source $::env(SET_RC_TCL)

# EXTRACTION FOR THE THRESHOLD-VOLTAGE SWAP
# Extraction drops the router's patches from the database in memory, so this session only writes
# the parasitics, and the swap reads them with the routed database in a session of its own. The
# slices' own parasitics stay inside their timing views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/pessac_lsu/6_route.spef
