# Pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Ports whose names match a pattern, buses in bit order
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# links: west edge, in port order from north to south. An ordered group fills the left edge from
# south to north, so the list goes in reverse.
set link_pins {}
foreach link {0 1 2} {
  lappend link_pins link${link}_valid link${link}_ready {*}[ports_like link${link}_desc*]
}
set_io_pin_constraint -region left:* -pin_names $link_pins
set_io_pin_constraint -group -order -pin_names [lreverse $link_pins]

# release port and AXI4 master: east edge, the release port's pins side by side
set_io_pin_constraint -region right:* -pin_names [concat [ports_like rel_*] [ports_like axi_*]]
set_io_pin_constraint -group -pin_names [ports_like rel_*]

# AHB-Lite, interrupt, test, clocks and resets: north edge
set_io_pin_constraint -region top:* -pin_names [concat [ports_like ahb_*] irq test_mode scan_enable \
  [ports_like scan_in*] [ports_like scan_out*] fabric_clk core_rst_n fabric_rst_n]

# The core clock enters on the north edge over the hub column, between the two bank groups.
set hub_middle [expr {$die_width / 2}]
set_io_pin_constraint -region top:[expr {$hub_middle - 5}]-[expr {$hub_middle + 5}] -pin_names core_clk
