# =============================================================================
# interfaces.tcl: functional port budgets by interface
# =============================================================================

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# West: fabric
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 400 [get_ports {fab_valid fab_sop fab_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {fab_valid fab_sop fab_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports fab_credit]
set_output_delay {*}$outside -min 0   [get_ports fab_credit]

# -----------------------------------------------------------------------------
# North: free-line pointers and register port
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 360 [get_ports {fl_valid[*] fl_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {fl_valid[*] fl_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports {fl_credit[*]}]
set_output_delay {*}$outside -min 0   [get_ports {fl_credit[*]}]

set_input_delay  {*}$outside -max 500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0   [get_ports {reg_ack reg_rdata[*]}]

# -----------------------------------------------------------------------------
# East: line writes and completions
# -----------------------------------------------------------------------------
set_output_delay {*}$outside -max 450 [get_ports {lw_valid[*] lw_addr[*] lw_next[*] lw_first[*] lw_last[*] lw_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {lw_valid[*] lw_addr[*] lw_next[*] lw_first[*] lw_last[*] lw_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports {cq_valid cq_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cq_valid cq_data[*]}]
set_input_delay  {*}$outside -max 400 [get_ports cq_credit]
set_input_delay  {*}$outside -min 0   [get_ports cq_credit]

# -----------------------------------------------------------------------------
# South: reset and test
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 500 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
