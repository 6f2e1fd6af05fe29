source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it is derated twice as far
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# functional mode holds the scan enable low, which also leaves every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# block descriptor
set_input_delay {*}$compute -min 0 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$compute -max 425 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$compute -min 0 [get_ports desc_ready]
set_output_delay {*}$compute -max 425 [get_ports desc_ready]

# residual and prediction write
set_input_delay {*}$compute -min 0 [get_ports {resid_valid resid_data[*]}]
set_input_delay {*}$compute -max 377 [get_ports {resid_valid resid_data[*]}]
set_output_delay {*}$compute -min 0 [get_ports resid_ready]
set_output_delay {*}$compute -max 377 [get_ports resid_ready]

# levels and reconstruction
set_input_delay {*}$compute -min 0 [get_ports level_ready]
set_input_delay {*}$compute -max 472 [get_ports level_ready]
set_output_delay {*}$compute -min 0 [get_ports {level_valid level_data[*]}]
set_output_delay {*}$compute -max 472 [get_ports {level_valid level_data[*]}]

# RD result
set_input_delay {*}$compute -min 0 [get_ports cost_ready]
set_input_delay {*}$compute -max 330 [get_ports cost_ready]
set_output_delay {*}$compute -min 0 [get_ports {cost_valid cost_data[*]}]
set_output_delay {*}$compute -max 330 [get_ports {cost_valid cost_data[*]}]

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs

# scan, chains 0 to 14 on clk and chain 15 on hclk
set compute_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$compute -min 0 $compute_scan_inputs
set_input_delay {*}$compute -max 283 $compute_scan_inputs
set_output_delay {*}$compute -min 0 $compute_scan_outputs
set_output_delay {*}$compute -max 283 $compute_scan_outputs
# scan_en is timed against clk alone, as in shift. The flow's constraints leave it free, and with a fabric delay
# too, the hold repair after the run 28 tree counted it from the fabric registers, about 500 ps ahead of the
# compute tree, and started at -769.2 ps on the SE pin of the rst_n synchronizer's first stage, with 19,357
# failing endpoints against 8,945 after the run 27 tree, where scan_en was out of hold repair.
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -max 750 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[15]}]

# Functional mode holds scan_en at 0, so each scan flop's mux selects D and the value on its SI pin never
# reaches the flop: the function of the netlist with scan_en held at 0 is that of the RTL, which the
# equivalence check of the final netlist shows. The timer does not carry the case value through the mux
# (the SI setup arc of SDFH is unconditional), so without this exception func would time every shift path
# between neighbours of a chain at the compute period. Shift times those paths at its own period, and their
# hold stays timed here as well. The netlists before scan insertion have no SI pin, hence the guard.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins] > 0} {
  set_false_path -setup -to $scan_data_pins
}

# resets and clock-domain crossings
source constraints/crossings.sdc
