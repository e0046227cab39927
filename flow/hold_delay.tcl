# Each register or macro input that misses the hold margin once the tree is
# built gets up to a few delay cells in front of it, the smallest that cover
# the miss at FF, where its setup slack covers their delay at SS. Hold repair
# then pads whatever is left with buffers. The cells sit on that input's
# branch alone, so other loads of the same driver keep their timing.
set block [ord::get_db_block]
set hold_target [expr {$tree_hold_margin + $hold_delay_reserve}]
set delay_masters [lmap entry $hold_delay_cells { lindex $entry 0 }]
set largest [lindex $hold_delay_cells end 1]

proc delay_inputs {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [get_pins [list "[$inst getName]/SI" "[$inst getName]/D"]]
  }
  if {$master eq $::macro_master} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [list [$inst getName]]]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    return $inputs
  }
  return {}
}

set added 0
set padded [dict create]
set short 0
unset_dont_use $delay_masters
foreach inst [$block getInsts] {
  foreach pin [delay_inputs $inst] {
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack >= $hold_target} {
      continue
    }
    set need [expr {min($hold_target - $hold_slack, $hold_delay_chain * $largest)}]
    if {[get_property $pin slack_max] < $hold_setup_margin + $hold_delay_setup_factor * $need} {
      incr short
      continue
    }
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    while {$need > 0} {
      set choice [lindex $delay_masters end]
      set delay $largest
      foreach entry $hold_delay_cells {
        if {[lindex $entry 1] >= $need} {
          lassign $entry choice delay
          break
        }
      }
      insert_buffer -buffer_cell $choice -load_pins $pin -buffer_name hold_delay -net_name hold_delay -location $location
      set need [expr {$need - $delay}]
      incr added
    }
    dict incr padded [expr {[[$inst getMaster] getName] eq $macro_master ? "macro" : "register"}]
  }
}
set_dont_use $delay_masters
dict for {kind count} $padded {
  puts "hold delay cells: $count $kind inputs padded"
}
puts "hold delay cells: $added cells, $short inputs that miss hold left to hold repair for their setup slack"
