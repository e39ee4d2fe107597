# Extraction of the routed base database for the ECO stage, in a session of
# its own that writes no database: extract_parasitics removes the router's
# patches (the small metal rectangles that meet minimum area and via
# enclosure) from the database it runs on. Run R6 extracted inside the ECO
# session and wrote that database on, and its GDS then broke the deck's via
# enclosure and corner spacing rules in thousands of places.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
