# =============================================================================
# repair.tcl : slew, load and fanout repair and setup buffering
# =============================================================================

source flow/common.tcl

open_stage 4_place slow
read_constraints $flow_sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffers and electrical limits
# -----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own before any logic. Later
# setup repair would take some of them out again, so they are kept untouched.
buffer_ports -inputs -outputs
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "repair: $kept port buffers kept untouched"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

repair_timing -setup

# New buffers take their supplies here
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 5_repair
