# Global route preparation: a double-spacing rule on the clock trunks

# Trunk nets drive only clock buffers, inverters and clock gates. Leaf nets keep the default rule,
# because the extra space above every flop would crowd pin access. The width stays the default, because
# doubled M5 to M7 wires left 6,159 rect-only faults on M5, 203 on M6 and 8 on M7 after the router's second
# pass in the first full run.
create_ndr -name clock_trunk -spacing {M5 *2 M6 *2 M7 *2}
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunks 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "route_prepare: clock_trunk rule on $trunks clock nets"

# Repair after global routing works on the worst tenth of the failing endpoints. On the tree trials after run D it
# started at -94.9 ps on 988 endpoints and was still at -21.0 ps after 561 iterations. The ECO stage repairs every
# endpoint on extracted parasitics.
set ::env(TNS_END_PERCENT) 10
# Run F's routed database read 31.6 ps worse on extracted parasitics (-48.7 ps) than this repair left on global
# route's (-17.1 ps), and the ECO stage's repair lost more than it gained in rerouting, so repair here aims 25 ps
# above zero.
set ::env(SETUP_SLACK_MARGIN) 25
