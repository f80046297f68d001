# Worst setup and hold slack at the ports of each interface, in ps

set interfaces {links link* release rel_* axi4 axi_* ahb_lite ahb_*}

proc write_port_slack {file_name} {
  global interfaces
  set file [open $file_name w]
  puts $file "# interface direction check slack_ps port"
  foreach {interface pattern} $interfaces {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $pattern]
      if {![llength $ports]} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 $side $ports] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
            set port [get_full_name [get_property $path $end]]
          }
        }
        if {$worst eq ""} {
          error "port_slack: no timed path at the $direction ports of $interface"
        }
        puts $file [format "%s %s %s %.2f %s" $interface $direction $check $worst $port]
      }
    }
  }
  close $file
}
