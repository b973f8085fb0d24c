source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# KEPT WRAPPERS
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module
}

# COARSE
synth -top $::env(DESIGN_NAME) -run :fine
keep_hierarchy
synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# LATCHES
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# The test enable is tied low here and moved to scan_en by the scan swap after the floorplan.
set clock_gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
# Flops come from the first Vt only, so that the scan swap finds one family.
set flop_library [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_library {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args

# ALWAYS-ON CLOCK GATES
# An enable can reduce to a constant 1 only in abc, for example where every branch of a process
# writes one element of an unpacked array. OpenSTA passes no edge through a gate held on and
# would leave its flops untimed, so such a gate is replaced by a wire.
set gates_before [lindex [tee -q -s result.string select -count t:ICG*] 0]
techmap -map $::env(FLOW_SCRIPTS)/clock_gate_always_on.v
opt_clean
set gates_after [lindex [tee -q -s result.string select -count t:ICG*] 0]
puts "Clock gates: $gates_before before and $gates_after after the always-on bypass"
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
