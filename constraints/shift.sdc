source /opt/signoff/sdc.tcl

# both clock ports carry the scan clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# scan_en is left free, with the input delay of the other scan inputs below. OpenSTA passes no clock
# through an ICG whose SE is held at 1, so a case value here would leave every register behind a clock
# gate unclocked and the path from scan_en to the SE pins untimed. Free, it times both, and the capture
# paths into D are timed at the scan period as well.

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port has 30% of the scan period, in the domain of its functional clock.
set compute_inputs [get_ports {desc_valid desc_data[*] resid_valid resid_data[*] level_ready cost_ready scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_outputs [get_ports {desc_ready resid_ready level_valid level_data[*] cost_valid cost_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]

# compute domain
set_input_delay {*}$compute -min 0 $compute_inputs
set_input_delay {*}$compute -max 3000 $compute_inputs
set_output_delay {*}$compute -min 0 $compute_outputs
set_output_delay {*}$compute -max 3000 $compute_outputs

# fabric domain
# scan_en takes its delay from the compute domain alone, where all but the fabric chain's 90 SE pins are, and
# those 90 are timed against it as well. A port budget counts from the register clock of its own domain, and a
# fabric delay too would count scan_en from the fabric registers, about 500 ps ahead of the compute tree, and
# set a hold check at every compute SE pin (-478.4 ps at FF on the run 27 tree).
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs

# resets and clock-domain crossings
source constraints/crossings.sdc
