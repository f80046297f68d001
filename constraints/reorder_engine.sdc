# Timing constraints of reorder_engine (ps, fF)

# mode, from a Tcl or environment variable MODE. The flow runs in a mode of its own, "flow", which has the
# functional clocks and leaves the test pins free so that repair also sees the shift paths.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "reorder_engine.sdc: MODE is $mode, not func, shift or flow"
}
set shift [expr {$mode eq "shift"}]

# core_clk
set core_period [expr {$shift ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric_clk
set fabric_period [expr {$shift ? 10000 : 2500}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% instead of 5%. Their setup and hold
# times grow by 10% (hold 50 ps becomes 55 ps). OpenSTA takes the early check derate for hold.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Shift mode opens every clock gate through its test enable, so every flop shifts. Functional mode holds
# the enable low, as the chip's test controller does outside test.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_enable]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
}

# Shift mode holds the SRAM chip enables low, so shifted data never writes a bank or a two-port RAM.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
}

# port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# In shift mode every port has 25% of the 10 ns test clock.
proc port_budget {clock budget inputs outputs} {
  upvar 1 shift shift
  if {$shift} {
    set budget 2500
  }
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# core_clk: links
port_budget $core 445 \
  [get_ports {link0_valid link0_desc[*] link1_valid link1_desc[*] link2_valid link2_desc[*]}] \
  [get_ports {link0_ready link1_ready link2_ready}]

# core_clk: release port
port_budget $core 500 [get_ports rel_ready] [get_ports {rel_valid rel_desc[*]}]

# core_clk: AXI4 master
port_budget $core 610 \
  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*]}] \
  [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_wvalid axi_wdata[*] axi_bready axi_arvalid axi_arid[*] axi_araddr[*] axi_rready}]

# core_clk: reset and test, 40% of the period
set core_control [expr {0.4 * $core_period}]
port_budget $core $core_control [get_ports {core_rst_n test_mode scan_enable}] {}
port_budget $core $core_control \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# fabric_clk: AHB-Lite slave
port_budget $fabric 1250 \
  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
  [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# fabric_clk: reset, interrupt and test, 40% of the period
set fabric_control [expr {0.4 * $fabric_period}]
port_budget $fabric $fabric_control [get_ports fabric_rst_n] [get_ports irq]
port_budget $fabric $fabric_control [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]

# Crossings between core_clk and fabric_clk. Each is a level through a two-flop synchronizer, or a bus held
# stable while its level crosses.
proc crossing {from to} {
  # one core period from the launching register, whatever the two clock trees add
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks $from] -to $to
  # no hold check, because the receiving register samples a level or a held bus with no phase relation
  set_false_path -hold -from [get_clocks $from] -to $to
}

# AHB request level into the core
crossing fabric_clk [get_pins bridge.request_sync.first_stage*/D]

# AHB address, write flag and write data, held stable by the fabric side from request to acknowledge
crossing fabric_clk [get_pins {bridge.register_addr*/D bridge.register_write*/D bridge.register_wdata*/D}]

# acknowledge level into the fabric side
crossing core_clk [get_pins bridge.acknowledge_sync.first_stage*/D]

# read data and error response, held stable by the core side while acknowledge is high
crossing core_clk [get_pins {bridge.ahb_hrdata*/D bridge.ahb_hreadyout*/D bridge.ahb_hresp*/D}]

# core-in-reset level into the fabric side
crossing core_clk [get_pins bridge.core_reset_sync.first_stage*/D]

# interrupt level into the fabric side
crossing core_clk [get_pins bridge.irq_sync.first_stage*/D]

# test pins in the flow's mode
# Both sign-off modes hold them constant, so their setup at the functional clock is never a real path.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_enable test_mode}]
  set_false_path -hold -from [get_ports scan_enable] -to [get_clocks fabric_clk]
}
