# Synthesis of reorder_engine for 900 MHz, with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays become flops before the coarse pass, whose memory passes would merge small arrays into
# wide words and name their flops after word and bit positions that no longer match the RTL's.
yosys proc
flatten
memory_collect
memory_map

# Reads past the end of an array that is not a power of two are left undriven by memory_map. They read
# zero, which is also how the netlist comparison reads an undriven signal of the RTL.
setundef -undriven -zero

# Each unit keeps its own reset register. They all copy the reset input, so synthesis would merge them into
# one register that drives every synchronous reset of the block, and the units' copies would lose their names.
setattr -set keep 1 w:*reset_n %ci1 t:\$dff %i

# coarse and fine generic synthesis, flat
# State machines keep the RTL's encoding. Recoded state registers take new bit names, which leaves them and
# the logic they steer without a partner in the netlist comparison.
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -nofsm -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# registers named after the signals they drive
renames -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# Enables become clock gates ahead of flop mapping, on the free-running clocks only. Registers behind a
# clock gate of the RTL stop with their unit already, and a second gate in series would put a second
# tree under the first, which lengthens their insertion delay and leaves their gate enables short of time.
# Their enables stay as multiplexers. The scan flow ties each SE to scan_enable later.
dffunmap -ce-only t:*DFF* w:core_clk w:fabric_clk %u %co1 t:*DFF* %i %d
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops come from the first threshold voltage only, so the others stay free for logic.
set primary_vt [lindex $::env(ASAP7_USE_VT) 0]
set flop_library [lsearch -inline -glob $::env(LIB_FILES) *_SEQ_${primary_vt}_*]
dfflibmap -liberty $flop_library {*}$lib_dont_use_args
opt
setundef -zero

# logic mapping at the slow corner
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
