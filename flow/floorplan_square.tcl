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

# tracks keep the kit's offsets from the origin
foreach row $tracks {
  lassign $row layer x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# pins
source $::env(PIN_FILE)

# macros
# Two rows of five, each row two facing pairs and a fifth macro whose pins
# face the east band. Bank 0 stands MY and bank 1 R0 in a pair of one slice,
# or the lower slice MY in a pair of one bank. slice_rows pairs the banks of
# a slice, as revision A does, which shares each slice's write buses;
# bank_rows puts bank 0 in the north row and bank 1 in the south, in the
# order of the lane data on the east edge; centre_rows is slice_rows with
# both rows back to back in the middle of the core and the logic around them.
set macro_master_object [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$macro_master_object getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master_object getHeight]]

# places along a row, west to east: pair, pair, single
# Each macro stands at revision A's offset to the site grid and the M1 and
# M3 tracks (x a multiple of 0.216 um, or 0.064 um past one for R0), where
# the router reached every pin. At other offsets it left hundreds of spacing
# faults at the pins. Each place is rounded up, so that no channel or gap
# comes out narrower than set.
set orientations {MY R0 MY R0 MY}
set macro_step 0.216
proc macro_x {x orientation} {
  set phase [expr {$orientation eq "R0" ? 0.064 : 0.0}]
  expr {ceil(($x - $phase) / $::macro_step - 1e-6) * $::macro_step + $phase}
}
set gap [expr {2 * $macro_halo}]
set places [list [macro_x [expr {$core_margin + $macro_west_band}] MY]]
foreach step [list $macro_channel $gap $macro_channel $gap] orientation [lrange $orientations 1 end] {
  lappend places [macro_x [expr {[lindex $places end] + $macro_width + $step}] $orientation]
}

# Rows stand on M4 tracks, so that the macro pins are on them.
lassign [lsearch -index 0 -inline $tracks M4] layer x_offset x_pitch y_offset m4_pitch
set core_north [expr {$core_south + $core_height}]
set core_middle [expr {$core_south + $core_height / 2}]
switch $macro_arrangement {
  slice_rows - bank_rows {
    set north_y [expr {floor(($core_north - $macro_height) / $m4_pitch) * $m4_pitch}]
    set south_y $core_south
  }
  centre_rows {
    set north_y [expr {ceil(($core_middle + $macro_halo) / $m4_pitch) * $m4_pitch}]
    set south_y [expr {floor(($core_middle - $macro_halo - $macro_height) / $m4_pitch) * $m4_pitch}]
  }
  default {
    error "unknown macro arrangement $macro_arrangement"
  }
}

# bank and slice at each place, north row then south row
if {$macro_arrangement eq "bank_rows"} {
  set rows {
    {{0 0} {0 1} {0 2} {0 3} {0 4}}
    {{1 0} {1 1} {1 2} {1 3} {1 4}}
  }
} else {
  set rows {
    {{0 0} {1 0} {0 1} {1 1} {0 2}}
    {{0 3} {1 3} {0 4} {1 4} {1 2}}
  }
}

foreach inst [macros] {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\].*g_slice\\?\[(\d+)\\?\]} $name match bank slice]} {
    error "cannot tell bank and slice of $name"
  }
  foreach row $rows y [list $north_y $south_y] {
    set place [lsearch -exact $row [list $bank $slice]]
    if {$place >= 0} {
      break
    }
  }
  set x [lindex $places $place]
  set orientation [lindex $orientations $place]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "macro %s slice %d bank %d at %.3f %.3f %s" $name $slice $bank $x $y $orientation]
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
