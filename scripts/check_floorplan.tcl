# Floorplan and scan targets on the globally placed database, exit 1 on a miss

# Items of the open list (CHECK_PENDING, the first word of each row) are reported as OPEN when they miss, and a run
# with no other miss passes. The list must exist when it is named.
set listed {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  if {![file isfile $::env(CHECK_PENDING)]} {
    puts "FAIL open-list     $::env(CHECK_PENDING) not found"
    exit 1
  }
  set pending [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending] \n] {
    if {[regexp {^\s*([A-Za-z][\w-]*)\s} $line -> name]} {
      lappend listed $name
    }
  }
  close $pending
}

set failures 0
set opened {}
proc verdict {item passed detail} {
  global failures opened listed
  if {$passed} {
    set word PASS
  } elseif {$item in $listed} {
    set word OPEN
    lappend opened $item
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%s %-14s %s" $word $item $detail]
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc overlap {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# routing layers
check layers {
  set maximum [dict get $settings MAX_ROUTING_LAYER]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {M1 M2 M3 M4 M5 M6 M7}} {
          lappend above "[$bterm getName] on $layer"
        }
      }
    }
  }
  verdict layers [expr {$maximum eq "M7" && ![llength $above]}] \
    "MAX_ROUTING_LAYER $maximum (M7 wanted), signal pins above M7: [llength $above] [lrange $above 0 4]"
}

# outline and utilization
check utilization {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($ratio - 0.8) < 0.005}] \
    [format "die %.2f x %.2f um, width to height %.3f (0.800 wanted)" [microns [$die dx]] [microns [$die dy]] $ratio]
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  lassign [dict get $settings UTILIZATION_RANGE] low high
  verdict utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of the core in cells, taps and macros (range %s to %s%%)" $percent $low $high]
}

# soft blockages
# A soft blockage keeps the global placer's logic out but admits repair buffers, ties and the legalizer's
# overflow, so only its coverage is capped.
# The boxes of the placed cells, taps aside, are read once, since each blockage goes through all of them.
set cell_boxes {}
foreach cell $cells {
  if {[$cell isPlaced] && ![string match TAPCELL* [[$cell getMaster] getName]]} {
    set box [$cell getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered {x0 y0 x1 y1} {
  set area 0.0
  foreach box $::cell_boxes {
    lassign $box left bottom right top
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      set area [expr {$area + (double(min($right, $x1)) - max($left, $x0)) * (min($top, $y1) - max($bottom, $y0))}]
    }
  }
  return [expr {100.0 * $area / ((double($x1) - $x0) * ($y1 - $y0))}]
}

# The check runs on the global placement, where cells are not yet on rows and may lean into a halo. The
# halo is held by its hard blockage and by the rows cut around it, which legalization honours, so those are
# checked here. Cell legality is checked by the flow after detailed placement (flow/check_legal.tcl).
check keep-outs {
  set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] * $dbu}]
  set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] * $dbu}]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [$blockage getBBox]
    }
  }
  set open {}
  set crossed {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
    set held 0
    foreach region $hard {
      if {[$region xMin] <= $x0 && [$region yMin] <= $y0 && [$region xMax] >= $x1 && [$region yMax] >= $y1} {
        set held 1
      }
    }
    if {!$held} {
      lappend open [$macro getName]
    }
    foreach row [$block getRows] {
      if {[overlap [$row getBBox] $x0 $y0 $x1 $y1]} {
        lappend crossed "[$row getName] at [$macro getName]"
      }
    }
  }
  verdict halos [expr {![llength $open] && ![llength $crossed]}] \
    "halos without a hard blockage: [llength $open] [lrange $open 0 4]; rows into a halo: [llength $crossed] [lrange $crossed 0 2]"

  # Hard blockages are only reported, because globally placed cells overlap their edges until legalization.
  set limit [dict get $settings SOFT_BLOCKAGE_COVER]
  set crowded {}
  set soft 0
  set worst 0.0
  set hard_worst 0.0
  foreach blockage [$block getBlockages] {
    set region [$blockage getBBox]
    set cover [covered [$region xMin] [$region yMin] [$region xMax] [$region yMax]]
    if {[$blockage isSoft]} {
      incr soft
      set worst [expr {max($worst, $cover)}]
      if {$cover > $limit} {
        lappend crowded [format "%.0f%% at (%.1f %.1f)" $cover [microns [$region xMin]] [microns [$region yMin]]]
      }
    } else {
      set hard_worst [expr {max($hard_worst, $cover)}]
    }
  }
  verdict blockages [expr {![llength $crowded] && $soft > 0}] \
    [format "%d soft blockages, most covered %.1f%% (at most %s%%); crowded: %d %s; hard blockages %d, most overlapped %.1f%% before legalization" \
      $soft $worst $limit [llength $crowded] [lrange $crowded 0 3] [llength $hard] $hard_worst]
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

check pins {
  set misplaced {}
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
    }
  }
  verdict pin-sides [expr {![llength $misplaced]}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"

  set previous ""
  set out_of_order {}
  foreach link {0 1 2} {
    set names [list link${link}_valid link${link}_ready]
    for {set bit 0} {$bit < 96} {incr bit} {
      lappend names "link${link}_desc\[$bit\]"
    }
    foreach name $names {
      set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
      if {$previous ne "" && [$box yMin] >= $previous} {
        lappend out_of_order $name
      }
      set previous [$box yMin]
    }
  }
  verdict link-order [expr {![llength $out_of_order]}] \
    "link pins not north to south in port order: [llength $out_of_order] [lrange $out_of_order 0 4]"
}

# macros, their orientations and their arrangement
check macros {
  set illegal {}
  # Banks and ways are numbered in dictionary order of their paths, which follows their array indices.
  set banks [dict create]
  set ways [dict create]
  set others {}
  set named [lsort -dictionary -index 0 [lmap macro $macros {list [$macro getName] $macro}]]
  foreach entry $named {
    lassign $entry name macro
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend illegal "$name [$macro getOrient]"
    }
    set master [[$macro getMaster] getName]
    if {$master eq "fakeram_256x64"} {
      dict set banks [dict size $banks] $macro
    } elseif {[string match *way* $name]} {
      dict set ways [dict size $ways] $macro
    } else {
      lappend others $macro
    }
  }
  verdict orientation [expr {![llength $illegal] && [llength $macros] == 23}] \
    "[llength $macros] macros (23 wanted), on illegal orientations: [llength $illegal] $illegal"

  # Each bank pair faces across its channel: the even bank mirrored in the west column, the odd one
  # unmirrored in the east column, rows from the north, group 0 to 7 west of the hub and 8 to 15 east.
  set faults {}
  set channel [expr {[dict get $settings BANK_CHANNEL] * $dbu}]
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    lappend faults "bank indices [lsort -integer [dict keys $banks]]"
  } else {
    for {set pair 0} {$pair < 8} {incr pair} {
      set west [[dict get $banks [expr {2 * $pair}]] getBBox]
      set east [[dict get $banks [expr {2 * $pair + 1}]] getBBox]
      set west_orient [[dict get $banks [expr {2 * $pair}]] getOrient]
      set east_orient [[dict get $banks [expr {2 * $pair + 1}]] getOrient]
      if {$west_orient ne "MY" || $east_orient ne "R0"} {
        lappend faults "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] are $west_orient and $east_orient"
      }
      if {[$west yMin] != [$east yMin] || abs([$east xMin] - [$west xMax] - $channel) > 0.05 * $dbu} {
        lappend faults "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] do not face across a channel"
      }
      if {$pair % 4 && [$west yMax] > [[[dict get $banks [expr {2 * $pair - 2}]] getBBox] yMin]} {
        lappend faults "bank [expr {2 * $pair}] is not south of bank [expr {2 * $pair - 2}]"
      }
    }
  }
  if {[lsort -integer [dict keys $ways]] ne {0 1 2 3} || [llength $others] != 3} {
    lappend faults "two-port RAMs: ways [dict keys $ways], others [llength $others]"
  } else {
    set hub_west [[dict get $banks 1] getBBox]
    set hub_east [[dict get $banks 8] getBBox]
    foreach macro [concat [dict values $ways] $others] {
      set box [$macro getBBox]
      if {[$box xMin] < [$hub_west xMax] || [$box xMax] > [$hub_east xMin]} {
        lappend faults "[$macro getName] is not in the hub column"
      }
    }
    foreach way [dict values $ways] {
      foreach other $others {
        if {[$way getOrient] ne "MY" || [$other getOrient] ne "R0" || [[$way getBBox] xMax] >= [[$other getBBox] xMin]} {
          lappend faults "[$way getName] and [$other getName] do not face the pipeline between them"
        }
      }
    }
  }
  verdict arrangement [expr {![llength $faults]}] "faults: [llength $faults] [lrange $faults 0 3]"
}

# scan chains
# Every flop must be a scan flop, and each chain must lie in one domain, be balanced and end on its scan_out.
proc drivers_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan outputs reached from a net through buffers and inverters: {kind object inversions}
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return $found
}

proc feeds {flop next} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set reached {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $next && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        if {[$iterm isInputSignal]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend reached [$output getNet]
            }
          }
        }
      }
    }
    set nets $reached
  }
  return 0
}

check scan {
  set plain {}
  set scan_flops {}
  set off_enable {}
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend scan_flops $cell
      if {[drivers_port [$cell findITerm SE]] ne "scan_enable"} {
        lappend off_enable [$cell getName]
      }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend plain "[$cell getName] ($master)"
    } elseif {[string match ICG* $master] && [drivers_port [$cell findITerm SE]] ne "scan_enable"} {
      lappend off_enable [$cell getName]
    }
  }
  verdict scan-flops [expr {![llength $plain] && ![llength $off_enable] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops; other flops and latches: [llength $plain] [lrange $plain 0 4];\
 scan flops and clock gates off scan_enable: [llength $off_enable] [lrange $off_enable 0 4]"

  set on_chain [dict create]
  set lengths {}
  set faults {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? "core_clk" : "fabric_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set flops {}
    set end ""
    while {$end eq ""} {
      set loads [scan_loads $net $inversions]
      if {[llength $loads] != 1} {
        set end "a branch or a dead end after [llength $flops] flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind object inversions
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $on_chain $object] || [llength $flops] > [llength $scan_flops]} {
        set end "a loop at [$object getName]"
        break
      }
      dict set on_chain $object $chain
      lappend flops $object
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths [llength $flops]
    if {$end ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at $end"
    }
    if {$inversions % 2} {
      lappend faults "chain $chain inverts"
    }
    foreach flop $flops {
      if {[drivers_port [$flop findITerm CLK]] ne $domain} {
        lappend faults "chain $chain leaves $domain at [$flop getName]"
        break
      }
    }
    foreach flop $flops next [lrange $flops 1 end] {
      if {[string match *first_stage* [$flop getName]] && ($next eq "" || ![feeds $flop $next])} {
        lappend faults "chain $chain goes on from synchronizer stage [$flop getName] to another flop"
      }
    }
  }
  set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
  set core_lengths [lrange $lengths 0 6]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  verdict scan-chains [expr {![llength $faults] && !$unchained && $spread <= 2}] \
    "lengths $lengths, core chains within $spread (2 allowed), flops on no chain: $unchained;\
 faults: [llength $faults] [lrange $faults 0 3]"
}

# threshold voltages: SLVT at most its share of cells
check slvt {
  set slvt 0
  set counted 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
      continue
    }
    incr counted
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  set percent [expr {100.0 * $slvt / max($counted, 1)}]
  set limit [dict get $settings SLVT_LIMIT]
  verdict slvt [expr {$percent <= $limit}] [format "%d of %d cells, %.1f%% (at most %s%%)" $slvt $counted $percent $limit]
}

if {$failures} {
  puts "check_floorplan: $failures misses in $::env(CHECK_ODB)"
  exit 1
}
if {[llength $opened]} {
  puts "check_floorplan: no miss but the open [join $opened {, }], listed in $::env(CHECK_PENDING), in $::env(CHECK_ODB)"
  exit 0
}
puts "check_floorplan: all targets met in $::env(CHECK_ODB)"
exit 0
