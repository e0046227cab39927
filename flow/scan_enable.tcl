set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]

# The tree hangs from the port's buffer, where the port has one.
set trunk_start NULL
set port_loads [lmap iterm [$enable_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set trunk_start [[lindex $port_loads 0] getInst]
  set enable_net [[$trunk_start findITerm Y] getNet]
}

proc enable_item {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Groups of at most $limit items, each within a half-perimeter of $span,
# cut at the median across the longer side of the bounding box.
proc split_by_location {items limit span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]
}

proc enable_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# every pin that the enable reaches, flip-flops and clock gates alike
# Timing-driven global placement buffers the enable for its own estimate, so
# those buffers and inverters are collected, to be taken out.
proc enable_fanout {net inverted} {
  global old_cells old_nets sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend old_cells $inst
      set output [[$inst findITerm Y] getNet]
      lappend old_nets $output
      enable_fanout $output [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDFH|ICG)} $master]} {
      if {$inverted} {
        error "scan enable: [$inst getName]/SE takes the enable inverted"
      }
      lappend sinks $iterm
    } else {
      error "scan enable: [$inst getName]/[[$iterm getMTerm] getName] is not a scan or gate enable"
    }
  }
}
set old_cells {}
set old_nets {}
set sinks {}
enable_fanout $enable_net 0
if {[llength $sinks] == 0} {
  error "scan enable: scan_en reaches no enable pin"
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
foreach iterm $sinks {
  $iterm connect $enable_net
}
puts "scan enable: [llength $old_cells] buffers and inverters of the placement estimate taken out"
set sinks [lmap iterm $sinks { enable_item $iterm }]
set sink_count [llength $sinks]

# leaves, then branches, each level grouped by location
# Chains are stitched along a serpentine of the placement, so a leaf holds
# neighbouring links of one or two chains.
set level 0
set items $sinks
set limit $scan_enable_leaf_fanout
set span [ord::microns_to_dbu $scan_enable_leaf_span]
set buffers 0
while {[llength $items] > $scan_enable_branch_fanout || $level == 0} {
  set master [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_branch_buffer}]
  set next {}
  set index 0
  foreach group [split_by_location $items $limit $span] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [enable_buffer scan_enable_level${level}_$index $master $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach item $group {
      set iterm [lindex $item 2]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend next [enable_item [$buffer findITerm A]]
    incr index
    incr buffers
  }
  puts "scan enable: level $level, $index buffers for [llength $items] loads"
  set items $next
  incr level
  set limit $scan_enable_branch_fanout
  # the span doubles a level, so that the levels always converge
  set span [ord::microns_to_dbu [expr {$scan_enable_branch_span * 2 ** ($level - 1)}]]
}

# trunk from the west pin to the middle of the top branches
# Without a port buffer, its first buffer stands at the pin, so that the port
# drives one input.
if {$trunk_start ne "NULL"} {
  lassign [$trunk_start getLocation] start_x start_y
  set first_step 1
} else {
  set pin_box [$enable_port getBBox]
  set start_x [expr {[$pin_box xMax] + [ord::microns_to_dbu $scan_enable_pin_offset]}]
  set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set first_step 0
}
set end_x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items]))}]
set end_y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set steps [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $scan_enable_trunk_step])))}]
set driver $enable_net
for {set step $first_step} {$step < $steps} {incr step} {
  # along x first, then y
  set along [expr {double($step) * $length / $steps}]
  set run_x [expr {abs($end_x - $start_x)}]
  if {$along <= $run_x} {
    set x [expr {$start_x + ($end_x >= $start_x ? 1 : -1) * round($along)}]
    set y $start_y
  } else {
    set x $end_x
    set y [expr {$start_y + ($end_y >= $start_y ? 1 : -1) * round($along - $run_x)}]
  }
  set buffer [enable_buffer scan_enable_trunk_$step $scan_enable_trunk_buffer $x $y]
  [$buffer findITerm A] connect $driver
  set driver [[$buffer findITerm Y] getNet]
  incr buffers
}
foreach item $items {
  [lindex $item 2] connect $driver
}
global_connect

set enable_nets [expr {$buffers + 1}]
puts [format "scan enable: %d enable pins, %d buffers in %d levels and a trunk of %d over %.1f um" \
  $sink_count $buffers $level $steps [ord::dbu_to_microns $length]]
