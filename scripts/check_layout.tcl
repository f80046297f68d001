# Floorplan targets on the routed database CHECK_ODB with the settings CHECK_CONFIG, exit 1 on a miss

set failures 0
proc verdict {item passed detail} {
  global failures
  puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# A check that stops with an error counts as a miss.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $item 0 "could not run: $message"
  }
}

# flow settings: the lines 'export NAME = value' of the configuration
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# instances by kind: macros, fill (filler and decap), taps, logic
set macros {}
set fill {}
set taps {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    lappend fill $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    lappend logic $inst
  }
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# outline: 4 wide by 5 high
check outline {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set error [expr {100.0 * abs($ratio / 0.8 - 1.0)}]
  verdict outline [expr {$error <= 1.0}] \
    [format "die %.2f x %.2f um, width to height %.4f, %.2f%% from 0.8 (1%% allowed)" \
      [microns [$die dx]] [microns [$die dy]] $ratio $error]
}

# utilization of the core by logic, taps and macros, with fill reported beside it
check utilization {
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used [expr {[area_of $logic] + [area_of $taps] + [area_of $macros]}]
  set percent [expr {100.0 * $used / $core_area}]
  set filled [expr {100.0 * ($used + [area_of $fill]) / $core_area}]
  lassign [dict get $settings UTILIZATION_RANGE] low high
  verdict utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of the core in cells, taps and macros (range %s to %s%%); %.1f%% with %d fill and decap cells;\
 cells %.1f%%, taps %.1f%%, macros %.1f%%" $percent $low $high $filled [llength $fill] \
      [expr {100.0 * [area_of $logic] / $core_area}] [expr {100.0 * [area_of $taps] / $core_area}] \
      [expr {100.0 * [area_of $macros] / $core_area}]]
}

# threshold voltages: SLVT share of the logic cells
check slvt {
  set slvt {}
  foreach inst $logic {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      lappend slvt $inst
    }
  }
  set percent [expr {100.0 * [llength $slvt] / max([llength $logic], 1)}]
  set area_percent [expr {100.0 * [area_of $slvt] / max([area_of $logic], 1.0)}]
  set limit [dict get $settings SLVT_LIMIT]
  verdict slvt [expr {$percent <= $limit && [llength $logic]}] \
    [format "%d of %d cells, %.1f%% (at most %s%%); %.1f%% of their area" [llength $slvt] [llength $logic] $percent \
      $limit $area_percent]
}

# pins by interface and edge
proc side_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

check pin-sides {
  set misplaced {}
  set counts [dict create west 0 east 0 north 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match link* $name]} {
      set wanted west
    } elseif {[string match rel_* $name] || [string match axi_* $name]} {
      set wanted east
    } elseif {[regexp {^(ahb_|irq$|test_mode$|scan_|core_clk$|fabric_clk$|core_rst_n$|fabric_rst_n$)} $name]} {
      set wanted north
    } else {
      set wanted "no interface"
    }
    set side [side_of $bterm]
    if {$side ne $wanted} {
      lappend misplaced "$name $side ($wanted wanted)"
    } else {
      dict incr counts $side
    }
  }
  verdict pin-sides [expr {![llength $misplaced]}] \
    "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north];\
 pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"
}

# signal layers: wires, vias and pins of signal nets on M1 to M7 only
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

check signal-layers {
  set above_m7 {V7 M8 V8 M9 V9 Pad}
  set found [dict create]
  set segments 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_VIA} {
          lappend layers {*}[via_layers [$decoder getVia]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
          lappend layers {*}[via_layers [$decoder getTechVia]]
        } else {
          lappend layers [[$decoder getLayer] getName]
        }
        incr segments
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend layers {*}[via_layers $via]
        } else {
          lappend layers [[$box getTechLayer] getName]
        }
        incr segments
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      if {$layer in $above_m7} {
        dict lappend found $layer [$net getName]
      }
    }
  }
  set above {}
  dict for {layer nets} $found {
    lappend above "[llength $nets] nets on $layer [lrange $nets 0 2]"
  }
  if {![llength $above]} {
    set above "none"
  }
  verdict signal-layers [expr {$segments > 0 && ![dict size $found]}] \
    "$segments wire and via segments on signal nets; above M7: [join $above {; }]"
}

if {$failures} {
  puts "check_layout: $failures misses in $::env(CHECK_ODB)"
  exit 1
}
puts "check_layout: all targets met in $::env(CHECK_ODB)"
exit 0
