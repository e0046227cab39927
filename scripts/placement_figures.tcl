source flow/common.tcl

if {![file readable $::env(FIGURES_DB)]} {
  error "placement figures: cannot read $::env(FIGURES_DB)"
}
# a routed layout is timed with its tree and extracted parasitics
set spef [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : ""}]
read_libraries
read_db $::env(FIGURES_DB)
set ::clock_tree_built [expr {$spef ne ""}]
read_constraints
if {$spef ne ""} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# macro buses
# A write net is one on a macro's data, mask, address or enable input, a read
# net one on its data output. Each net counts once.
set write_nets {}
set read_nets {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(wdata_in|wmask_in|waddr_in|wen_in|raddr_in|ren_in)} $pin]} {
      dict set write_nets [$net getName] $net
    } elseif {[string match rdata_out* $pin]} {
      dict set read_nets [$net getName] $net
    }
  }
}
foreach {kind nets} [list write $write_nets read $read_nets] {
  set total 0.0
  dict for {name net} $nets {
    set total [expr {$total + [half_perimeter $net]}]
  }
  puts [format "figures.bus %s nets %d half_perimeter %.0f um" $kind [dict size $nets] $total]
}
set total 0.0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set total [expr {$total + [half_perimeter $net]}]
  }
}
puts [format "figures.wire all_signal_nets half_perimeter %.0f um" $total]

# worst setup slack at SS by interface, mode func
foreach {interface options} {
  intake_in {-from quad_*}
  quad_ready_out {-to quad_ready}
  feedback_in {-from fb_*}
  descriptor_out {-to desc_*}
  desc_ready_in {-from desc_ready}
  lane_out {-to lane_*}
  lane_ready_in {-from lane_ready}
} {
  lassign $options option pattern
  set direction [expr {$option eq "-from" ? "input" : "output"}]
  set ports [get_ports -filter "direction == $direction" $pattern]
  set paths [find_timing_paths -path_delay max -corner ss $option $ports -group_path_count 1]
  if {[llength $paths] == 0} {
    error "placement figures: no path for $interface"
  }
  puts [format "figures.port %s slack %.1f ps at %s" $interface [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
puts [format "figures.setup worst %.1f ps tns %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]

# global route of the placed design at the flow's layer adjustment
if {$spef ne ""} {
  exit
}
set_layers
global_route -congestion_report_file $::env(FIGURES_CONGESTION) -allow_congestion -verbose
