# Interface slack of the SS model in a one-instance wrapper, held to its agreement with the flat block

set handoff $::env(HANDOFF_DIR)
set model $::env(SLACK_MODEL)

# Agreement of the model with the flat block, model less flat in ps. write_timing_model writes nominal arcs,
# without the 5% OCV, and the chip's derate reaches only its clock-to-output, so at the inputs the model is
# optimistic by 5% of the input path and the capture clock's insertion. Its one clock-to-output table is the
# longest path, which also makes output hold optimistic.
set agreement {
  {input setup} {-10 40}
  {input hold} {-10 40}
  {output setup} {-10 10}
  {output hold} {-10 40}
}
read_liberty $model

# wrapper: every port of the model's cell to a port of the same name
set file [open $model]
set text [read $file]
close $file
set widths {}
foreach {all name direction} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\n      direction : (\w+);} $text] {
  if {$name in {VDD VSS}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set directions $bus $direction
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } else {
    dict set directions $name $direction
  }
}
set wrapper $handoff/interface_wrapper.v
set file [open $wrapper w]
puts $file "module interface_wrapper ("
set declarations {}
set connections {}
dict for {port direction} $directions {
  set range [expr {[dict exists $widths $port] ? "\[[expr {[dict get $widths $port] - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$port"
  lappend connections "    .$port\($port\)"
}
puts $file "[join $declarations ",\n"]\n);"
puts $file "  reorder_engine block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design interface_wrapper

# Clocks, uncertainty, loads and the cells' OCV derates as the functional SDC gives them, as a chip would
# apply them to the model. The model's clock pins carry the tree's insertion delay, which the timer adds only
# to a propagated clock.
set file [open $::env(SLACK_SDC)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_load) } $line]
      || [regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
    eval $line
  }
}
set_propagated_clock [all_clocks]

# Port budgets count from the clock arrival at a register near the mean, which the model hides, so each
# budget is moved by that register's arrival, late for setup and early for hold, as the flat block counts it.
set file [open [string map {.lib .arrival} $model]]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+_clk) \S+ (\S+) (\S+)} $line -> clock early late]} {
    dict set reference $clock [list $early $late]
  }
}
close $file
set budgets 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
    $line -> direction delay clock side port]} continue
  lassign [dict get $reference $clock] early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set moved [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
  set_${direction}_delay $moved -clock $clock -$side -add_delay [get_ports $port]
  incr budgets
}
puts "interface_slack: $budgets port budgets from the functional SDC"

source [file dirname [info script]]/port_slack.tcl
write_port_slack $handoff/interface_slack_model.txt

# model beside the flat block
proc read_slack {file_name} {
  set found {}
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\w+) (\w+) (\w+) (\S+) (\S+)$} $line -> interface direction check slack port]} {
      dict set found "$interface $direction $check" [list $slack $port]
    }
  }
  close $file
  return $found
}
set flat [read_slack $::env(SLACK_FLAT)]
set modelled [read_slack $handoff/interface_slack_model.txt]
set report [open $handoff/interface_slack.txt w]
set failures 0
puts $report [format "%-9s %-7s %-6s %9s %9s %8s %10s  %s" interface ports check model_ps flat_ps diff_ps expected "worst port (flat)"]
dict for {key values} $flat {
  lassign $values flat_slack port
  if {![dict exists $modelled $key]} {
    puts $report "$key: no slack from the model"
    incr failures
    continue
  }
  set model_slack [lindex [dict get $modelled $key] 0]
  set difference [expr {$model_slack - $flat_slack}]
  lassign [dict get $agreement [lrange $key 1 2]] low high
  set verdict ""
  if {$difference < $low || $difference > $high} {
    set verdict "  OUTSIDE"
    incr failures
  }
  puts $report [format "%-9s %-7s %-6s %9.2f %9.2f %8.2f %10s  %s%s" {*}$key $model_slack $flat_slack $difference \
    "$low to $high" $port $verdict]
}
close $report
set file [open $handoff/interface_slack.txt]
puts -nonewline [read $file]
close $file
if {$failures || [dict size $flat] != [dict size $modelled]} {
  puts "interface_slack: FAIL, $failures of [dict size $flat] figures lie outside the expected agreement with the flat block"
  exit 1
}
puts "interface_slack: PASS, all [dict size $flat] figures of the model lie within the expected agreement with the flat block"
