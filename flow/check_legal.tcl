# Stop the flow on an illegal placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "check_placement found $violations violations"
}

# Stop the flow on a placed cell that no supply reaches
foreach net {VDD VSS} {
  check_power_grid -net $net
}
