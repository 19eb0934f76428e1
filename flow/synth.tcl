# Manaslu-WENC synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# elaborate and flatten
# Skip the generic ABC pass and the kit's FAx1 and HAxp5 adders, which are slow on ASAP7 at this
# size. The final ABC run maps that logic against the period instead.
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args

# refuse large inferred memories
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# map to generic gates
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# gate registers that share an enable
# Groups under eight flops keep their enable mux, which costs less than a gate and its own
# branch of the tree. SE is tied low here, and scan insertion joins it to scan_en.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt

# map logic against the period
# Keep SLVT out of the mapping. It is capped at 25% of the cells and is left to the clock tree,
# the root gates and timing repair.
setundef -zero
abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge

# tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
