# =============================================================================
# scd_shared.sdc : derates, port budgets and resets
# =============================================================================

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets of the clk domain, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

# Each mode names the clock that reaches each domain in domain_clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $domain_clock(clk)]

# Video in, west edge
set vid_in_inputs  [get_ports {vid_in_valid vid_in_header vid_in_last vid_in_data[*]}]
set vid_in_outputs [get_ports vid_in_ready]
set_input_delay  {*}$outside -max 4.0 $vid_in_inputs
set_input_delay  {*}$outside -min 0.0 $vid_in_inputs
set_output_delay {*}$outside -max 4.0 $vid_in_outputs
set_output_delay {*}$outside -min 0.0 $vid_in_outputs

# History in, north edge
set hist_in_inputs  [get_ports {hist_in_valid hist_in_data[*]}]
set hist_in_outputs [get_ports hist_in_ready]
set_input_delay  {*}$outside -max 4.7 $hist_in_inputs
set_input_delay  {*}$outside -min 0.0 $hist_in_inputs
set_output_delay {*}$outside -max 4.7 $hist_in_outputs
set_output_delay {*}$outside -min 0.0 $hist_in_outputs

# History out, north edge
set hist_out_inputs  [get_ports hist_out_ready]
set hist_out_outputs [get_ports {hist_out_valid hist_out_data[*]}]
set_input_delay  {*}$outside -max 4.7 $hist_out_inputs
set_input_delay  {*}$outside -min 0.0 $hist_out_inputs
set_output_delay {*}$outside -max 4.7 $hist_out_outputs
set_output_delay {*}$outside -min 0.0 $hist_out_outputs

# Video out, east edge
set vid_out_inputs  [get_ports vid_out_ready]
set vid_out_outputs [get_ports {vid_out_valid vid_out_header vid_out_last vid_out_data[*]}]
set_input_delay  {*}$outside -max 4.5 $vid_out_inputs
set_input_delay  {*}$outside -min 0.0 $vid_out_inputs
set_output_delay {*}$outside -max 4.5 $vid_out_outputs
set_output_delay {*}$outside -min 0.0 $vid_out_outputs

# Scan chains 0 to 7, south edge
set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$outside -max 4.0 $scan_clk_inputs
set_input_delay  {*}$outside -min 0.0 $scan_clk_inputs
set_output_delay {*}$outside -max 4.0 $scan_clk_outputs
set_output_delay {*}$outside -min 0.0 $scan_clk_outputs

# -----------------------------------------------------------------------------
# Port budgets of the pclk domain
# -----------------------------------------------------------------------------

set outside [at_mean_arrival $domain_clock(pclk)]

# APB, south edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$outside -max 9.0 $apb_inputs
set_input_delay  {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 9.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Scan chain 8, south edge
set_input_delay  {*}$outside -max 4.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and release through scd_reset_sync,
# so they have no input delay and their wires are bounded by one clk period
set_max_delay $clk_func_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A reset release is resynchronized, so it has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
