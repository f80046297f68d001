# Stop the flow on an unconstrained endpoint, an unclocked register, a missing port delay or a loop
if {![check_setup -verbose]} {
  error "check_setup found gaps in the constraints"
}
