# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times the functional
# clock with scan_en free, so that hold repair also covers the shift paths.
set dcs_mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set dcs_mode $::env(SIGNOFF_MODE)
}
if {$dcs_mode ni {flow func shift}} {
  error "aludra_dcs.sdc: unknown mode $dcs_mode"
}
set dcs_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCK
set dcs_period [dict get {flow 1000 func 1000 shift 10000} $dcs_mode]
create_clock -name clk -period $dcs_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$dcs_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# SCAN ENABLE
# Functional mode holds scan_en low, so that only the functional paths into the scan flops are timed.
if {$dcs_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en high, so that only the chains and the opened clock gates are timed.
if {$dcs_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# In the flow scan_en is free but only switches at the shift clock, ten functional periods,
# so its setup gets those ten periods while its hold stays at the same edge.
if {$dcs_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Once the grid is built, get_ports also returns VDD and VSS, and a load on a supply port
# crashes OpenSTA when the SDC is read again after the tree. Only signal ports get a load.
set_load 5 [concat [all_inputs] [all_outputs]]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take twice the derate of the kit cells. The
# derivative's setup and hold checks at the SRAM pins take 10% too. Releases 1.0 and 1.1 were laid
# out without a check derate and keep their layout, so their SRAM checks carry none.
set dcs_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $dcs_srams
set_timing_derate -late 1.10 -cell_delay $dcs_srams
if {[current_design] eq "aludra_dcs_c8"} {
  set_timing_derate -late 1.10 -cell_check $dcs_srams
  set_timing_derate -early 1.10 -cell_check $dcs_srams
}

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set dcs_outside [at_mean_arrival clk]
set dcs_shift [expr {$dcs_mode eq "shift"}]

# FEATURE EXTRACTOR STREAMS, NORTH EDGE
set dcs_budget [expr {$dcs_shift ? 4000 : 400}]
set dcs_inputs [get_ports {rf_tvalid rf_tdata[*] rf_tuser lf_tvalid lf_tdata[*] lf_tuser}]
set dcs_outputs [get_ports {rf_tready lf_tready}]
set_input_delay {*}$dcs_outside -max $dcs_budget $dcs_inputs
set_input_delay {*}$dcs_outside -min 0 $dcs_inputs
set_output_delay {*}$dcs_outside -max $dcs_budget $dcs_outputs
set_output_delay {*}$dcs_outside -min 0 $dcs_outputs

# UPDATE UNIT STREAMS, SOUTH EDGE
set dcs_budget [expr {$dcs_shift ? 4000 : 450}]
set dcs_inputs [get_ports {ofs_tvalid ofs_tdata[*] ofs_tuser cor_tready}]
set dcs_outputs [get_ports {ofs_tready cor_tvalid cor_tdata[*] cor_tlast}]
set_input_delay {*}$dcs_outside -max $dcs_budget $dcs_inputs
set_input_delay {*}$dcs_outside -min 0 $dcs_inputs
set_output_delay {*}$dcs_outside -max $dcs_budget $dcs_outputs
set_output_delay {*}$dcs_outside -min 0 $dcs_outputs

# RESET AND SCAN
set dcs_budget [expr {$dcs_shift ? 4000 : 450}]
set dcs_inputs [get_ports {rst_n scan_en scan_in[*]}]
set dcs_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$dcs_outside -max $dcs_budget $dcs_inputs
set_input_delay {*}$dcs_outside -min 0 $dcs_inputs
set_output_delay {*}$dcs_outside -max $dcs_budget $dcs_outputs
set_output_delay {*}$dcs_outside -min 0 $dcs_outputs
