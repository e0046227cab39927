source flow/settings.tcl
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"} {
  source flow/settings_revb.tcl
}
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "1GHZ"} {
  source flow/settings_revb.tcl
  source flow/settings_1ghz.tcl
}
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) eq "compact"} {
  source flow/settings_compact.tcl
}
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) eq "square"} {
  source flow/settings_square.tcl
}
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) eq "rf64"} {
  source flow/settings_rf64.tcl
}

proc read_libraries {{corners {ss ff}}} {
  global kit_dir vt_flavors
  set_mode func
  define_corners {*}$corners
  set ::corners $corners
  set ::scenes $corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach flavor $vt_flavors {
      set vt ${flavor}VT
      foreach file [list \
        asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty -corner $corner $kit_dir/lib/NLDM/$file
      }
    }
    read_liberty -corner $corner $::env(MACRO_VIEW)
  }
}

proc read_lefs {} {
  global kit_dir vt_flavors
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $kit_dir/lef/$::macro_master.lef
}

# A constraint that matches nothing is only a warning in the timer, so every
# warning while the file is read stops the stage. Once the tree is built the
# file times the design while it is read, and the first timing update warns
# of arcs missing from a fast library (STA-1122), which are no constraint
# faults and are not counted.
proc read_constraint_file {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "reading $file failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING (?!STA-1122\])[A-Z]+-[0-9]+\].*$} $output]
  if {$warnings > 0} {
    error "$file gave $warnings warnings"
  }
}

proc read_constraints {} {
  read_constraint_file $::env(FUNC_SDC)
  source $::kit_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# The mode func holds the scan enable at 0, and the mode shift times it
# against both clocks. Repair stages time both modes, each at every corner,
# so that the enable's nets are repaired for slew, load and hold.
proc read_shift_constraints {} {
  set_mode shift
  foreach corner $::corners {
    set scene shift_$corner
    if {$scene in $::scenes} {
      continue
    }
    set libraries [lmap library [get_libs *_[string toupper $corner]_nldm_*] { get_name $library }]
    lappend libraries $::macro_master
    define_scene $scene -mode shift -liberty $libraries
    lappend ::scenes $scene
  }
  read_constraint_file $::env(SHIFT_SDC)
  set_mode func
}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin -max_utilization $::max_utilization
}

proc check_constrained {} {
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
  set output [utl::teeStringEnd]
  if {!$clean || [regexp -line {^Warning: There (is|are) [0-9]+} $output]} {
    error "timing setup is incomplete"
  }
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  if {[llength $found] != $::macro_count} {
    error "expected $::macro_count macros of $::macro_master, found [llength $found]"
  }
  return $found
}

# bank and slice of a macro, and its half where a slice holds two macros
proc macro_place_key {inst} {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\].*g_slice\\?\[(\d+)\\?\]} $name match bank slice]} {
    error "cannot tell bank and slice of $name"
  }
  if {[regexp {g_half\\?\[(\d+)\\?\]} $name match half]} {
    return [list $bank $slice $half]
  }
  list $bank $slice
}

proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set grid [expr {max(1, [$tech getManufacturingGrid])}]
  set core [$block getCoreArea]
  lassign [lsearch -index 0 -inline $::tracks M4] layer x_offset x_pitch y_offset y_pitch
  set track_offset [expr {round($y_offset * $dbu)}]
  set track_pitch [expr {round($y_pitch * $dbu)}]
  set faults {}
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($center - $track_offset) % $track_pitch != 0} {
        lappend faults "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n[join $faults \n]"
  }
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# The grid check follows cell pins to the rails, so it needs legal rows or
# cells not yet placed.
proc check_supplies {} {
  check_supply_pins
  check_power_grid -net VDD
  check_power_grid -net VSS
}

proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

proc report_timing_summary {{parasitics placement}} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts [format "setup at ss: worst %.1f ps, total %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
  puts [format "hold at ff: worst %.1f ps, total %.1f ps" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
  if {"shift_ss" in $::scenes} {
    puts [format "shift: setup at ss %.1f ps, hold at ss %.1f ps, hold at ff %.1f ps" [worst_slack -max -corner shift_ss] \
      [worst_slack -min -corner shift_ss] [worst_slack -min -corner shift_ff]]
  }
  report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1
  report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1
}

# count of the markers in a report of the router's checker
proc router_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# The kit has one set of extraction rules, so both corners read the same
# parasitics, each with its own read_spef.
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# cell count and Vt mix, taps and fill left out
proc report_cell_counts {} {
  set cells 0
  set vt_counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] match flavor]} {
      dict incr vt_counts $flavor
    }
  }
  puts "placed cells without taps: $cells"
  dict for {flavor count} $vt_counts {
    puts [format "vt %s: %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  report_hold_cells
}

# cells that hold repair added, which it names hold*, and the delay cells
# before register and macro inputs, named hold_delay*
proc report_hold_cells {} {
  set count 0
  set area 0.0
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      dict incr masters [$master getName]
    }
  }
  puts [format "hold cells: %d, %.1f um2" $count $area]
  dict for {name number} $masters {
    puts "hold cells of $name: $number"
  }
}


# Spares are counted by master at every stage, and each group must still
# hold the whole mix, locked in place, so that a stage that loses, resizes or
# moves a spare stops.
proc report_spares {} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block spare_groups]
  set expected_groups [expr {$property eq "NULL" ? 0 : [$property getValue]}]
  set masters [dict create]
  set groups [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} $name match group kind]} {
      continue
    }
    dict incr masters [[$inst getMaster] getName]
    dict lappend groups $group [list $kind [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not LOCKED"
    }
  }
  set plan [list [list tie $::spare_tie_cell]]
  foreach {kind master count} $::spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend plan [list ${kind}_$index $master]
    }
  }
  dict for {group cells} $groups {
    if {[lsort $cells] ne [lsort $plan]} {
      lappend faults "$group holds [lsort $cells]"
    }
  }
  if {[dict size $groups] != $expected_groups} {
    lappend faults "[dict size $groups] spare groups, expected $expected_groups"
  }
  set count 0
  dict for {master number} $masters {
    incr count $number
  }
  puts "spares: $count cells in [dict size $groups] groups"
  foreach master [lsort [dict keys $masters]] {
    puts "spares of $master: [dict get $masters $master]"
  }
  if {[llength $faults] > 0} {
    error "spare cells lost, changed or moved:\n[join [lrange $faults 0 19] \n]"
  }
}
