# =============================================================================
# detail.tcl : legal placement of the standard cells
# =============================================================================

source flow/common.tcl

open_stage 5_repair slow
read_constraints $flow_sdc

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_dir/6_detail_placement.rpt

# New buffers take their supplies here
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 6_detail
