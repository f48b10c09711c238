# ============================================================================
# ldm_func.sdc : ldm constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 889  [get_ports core_clk]
create_clock -name apb_clk  -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their arcs carry 10% both ways and
# their setup and hold checks 10% more. A hold check takes the early
# -cell_check derate, so it is set above 1 here.
set srams [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay -cell_check $srams
set_timing_derate -early 1.10 -cell_check $srams

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------
# Function holds both test inputs low, which keeps the reset synchronizers,
# clock gates and flops in their functional paths. Shift timing is the
# other mode's.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

# equalizer stream, west
set_input_delay  {*}$outside -max 355 [get_ports {eq_valid eq_first eq_slot[*] eq_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {eq_valid eq_first eq_slot[*] eq_data[*]}]
set_output_delay {*}$outside -max 355 [get_ports eq_ready]
set_output_delay {*}$outside -min 0   [get_ports eq_ready]

# LLR write port, east
set_input_delay  {*}$outside -max 445 [get_ports llr_ready]
set_input_delay  {*}$outside -min 0   [get_ports llr_ready]
set_output_delay {*}$outside -max 445 [get_ports {llr_valid llr_data[*] llr_addr[*] llr_layer[*] llr_mask[*] llr_last}]
set_output_delay {*}$outside -min 0   [get_ports {llr_valid llr_data[*] llr_addr[*] llr_layer[*] llr_mask[*] llr_last}]

# slot descriptor, north
set_input_delay  {*}$outside -max 445 [get_ports {desc_valid desc_data[*] desc_slot[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {desc_valid desc_data[*] desc_slot[*]}]
set_output_delay {*}$outside -max 445 [get_ports desc_ready]
set_output_delay {*}$outside -min 0   [get_ports desc_ready]

# Chain ends get a fifth of the period. Chains 0 to 15 shift on core_clk.
set scan_in  {}
set scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_in  [get_ports "scan_in\[$chain\]"]
  lappend scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$outside -max 178 $scan_in
set_input_delay  {*}$outside -min 0   $scan_in
set_output_delay {*}$outside -max 178 $scan_out
set_output_delay {*}$outside -min 0   $scan_out

# ---------------------------------------------------------------------------
# apb_clk interfaces
# ---------------------------------------------------------------------------
set outside [at_mean_arrival apb_clk]

# APB, north
set_input_delay  {*}$outside -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# chain 16 shifts on apb_clk
set_input_delay  {*}$outside -max 1000 [get_ports {scan_in[16]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[16]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through their own
# synchronizers, so each keeps only a bound of one cycle of its clock.

# core reset: test_mode at 0 blocks the bypass, so the pin reaches only its
# synchronizer
set_max_delay -ignore_clock_latency 889 -from [get_ports core_rst_n]
# core reset: asynchronous, so no hold check
set_false_path -hold -from [get_ports core_rst_n]

# APB reset: bounded to its synchronizer
set_max_delay -ignore_clock_latency 5000 -from [get_ports apb_rst_n]
# APB reset: asynchronous, so no hold check
set_false_path -hold -from [get_ports apb_rst_n]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The handshake bits enter the first stages of ldm_sync from the other
# clock. Each bound keeps a bit's skew against the data that it qualifies
# within one core_clk cycle.
set apb_first_stages  [get_pins {u_regs.u_cfg_req_sync.meta*/D u_regs.u_snap_ack_sync.meta*/D u_regs.u_core_reset_sync.meta*/D}]
set core_first_stages [get_pins {u_regs.u_cfg_ack_sync.meta*/D u_regs.u_snap_req_sync.meta*/D}]

# request and reset bits into apb_clk synchronizers
set_max_delay -ignore_clock_latency 889 -from [get_clocks core_clk] -to $apb_first_stages
# crossing into apb_clk synchronizers has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $apb_first_stages

# acknowledge and request bits into core_clk synchronizers
set_max_delay -ignore_clock_latency 889 -from [get_clocks apb_clk] -to $core_first_stages
# crossing into core_clk synchronizers has no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to $core_first_stages

# The configuration image and the error clear are held on apb_clk from
# before the handshake bit leaves until the core has taken them, at least
# two core_clk cycles later, and the counter snapshot is held on core_clk
# until the APB side has read it.
set held_for_core [get_cells {u_regs.image[* u_regs.clear_request[*}]
set held_for_apb  [get_cells {u_regs.snapshot[*}]

# held image and clear: inside the handshake window
set_max_delay -ignore_clock_latency 889 -from $held_for_core -to [get_clocks core_clk]
# held image and clear: sampled only once stable
set_false_path -hold -from $held_for_core -to [get_clocks core_clk]

# held snapshot: inside the handshake window
set_max_delay -ignore_clock_latency 889 -from $held_for_apb -to [get_clocks apb_clk]
# held snapshot: sampled only once stable
set_false_path -hold -from $held_for_apb -to [get_clocks apb_clk]
