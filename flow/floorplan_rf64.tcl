source flow/common.tcl

read_lefs
read_libraries
read_verilog $::env(FLOORPLAN_NETLIST)
link_design wdu
if {$keep_logic} {
  set_opt_config -keep_logic 1
}

# outline
set core_south [expr {$die_south + $core_margin}]
set die_area [list 0 $die_south $die_width [expr {$die_south + $die_height}]]
set core_area [list $core_margin $core_south [expr {$core_margin + $core_width}] [expr {$core_south + $core_height}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# Tracks count from the die's south edge and horizontal straps from the
# core's, so a raised edge takes their offsets back by the rise. Every track
# and strap then stays where revision A has it, and so do the pins on them.
proc raised_offset {offset pitch} {
  set steps [expr {max(0, int(ceil(($::die_south - $offset) / $pitch - 1e-6)))}]
  format %.3f [expr {$offset + $steps * $pitch - $::die_south}]
}

# tracks keep the kit's offsets from the origin
foreach row $tracks {
  lassign $row layer x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset [raised_offset $y_offset $y_pitch] -y_pitch $y_pitch
}

# pins
source $::env(PIN_FILE)

# macros
# Each slice is a facing pair of columns, bank 0 mirrored on the west and
# bank 1 on the east, with their pins on a shared channel, at revision A's
# places. Slices run west to east, header first, and the pairs fill the core
# width with equal channels. A column holds the lower half of a slice on the
# south core edge and the upper half above it (slice_columns), or the upper
# halves stand in a second row above a band of cells (two_rows).
set macro_master_object [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$macro_master_object getWidth]]
set channel [expr {($core_width - 10 * $macro_width) / 5}]
switch $macro_arrangement {
  slice_columns {
    set upper_rise $macro_stack_pitch
  }
  two_rows {
    set upper_rise [expr {$macro_stack_pitch + $macro_row_band}]
  }
  default {
    error "unknown macro arrangement $macro_arrangement"
  }
}

# The lower row stands on the south core edge, or on the first M4 track
# above it where the edge has risen by part of a track pitch, so that the
# macro pins stay on the tracks. The upper row rises by whole M4 pitches.
lassign [lsearch -index 0 -inline $tracks M4] layer x_offset x_pitch y_offset m4_pitch
set macro_y [expr {$core_south + [raised_offset 0 $m4_pitch]}]
set steps [expr {$upper_rise / $m4_pitch}]
if {abs($steps - round($steps)) > 1e-6} {
  error "the upper macros rise by $upper_rise um, not a whole number of M4 pitches"
}
foreach inst [macros] {
  set name [$inst getName]
  lassign [macro_place_key $inst] bank slice half
  if {$half eq ""} {
    error "cannot tell the half of $name"
  }
  set x [expr {$core_margin + $slice * (2 * $macro_width + $channel) + $bank * ($macro_width + $channel)}]
  set y [expr {$macro_y + $half * $upper_rise}]
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "macro %s slice %d bank %d half %d at %.3f %.3f %s" $name $slice $bank $half $x $y $orientation]
}
check_macros

# Cells keep a strip beside each macro's pin edge free, so that the pins'
# wires fan out on the lower layers there before they meet cell pins.
if {$macro_pin_keepout > 0} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $macro_halo]
  set keepout [ord::microns_to_dbu $macro_pin_keepout]
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMax] + $halo}]
      set x1 [expr {$x0 + $keepout}]
    } else {
      set x1 [expr {[$box xMin] - $halo}]
      set x0 [expr {$x1 - $keepout}]
    }
    set blockage [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
    $blockage setSoft
  }
}

# The channels between the facing columns are kept from the global
# placement from the core edge up to a height above the upper macros' lower
# edge, so that logic that joins two channels is placed higher, where it can
# cross on every horizontal layer, and not beside the macros' pin rows, where
# only M6 crosses the macros. Repair, hold and tie cells may still be
# legalized in the kept part.
if {$macro_channel_keepout ne ""} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $macro_halo]
  set pairs [dict create]
  foreach inst [macros] {
    dict lappend pairs [lindex [macro_place_key $inst] 1] $inst
  }
  dict for {slice insts} $pairs {
    set west {}
    set east {}
    set bottoms {}
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "MY"} {
        lappend west [expr {[$box xMax] + $halo}]
      } else {
        lappend east [expr {[$box xMin] - $halo}]
      }
      lappend bottoms [$box yMin]
    }
    set top [expr {[tcl::mathfunc::max {*}$bottoms] + [ord::microns_to_dbu $macro_channel_keepout]}]
    set blockage [odb::dbBlockage_create $block [tcl::mathfunc::max {*}$west] [expr {[tcl::mathfunc::min {*}$bottoms] - $halo}] \
      [tcl::mathfunc::min {*}$east] $top]
    $blockage setSoft
  }
}

# taps
# Row pieces narrower than the minimum width beside a macro would get no tap,
# so tapcell removes them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict set m6_strap offset [raised_offset [dict get $m6_strap offset] [dict get $m6_strap pitch]]
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via array breaks the V6 cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# straps over each macro carry its 1.5 mW from the M6 straps down to its M4 pins
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
  -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
  -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# scan flops, unless the netlist has them already
if {$::env(SCAN_SWAP) ne ""} {
  source $::env(SCAN_SWAP)
  global_connect
}

# The swap replaces instances, which drops constraints naming their pins, so
# the constraints are read after it.
read_constraints
check_constrained
check_supplies
report_design_area
write_db $::env(BUILD)/1_floorplan.odb
