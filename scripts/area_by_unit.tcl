# Area by unit from the synthesized, placed, tree-stage, routed and final databases

# Every database must be named and present before the first is read.
set stages {
  synth AREA_SYNTH_ODB
  place AREA_PLACE_ODB
  cts AREA_CTS_ODB
  route AREA_ROUTE_ODB
  final AREA_FINAL_ODB
}
set paths [dict create]
set missing {}
foreach {stage variable} $stages {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing "$variable is not set"
  } elseif {![file isfile $::env($variable)]} {
    lappend missing "$variable: no database at $::env($variable)"
  } else {
    dict set paths $stage $::env($variable)
  }
}
if {[llength $missing]} {
  foreach line $missing {
    puts stderr "area_by_unit: $line"
  }
  exit 1
}

proc open_database {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts stderr "area_by_unit: $path could not be read: $message"
    exit 1
  }
  set block [[$db getChip] getBlock]
  if {$block eq "NULL" || $block eq ""} {
    puts stderr "area_by_unit: $path holds no block"
    exit 1
  }
  return [list $db $block]
}

# units by instance name, first match wins
set unit_rules {
  link0.* {link ingress}
  link1.* {link ingress}
  link2.* {link ingress}
  timer.* timer
  engine.arbiter.* arbiter
  engine.pipeline.* {context pipeline}
  engine.pipe_gate.* {context pipeline}
  engine.ways* {context pipeline}
  engine.bitmaps.* {context pipeline}
  engine.misses.* {miss table}
  engine.miss_gate.* {miss table}
  engine.parking.* {park queue}
  engine.park_gate.* {park queue}
  engine.park_low.* {park queue}
  engine.park_high.* {park queue}
  engine.frames.* {frame table}
  engine.flushes.* {flush table}
  engine.* {engine core}
  releases.release_unit.direct_entry_slot* {release engine, direct entries}
  releases.release_unit.read_entry_slot* {release engine, read entries}
  releases.release_unit.* {release engine}
  releases.spill_unit.* {spill engine}
  releases.crossbar.* {bank crossbar}
  releases.* {release path}
  axi.* {AXI master}
  registers.* {CSR block}
  bridge.* {AHB bridge}
  core_reset_first_n* {top level}
  fabric_reset_first_n* {top level}
}

# output ports as loads
set port_rules {
  {^link[0-9]_} {link ingress}
  {^rel_} {release engine}
  {^axi_} {AXI master}
  {^(ahb_|irq$)} {AHB bridge}
  {^scan_out} {top level}
}

proc getdef {dictionary args} {
  set keys [lrange $args 0 end-1]
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return [lindex $args end]
}

proc named_unit {name} {
  foreach {pattern unit} $::unit_rules {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc port_unit {name} {
  foreach {pattern unit} $::port_rules {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return {top level}
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# synthesized netlist
lassign [open_database [dict get $paths synth]] synth_db synth_block
set synth_area [dict create]
foreach inst [$synth_block getInsts] {
  dict set synth_area [$inst getName] [master_area [$inst getMaster]]
}

# Enable feedback: the flop's own state is its QN net or the output of an inverter or buffer on it. The cell
# driving D takes it either directly or through one gate that drives nothing else; those one or two cells are
# the enable multiplexer.
set feedback [dict create]
set feedback_master [dict create]
set gated [dict create]
set array_readers [dict create]
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {![is_flop [$master getName]]} {
    continue
  }
  set name [$inst getName]

  set clock_driver [net_driver [[$inst findITerm CLK] getNet]]
  while {$clock_driver ne "" && [regexp {^(BUF|INV)} [[$clock_driver getMaster] getName]]} {
    set clock_driver [net_driver [[lindex [$clock_driver getITerms] 0] getNet]]
  }
  if {$clock_driver ne "" && [string match ICG* [[$clock_driver getMaster] getName]]} {
    dict set gated $name [$clock_driver getName]
  }

  set state_net [[$inst findITerm QN] getNet]
  if {$state_net eq "NULL"} {
    continue
  }
  set own [list $state_net]
  foreach iterm [$state_net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      lappend own {*}[output_nets $load]
    }
  }

  set unit [named_unit $name]
  if {[string match {release engine, *} $unit]} {
    foreach net $own {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
          dict set array_readers $unit [[$iterm getInst] getName] 1
        }
      }
    }
  }

  if {![string match {*$_*DFF*E_*} $name]} {
    continue
  }
  set d_driver [net_driver [[$inst findITerm D] getNet]]
  if {$d_driver eq ""} {
    continue
  }
  set cells {}
  foreach iterm [$d_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $own} {
      set cells [list [$d_driver getName]]
    }
  }
  if {![llength $cells]} {
    foreach iterm [$d_driver getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      set gate [net_driver $net]
      if {$gate eq ""} {
        continue
      }
      foreach gate_iterm [$gate getITerms] {
        if {[$gate_iterm isInputSignal] && [$gate_iterm getNet] in $own} {
          set cells [list [$d_driver getName] [$gate getName]]
        }
      }
    }
  }
  dict set feedback $name $cells
  dict set feedback_master $name [[$d_driver getMaster] getName]
}
odb::dbDatabase_destroy $synth_db

# instance names of the later stages
set first_stage [dict create]
foreach stage {place cts route} {
  lassign [open_database [dict get $paths $stage]] db block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $synth_area $name] && ![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  odb::dbDatabase_destroy $db
}

# final database
lassign [open_database [dict get $paths final]] final_db block
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]

proc cell_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
    return fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  } elseif {[dict exists $::synth_area $name]} {
    if {[is_flop $master_name]} {
      return flop
    } elseif {[string match ICG* $master_name]} {
      return gate
    }
    return logic
  }
  set stage [expr {[dict exists $::first_stage $name] ? [dict get $::first_stage $name] : "eco"}]
  if {$stage eq "eco"} {
    return eco
  } elseif {[string match CORE_TIE* [$master getType]] || [regexp {^(input|output|scan_out_driver)} $name]} {
    return port
  } elseif {[string match hold* $name]} {
    return hold
  } elseif {[regexp {^(clkbuf|port_skew_|sink_delay_|sram_clock_|gate_delay_)} $name]} {
    return clock
  }
  return "repair_$stage"
}

# Unit of a cell without a unit in its name: the unit of most of its loads, found through buffers and logic
proc load_unit {inst} {
  set name [$inst getName]
  if {[info exists ::unit_of($name)]} {
    return $::unit_of($name)
  }
  set unit [named_unit $name]
  if {$unit eq ""} {
    set ::unit_of($name) ""
    set votes [dict create]
    foreach net [output_nets $inst] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load_unit [load_unit [$iterm getInst]]
          if {$load_unit ne ""} {
            dict incr votes $load_unit
          }
        }
      }
      foreach bterm [$net getBTerms] {
        dict incr votes [port_unit [$bterm getName]]
      }
    }
    set best 0
    foreach candidate [lsort [dict keys $votes]] {
      if {[dict get $votes $candidate] > $best} {
        set best [dict get $votes $candidate]
        set unit $candidate
      }
    }
    if {$unit eq ""} {
      set unit unattributed
    }
  }
  set ::unit_of($name) $unit
  return $unit
}

interp recursionlimit {} 20000
set kinds {flop gate logic port repair_place repair_cts repair_route clock hold eco}
set table [dict create]
set totals [dict create]
set kind_of [dict create]
set final_area [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  set area [master_area [$inst getMaster]]
  set name [$inst getName]
  dict set kind_of $name $kind
  dict set final_area $name $area
  dict incr totals "$kind count"
  dict set totals "$kind area" [expr {[getdef $totals "$kind area" 0.0] + $area}]
  if {$kind eq "macro"} {
    dict incr macros "[named_unit $name] count"
    dict set macros "[named_unit $name] area" [expr {[getdef $macros "[named_unit $name] area" 0.0] + $area}]
  }
  if {$kind in {macro fill tap}} {
    continue
  }
  set unit [load_unit $inst]
  dict set table $unit "$kind count" [expr {[getdef $table $unit "$kind count" 0] + 1}]
  dict set table $unit "$kind area" [expr {[getdef $table $unit "$kind area" 0.0] + $area}]
}

proc area_now {name} {
  if {[dict exists $::final_area $name]} {
    return [dict get $::final_area $name]
  }
  return [dict get $::synth_area $name]
}

# units table
set used [expr {[getdef $totals "macro area" 0.0] + [getdef $totals "tap area" 0.0]}]
foreach kind $kinds {
  set used [expr {$used + [getdef $totals "$kind area" 0.0]}]
}
puts [format "area_by_unit: core %.1f um2, cells, taps and macros %.1f um2, %.2f%% of the core" $core_area $used \
  [expr {100.0 * $used / $core_area}]]
puts [join {unit flops flop_um2 gates gate_um2 logic_cells logic_um2 port_tie_cells port_tie_um2 repair_cells repair_um2
  repair_place repair_cts repair_route clock_cells clock_um2 hold_cells hold_um2 eco_cells eco_um2 total_um2
  core_percent} \t]
proc row {unit counts} {
  set total 0.0
  foreach kind $::kinds {
    set total [expr {$total + [getdef $counts "$kind area" 0.0]}]
  }
  set repair_count 0
  set repair_area 0.0
  foreach stage {place cts route} {
    incr repair_count [getdef $counts "repair_$stage count" 0]
    set repair_area [expr {$repair_area + [getdef $counts "repair_$stage area" 0.0]}]
  }
  set fields [list "unit $unit"]
  foreach kind {flop gate logic port} {
    lappend fields [getdef $counts "$kind count" 0] [format %.1f [getdef $counts "$kind area" 0.0]]
  }
  lappend fields $repair_count [format %.1f $repair_area]
  foreach stage {place cts route} {
    lappend fields [format %.1f [getdef $counts "repair_$stage area" 0.0]]
  }
  foreach kind {clock hold eco} {
    lappend fields [getdef $counts "$kind count" 0] [format %.1f [getdef $counts "$kind area" 0.0]]
  }
  lappend fields [format %.1f $total] [format %.2f [expr {100.0 * $total / $::core_area}]]
  puts [join $fields \t]
}
foreach unit [lsort [dict keys $table]] {
  row $unit [dict get $table $unit]
}
foreach unit [lsort -unique [lmap key [dict keys $macros] {regsub { (count|area)$} $key {}}]] {
  puts [format "macro %s\t%d\t%.1f" $unit [dict get $macros "$unit count"] [dict get $macros "$unit area"]]
}
foreach {kind label} {macro {SRAM macros} tap {taps and edge cells} fill {fill and decap, not in the utilization}} {
  puts [format "unit %s\t%d cells\t%.1f um2\t%.2f%% of the core" $label [getdef $totals "$kind count" 0] \
    [getdef $totals "$kind area" 0.0] [expr {100.0 * [getdef $totals "$kind area" 0.0] / $core_area}]]
}

# enable multiplexers by unit, and those behind a unit clock gate
set mux_by_unit [dict create]
set mux_masters [dict create]
set mux_gates [dict create]
dict for {flop cells} $feedback {
  set unit [named_unit $flop]
  dict incr mux_by_unit "$unit enable"
  if {![llength $cells]} {
    continue
  }
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [area_now $cell]}]
  }
  dict incr mux_by_unit "$unit feedback"
  if {![regexp {^(AO|OA|AOI|OAI)[0-9]} [dict get $feedback_master $flop]]} {
    continue
  }
  dict incr mux_by_unit "$unit muxed"
  dict incr mux_by_unit "$unit cells" [llength $cells]
  dict set mux_by_unit "$unit area" [expr {[getdef $mux_by_unit "$unit area" 0.0] + $area}]
  if {[dict exists $gated $flop]} {
    dict incr mux_by_unit "$unit gated"
    dict set mux_by_unit "$unit gated area" [expr {[getdef $mux_by_unit "$unit gated area" 0.0] + $area}]
    set gate [dict get $gated $flop]
    dict incr mux_gates "$gate count"
    dict set mux_gates "$gate area" [expr {[getdef $mux_gates "$gate area" 0.0] + $area}]
    set shape [lmap cell $cells {
      set found [$block findInst $cell]
      expr {$found eq "NULL" ? "removed" : [regsub {_ASAP7_75t_.*} [[$found getMaster] getName] {}]}
    }]
    dict incr mux_masters "[join $shape { from }] count"
    dict set mux_masters "[join $shape { from }] area" \
      [expr {[getdef $mux_masters "[join $shape { from }] area" 0.0] + $area}]
  }
}
puts [join {enable unit enable_flops with_feedback with_mux mux_cells mux_um2 behind_gate behind_gate_mux_um2} \t]
foreach unit [lsort -unique [lmap key [dict keys $mux_by_unit] {regsub { (enable|feedback|muxed|cells|area|gated|gated area)$} $key {}}]] {
  puts [format "enable %s\t%d\t%d\t%d\t%d\t%.1f\t%d\t%.1f" $unit [getdef $mux_by_unit "$unit enable" 0] \
    [getdef $mux_by_unit "$unit feedback" 0] \
    [getdef $mux_by_unit "$unit muxed" 0] [getdef $mux_by_unit "$unit cells" 0] \
    [getdef $mux_by_unit "$unit area" 0.0] [getdef $mux_by_unit "$unit gated" 0] \
    [getdef $mux_by_unit "$unit gated area" 0.0]]
}
set shapes [lsort -unique [lmap key [dict keys $mux_masters] {regsub { (count|area)$} $key {}}]]
set shapes [lsort -decreasing -command {apply {{a b} {
  expr {[dict get $::mux_masters "$a area"] < [dict get $::mux_masters "$b area"] ? -1 : 1}}}} $shapes]
foreach shape $shapes {
  puts [format "mux_cell %s\t%d\t%.1f" $shape [dict get $mux_masters "$shape count"] [dict get $mux_masters "$shape area"]]
}
set gates [lsort -unique [lmap key [dict keys $mux_gates] {regsub { (count|area)$} $key {}}]]
set gates [lsort -command {apply {{a b} {
  expr {[dict get $::mux_gates "$a area"] > [dict get $::mux_gates "$b area"] ? -1 : 1}}}} $gates]
foreach gate [lrange $gates 0 14] {
  puts [format "mux_gate %s\t%d\t%.1f" $gate [dict get $mux_gates "$gate count"] [dict get $mux_gates "$gate area"]]
}

# release FIFO entries: flops, entry gates, readers of their state in synthesis, and what the loads drew later
foreach {unit entries} {{release engine, direct entries} 16 {release engine, read entries} 8} {
  set counts [getdef $table $unit {}]
  set reader_area 0.0
  set reader_count 0
  foreach reader [dict keys [getdef $array_readers $unit {}]] {
    set reader_area [expr {$reader_area + [area_now $reader]}]
    incr reader_count
  }
  set later 0.0
  foreach kind {port repair_place repair_cts repair_route clock hold eco} {
    set later [expr {$later + [getdef $counts "$kind area" 0.0]}]
  }
  set total [expr {[getdef $counts "flop area" 0.0] + [getdef $counts "gate area" 0.0] \
    + [getdef $counts "logic area" 0.0] + $later + $reader_area}]
  puts [format "array %s\tentries %d\tflops %d\t%.1f um2\tgates %d\t%.1f um2\twrite logic %d\t%.1f um2\
\treaders %d\t%.1f um2\tlater buffers %.1f um2\tper entry %.1f um2" $unit $entries \
    [getdef $counts "flop count" 0] [getdef $counts "flop area" 0.0] \
    [getdef $counts "gate count" 0] [getdef $counts "gate area" 0.0] \
    [getdef $counts "logic count" 0] [getdef $counts "logic area" 0.0] $reader_count $reader_area \
    $later [expr {$total / $entries}]]
}

# nets with the most repair buffers: each buffer counts for the net of the synthesized cell or port above it,
# through the buffers added since
set by_root [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match repair_* [dict get $kind_of $name]]} {
    continue
  }
  set net ""
  set driver $inst
  while {$driver ne "" && ![dict exists $synth_area [$driver getName]]
    && [dict get $kind_of [$driver getName]] ni {clock eco}
    && ![string match CORE_TIE* [[$driver getMaster] getType]]} {
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
        break
      }
    }
    set driver [expr {$net eq "" ? "" : [net_driver $net]}]
  }
  if {$net eq ""} {
    continue
  }
  set root [$net getName]
  dict incr by_root "$root count"
  dict set by_root "$root area" [expr {[getdef $by_root "$root area" 0.0] + [dict get $final_area $name]}]
  if {$driver eq ""} {
    dict set by_root "$root driver" "input port"
  } else {
    dict set by_root "$root driver" "[$driver getName] [regsub {_ASAP7_75t_.*} [[$driver getMaster] getName] {}]\
 ([load_unit $driver])"
  }
}
set roots [lsort -unique [lmap key [dict keys $by_root] {regsub { (count|area|driver)$} $key {}}]]
set roots [lsort -command {apply {{a b} {
  set ca [dict get $::by_root "$a count"]
  set cb [dict get $::by_root "$b count"]
  expr {$ca > $cb ? -1 : ($ca < $cb ? 1 : [string compare $a $b])}}}} $roots]
foreach root [lrange $roots 0 9] {
  puts [format "repair_net %s\t%d\t%.1f\t%s" $root [dict get $by_root "$root count"] [dict get $by_root "$root area"] \
    [dict get $by_root "$root driver"]]
}

odb::dbDatabase_destroy $final_db
exit 0
