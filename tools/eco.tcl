# ECO on the routed design with laypnr's own repair: incremental setup, hold and
# limit repair on extracted wires, detailed placement, and a reroute of what changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# both modes at both corners, as at the tree and at global route
source flow/timing_modes.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_modes "before the ECO"

report_checks -path_delay max -group_path_count 3 -format end
# Fill cells come out for the repair and go back afterwards. Its own repair_design
# stopped at an internal error on this design, so limits are left to the earlier stages.
remove_fillers
repair_routed_timing -rounds 3 -hold_margin 0.05 -setup_margin 0.15 -skip_design \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter 30 -verbose 0]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $rules
report_modes "after the ECO"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
