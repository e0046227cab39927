# Each port's buffer is placed at the point of the core nearest its pin,
# spread over the first rows inside the edge, and legalized there, so that
# the port nets stay short and the port registers are drawn to the edge.
# The buffers are locked through the incremental global placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [ord::microns_to_dbu $site_width]
set row_step [ord::microns_to_dbu $row_height]
set port_buffers {}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set depth [expr {$index % $port_buffer_rows}]
  set width [[$buffer getMaster] getWidth]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$core yMax]} {
    set y [expr {[$core yMax] - ($depth + 1) * $row_step}]
  } elseif {$x <= [$core xMin]} {
    set x [expr {[$core xMin] + $depth * 4 * $site_step}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_step)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_step * $site_step}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  incr index
}
detailed_placement
foreach buffer $port_buffers {
  $buffer setPlacementStatus LOCKED
}
puts "port buffers: [llength $port_buffers] placed at their pins"
