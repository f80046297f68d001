# Stop the flow on a supply net that leaves a macro or a strap unconnected, before any cell is placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
