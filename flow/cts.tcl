source flow/common.tcl

read_libraries
read_db $::env(CTS_START)
read_constraints
read_shift_constraints
check_constrained
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# macro clock pins off the tree
# The tree builder gives macros a tree of their own, clocked apart from the
# registers that write and read them, so their clock pins are taken off and
# joined to the register tree once it is built.
set macro_clock_roots {}
foreach inst [macros] {
  set nets {}
  foreach pin {rclk wclk} {
    lappend nets [[[$inst findITerm $pin] getNet] getName]
    [$inst findITerm $pin] disconnect
  }
  if {[llength [lsort -unique $nets]] != 1} {
    error "the clock pins of [$inst getName] are on several nets: $nets"
  }
  dict set macro_clock_roots $inst [lindex $nets 0]
}

# one tree a clock, gated branches included
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# macro clock pins onto the register tree
# The two clock pins of a macro load a leaf as much as about 40 flip-flops do,
# so each macro gets a leaf buffer of its own, driven by the net that drives
# the nearest register leaf of its clock.
set leaves {}
foreach net [$block getNets] {
  set source [driver $net]
  if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set root $net
  while {[set root_source [driver $root]] ne "NULL" && [is_buffer [$root_source getInst]]} {
    set root [[[$root_source getInst] findITerm A] getNet]
  }
  lassign [[$source getInst] getLocation] x y
  lappend leaves [list [$root getName] $net $x $y]
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffer_offset [ord::microns_to_dbu $macro_clock_buffer_offset]
dict for {inst root_name} $macro_clock_roots {
  set box [[$inst findITerm rclk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_root net x y
    if {$leaf_root ne $root_name} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf of the $root_name tree for [$inst getName]"
  }
  set parent [[[[driver $best] getInst] findITerm A] getNet]
  set name "macro_clock_[string map {\\ {} [ _ ] _ . _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {$pin_x - $macro_buffer_offset - [$macro_buffer_master getWidth]}]
  } else {
    set x [expr {$pin_x + $macro_buffer_offset}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %s on %s, beside leaf %s %.1f um away" [$inst getName] $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect

# A clock gate with few registers can be left without a tree, which leaves
# its registers on the gate's own output, so it gets one buffer.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set buffered 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[is_buffer [$iterm getInst]]} {
        set buffered 1
      }
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $gate_buffer -net [$net getName] -buffer_name gate_tree
    puts "clock gate [$inst getName]: $sinks sinks had no tree, one buffer added"
  }
}

detailed_placement

# constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_constraints
read_shift_constraints
check_constrained
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts "after the tree, before repair:"
report_worst_slack -max -digits 1
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1

# delay cells on short paths where the settings name them
if {[llength $hold_delay_cells] > 0} {
  source flow/hold_delay.tcl
}

# setup at ss, then hold at ff with ss loaded
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_hold $tree_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies
check_constrained

report_timing_summary
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
report_design_area
report_cell_usage

report_spares
write_db $::env(BUILD)/5_cts.odb
write_def $::env(BUILD)/5_cts.def
