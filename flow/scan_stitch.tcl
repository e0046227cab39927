set block [ord::get_db_block]
set chain_limit 1100
set core_chains 15

# clock source of a net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[info exists clock_sources($name)]} {
    return $clock_sources($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source [clock_source [[$driver findITerm A] getNet]]
    }
  }
  set clock_sources($name) $source
  return $source
}

# scan flip-flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan stitch: [$inst getName] ($master) is not a scan flip-flop"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed, and chains follow the placement"
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan stitch: [$inst getName] is clocked from '$source', neither clk nor ring_clk"
  }
  dict lappend domains $source $inst
}

# serpentine by location
# Bands run east and west in turn, so that each stretch of a chain links
# neighbours. The band height gives a few flip-flops per band width.
proc serpentine {flops} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set band [expr {max(1, int(2 * sqrt($area / max(1, [llength $flops]))))}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Where the settings ask for it, the flip-flops behind each clock gate form
# one run of the serpentine, and the runs follow the serpentine of their
# centres. A scan link between two gated branches of the tree sees their skew
# and the derates below their common point, and needs hold cells for it.
proc gate_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    lappend centres [list $net [expr {$x / $count}] [expr {$y / $count}]]
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [expr {max(1, [$core dy] / 8)}]
  set keyed {}
  foreach centre $centres {
    lassign $centre net x y
    set row [expr {($y - [$core yMin]) / $band}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $net]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[serpentine [dict get $groups [lindex $item 2]]]
  }
  return $order
}

# chains 0 to 14 cut the clk serpentine into equal runs, chain 15 takes ring_clk
if {$scan_order_by_gate} {
  set core_order [gate_order [dict get $domains clk]]
} else {
  set core_order [serpentine [dict get $domains clk]]
}
set core_count [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [list clk [lrange $core_order $first $last]]
}
lappend chains [list ring_clk [serpentine [dict get $domains ring_clk]]]

# no chain ends on a synchronizer's first stage
# The crossing check allows a first stage to feed only the second, and the
# scan path to a port would be a second reader.
set ordered {}
foreach entry $chains {
  lassign $entry clock flops
  set end [expr {[llength $flops] - 1}]
  if {[string match *stage1_q* [[lindex $flops $end] getName]]} {
    set swap $end
    while {$swap > 0 && [string match *stage1_q* [[lindex $flops $swap] getName]]} {
      incr swap -1
    }
    set tail [lindex $flops $end]
    lset flops $end [lindex $flops $swap]
    lset flops $swap $tail
  }
  lappend ordered [list $clock $flops]
}
set chains $ordered

# stitch scan_in, SI to QN, scan_out
# Each SDFH drives QN, the complement of its stored bit, so every flip-flop
# inverts the shifted data. A chain's parity is its length modulo two: with
# parity 1, scan_out gives the complement of the bit shifted in.
set table [open $::env(BUILD)/scan_chains.tsv w]
puts $table "chain\tclock\tlength\tfirst\tlast\tparity"
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set length [llength $flops]
  if {$length == 0 || $length > $chain_limit} {
    error "scan stitch: chain $index has $length flip-flops, the limit is $chain_limit"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0
  set previous_location [[lindex $flops 0] getLocation]
  foreach inst $flops {
    lassign $previous_location x0 y0
    lassign [$inst getLocation] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous_location [list $x1 $y1]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # scan_out driven by a buffer, the one synthesis left for its constant if there is one
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    } else {
      $iterm disconnect
    }
  }
  if {$buffer eq "NULL"} {
    set last_master [[[lindex $flops end] getMaster] getName]
    set buffer_master [[ord::get_db] findMaster [regsub {^SDFHx[0-9]} $last_master BUFx2]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous

  set parity [expr {$length % 2}]
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $table [join [list $index $clock $length $first $last $parity] \t]
  puts [format "scan stitch: chain %2d %-8s %5d flip-flops, parity %d, %.0f um between flip-flops" $index $clock $length $parity [ord::dbu_to_microns $wire]]
  incr index
}
close $table

# tie cells left without a reader
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set readers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr readers [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$readers == 0} {
    odb::dbInst_destroy $inst
  }
}

puts "scan stitch: [llength $core_order] clk and [llength [dict get $domains ring_clk]] ring_clk flip-flops in [llength $chains] chains"
