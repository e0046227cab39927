# Each register or macro input that misses the hold margin once the tree is
# built gets up to a few delay cells in front of it, the smallest that cover
# the miss at FF. The cells stand at the input pin and drive that input
# alone, so other loads of the same driver keep their timing. An input whose
# setup slack then falls under the margin loses its cells again, and hold
# repair pads whatever is left with buffers.
set block [ord::get_db_block]
set hold_target [expr {$tree_hold_margin + $hold_delay_reserve}]
set delay_masters [lmap entry $hold_delay_cells { lindex $entry 0 }]
set largest [lindex $hold_delay_cells end 1]

# register data and scan inputs, and macro inputs other than the clocks
proc delay_inputs {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set names {SI D}
  } elseif {$master eq $::macro_master} {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {rclk wclk}} {
        lappend names [[$iterm getMTerm] getName]
      }
    }
  } else {
    return {}
  }
  set inputs {}
  foreach name $names {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin] != 1} {
      error "hold delay: no single pin [$inst getName]/$name"
    }
    set box [[$inst findITerm $name] getBBox]
    lappend inputs [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $inputs
}

set added 0
set padded [dict create]
set taken_back 0
unset_dont_use $delay_masters
foreach inst [$block getInsts] {
  foreach input [delay_inputs $inst] {
    lassign $input pin x y
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack >= $hold_target} {
      continue
    }
    set need [expr {min($hold_target - $hold_slack, $hold_delay_chain * $largest)}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set cells {}
    while {$need > 0} {
      set choice [lindex $delay_masters end]
      set delay $largest
      foreach entry $hold_delay_cells {
        if {[lindex $entry 1] >= $need} {
          lassign $entry choice delay
          break
        }
      }
      lappend cells [insert_buffer -buffer_cell $choice -load_pins $pin -buffer_name hold_delay -net_name hold_delay -location $location]
      set need [expr {$need - $delay}]
    }
    if {[get_property $pin slack_max] < $hold_setup_margin && [llength $cells] > 0} {
      remove_buffers [lmap cell $cells { get_name $cell }]
      incr taken_back
      continue
    }
    incr added [llength $cells]
    dict incr padded [expr {[[$inst getMaster] getName] eq $macro_master ? "macro" : "register"}]
  }
}
set_dont_use $delay_masters
dict for {kind count} $padded {
  puts "hold delay cells: $count $kind inputs padded"
}
puts "hold delay cells: $added cells, $taken_back inputs left to hold repair for their setup slack"
