source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# keep each unit of the top as its own module
set units [lsort -unique [tee -q -s result.string select -list-mod $::env(DESIGN_NAME) %ci:+\[*\] %M]]
foreach unit $units {
  if {$unit ne $::env(DESIGN_NAME) && ![string match {$*} $unit] && [string match uvtx_* $unit]} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}
tee -o $::env(REPORTS_DIR)/synth_units.txt select -list-mod A:keep_hierarchy=1

# coarse and fine generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete {t:$print}

# registers keep their names for equivalence and constraints
splitnets
renames -wire {t:$_*DFF*}
opt -purge

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Registers that a port handshake loads in the same cycle keep a hold mux. A gate's clock arrives early in
# its branch while the port budget counts from the mean register arrival, so such an enable had no room
# at the gate after the tree (run 17b, -509.6 ps at the output register's gate).
set port_loaded {uvtx_out*/level_data* uvtx_out*/level_end* uvtx_out*/cost_data*}
foreach pattern $port_loaded {
  select -assert-min 1 $pattern {t:$_DFFE_*} %i
}
dffunmap -ce-only {*}$port_loaded

# enabled registers get an integrated clock gate in place of a hold mux. Its SE is tied low here, so the
# synthesis netlist has the function of the RTL; kept modules have no scan_en port, so the scan step after
# the floorplan moves each gate's SE from its tie cell to scan_en. Left open, SE was a free input to the
# equivalence check, and every register behind such a gate differed (57,208 of 83,108 in run 27).
clockgate -pos $::env(SYNTH_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# SLVT only where repair needs it later
set map_dont_use {}
foreach vt $::env(SYNTH_EXCLUDED_VT) {
  lappend map_dont_use -dont_use *_ASAP7_75t_$vt
}
abc {*}$abc_args {*}$map_dont_use
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
