# ============================================================================
# views_wrapper.sdc : ldm port constraints around its Liberty view
# ============================================================================
# Sourced by views_timing.tcl after the view's ldm_CORNER_arrival.tcl, which
# sets ::register_arrival. The port constraints are those of sdc/ldm_func.sdc.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 889  [get_ports core_clk]
create_clock -name apb_clk  -period 5000 [get_ports apb_clk]
set_propagated_clock [get_clocks {core_clk apb_clk}]

# The block's port delays count from the clock pin of one of its registers,
# whose arrival the view gives. OpenSTA takes that register's late arrival
# for setup and its early one for hold, at inputs and outputs alike. A
# launching clock does the same with its latency, so the input clocks carry
# it as it is. A capturing clock reads its early latency for setup, so the
# output clocks carry the two crossed.
foreach {clock period} {core_clk 889 apb_clk 5000} {
  create_clock -name ${clock}_in -period $period
  set_clock_latency -max $::register_arrival($clock,late)  [get_clocks ${clock}_in]
  set_clock_latency -min $::register_arrival($clock,early) [get_clocks ${clock}_in]

  create_clock -name ${clock}_out -period $period
  set_clock_latency -min $::register_arrival($clock,late)  [get_clocks ${clock}_out]
  set_clock_latency -max $::register_arrival($clock,early) [get_clocks ${clock}_out]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
# The view's arcs start from an ideal clock edge at its clock pins, so the
# clock ports have no driver here.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------
# equalizer stream, west
set_input_delay  -clock core_clk_in  -max 355 [get_ports {eq_valid eq_first eq_slot[*] eq_data[*]}]
set_input_delay  -clock core_clk_in  -min 0   [get_ports {eq_valid eq_first eq_slot[*] eq_data[*]}]
set_output_delay -clock core_clk_out -max 355 [get_ports eq_ready]
set_output_delay -clock core_clk_out -min 0   [get_ports eq_ready]

# LLR write port, east
set_input_delay  -clock core_clk_in  -max 445 [get_ports llr_ready]
set_input_delay  -clock core_clk_in  -min 0   [get_ports llr_ready]
set_output_delay -clock core_clk_out -max 445 [get_ports {llr_valid llr_data[*] llr_addr[*] llr_layer[*] llr_mask[*] llr_last}]
set_output_delay -clock core_clk_out -min 0   [get_ports {llr_valid llr_data[*] llr_addr[*] llr_layer[*] llr_mask[*] llr_last}]

# slot descriptor, north
set_input_delay  -clock core_clk_in  -max 445 [get_ports {desc_valid desc_data[*] desc_slot[*]}]
set_input_delay  -clock core_clk_in  -min 0   [get_ports {desc_valid desc_data[*] desc_slot[*]}]
set_output_delay -clock core_clk_out -max 445 [get_ports desc_ready]
set_output_delay -clock core_clk_out -min 0   [get_ports desc_ready]

# chain ends, chains 0 to 15
set scan_in  {}
set scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_in  [get_ports "scan_in\[$chain\]"]
  lappend scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  -clock core_clk_in  -max 178 $scan_in
set_input_delay  -clock core_clk_in  -min 0   $scan_in
set_output_delay -clock core_clk_out -max 178 $scan_out
set_output_delay -clock core_clk_out -min 0   $scan_out

# ---------------------------------------------------------------------------
# apb_clk interfaces
# ---------------------------------------------------------------------------
# APB, north
set_input_delay  -clock apb_clk_in  -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  -clock apb_clk_in  -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay -clock apb_clk_out -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay -clock apb_clk_out -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# chain 16
set_input_delay  -clock apb_clk_in  -max 1000 [get_ports {scan_in[16]}]
set_input_delay  -clock apb_clk_in  -min 0    [get_ports {scan_in[16]}]
set_output_delay -clock apb_clk_out -max 1000 [get_ports {scan_out[16]}]
set_output_delay -clock apb_clk_out -min 0    [get_ports {scan_out[16]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# core reset: test_mode at 0 blocks the bypass, so the pin reaches only its
# synchronizer
set_max_delay -ignore_clock_latency 889 -from [get_ports core_rst_n]
# core reset: asynchronous, so no hold check
set_false_path -hold -from [get_ports core_rst_n]

# APB reset: bounded to its synchronizer
set_max_delay -ignore_clock_latency 5000 -from [get_ports apb_rst_n]
# APB reset: asynchronous, so no hold check
set_false_path -hold -from [get_ports apb_rst_n]
