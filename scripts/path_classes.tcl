source flow/common.tcl

set spef ""
if {[info exists ::env(CLASS_SPEF)]} {
  set spef $::env(CLASS_SPEF)
}
foreach file [list $::env(CLASS_DB) $spef] {
  if {$file ne "" && ![file readable $file]} {
    error "path classes: cannot read $file"
  }
}

read_libraries
read_db $::env(CLASS_DB)

# clock tree
# Before the tree is built the clock ports drive registers and clock gates
# directly, and after it they drive a root buffer only.
set block [ord::get_db_block]
set unbuffered 0
foreach port {clk ring_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "path classes: no net on the clock port $port"
  }
  foreach iterm [[$term getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr unbuffered
    }
  }
}
set ::clock_tree_built [expr {$unbuffered == 0}]
puts "clock_tree [expr {$::clock_tree_built ? "built" : "none"}] unbuffered_clock_loads $unbuffered"

read_constraints
if {[sta::unit_scale time] != 1e-12} {
  error "path classes: the time unit is not 1 ps"
}

# parasitics
if {$spef ne ""} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  puts "parasitics spef $spef"
} else {
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
  puts "parasitics placement_estimate"
}

# endpoint and startpoint sets
set flop_clocks {}
set flop_data {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] ne $macro_master} {
    lappend flop_clocks $pin
    lappend flop_data {*}[get_pins -of_objects $cell -filter "name == D"]
  }
}
set macro_inputs {}
set macro_clocks {}
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend macro_clocks $pin
    } elseif {[get_property $pin name] ni {rclk wclk}} {
      lappend macro_inputs $pin
    }
  }
}
set gate_enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  lappend gate_enables {*}[get_pins -of_objects $cell -filter "name == ENA || name == SE"]
}
# The scan ports and the resets have only a delay bound in this mode, so they
# are left out. The ring ports are on ring_clk and get classes of their own.
set data_inputs {}
set ring_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk scan_en rst_n ring_rst_n} || [string match scan_in* $name]} {
    continue
  }
  if {[string match ring_* $name]} {
    lappend ring_inputs $port
  } else {
    lappend data_inputs $port
  }
}
set data_outputs {}
set ring_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match scan_out* $name]} {
    continue
  }
  if {[string match ring_* $name]} {
    lappend ring_outputs $port
  } else {
    lappend data_outputs $port
  }
}
foreach {label pins} [list "flip-flop clock pins" $flop_clocks "macro inputs" $macro_inputs "macro clock pins" $macro_clocks \
  "clock gate enables" $gate_enables "data inputs" $data_inputs "ring inputs" $ring_inputs "data outputs" $data_outputs \
  "ring outputs" $ring_outputs] {
  if {[llength $pins] == 0} {
    error "path classes: no $label found"
  }
}

# Paths into the macros, out of them and to the clock gates are each a class
# of their own, so the port and register classes end at flip-flop D pins and
# start at flip-flop clock pins only.
set classes [list \
  input_to_reg [list -from $data_inputs -to $flop_data] \
  reg_to_reg [list -from $flop_clocks -to $flop_data] \
  reg_to_output [list -from $flop_clocks -to $data_outputs] \
  into_sram [list -to $macro_inputs] \
  out_of_sram [list -from $macro_clocks] \
  clock_gate [list -to $gate_enables] \
  ring_input [list -from $ring_inputs] \
  ring_output [list -to $ring_outputs]]

proc number {value what} {
  if {![string is double -strict $value] || $value != $value || abs($value) > 1e6} {
    error "path classes: $what is unreadable ($value)"
  }
  return $value
}

# a register launch is shown from its clock pin
proc launch {end} {
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    return $start
  }
  set clock_pins [get_pins -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    error "path classes: [get_full_name $start] has [llength $clock_pins] clock pins"
  }
  return $clock_pins
}

# The clock pin is not a point of the data path, so its time at ss is read
# from the path's own report.
proc launch_time {end} {
  set pin [launch $end]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [number [get_property [lindex [get_property $end points] 0] arrival] "arrival at $name"]
  }
  with_output_to_variable text [list report_checks -path_delay max -corner ss -from $pin \
    -to [get_property $end endpoint] -format full_clock_expanded -digits 3]
  foreach line [split $text \n] {
    if {[string first " ^ $name (" $line] >= 0} {
      return [number [lindex $line 1] "arrival at $name"]
    }
  }
  error "path classes: no rising clock at $name in its path report:\n$text"
}

# The wire share is the net delay over the time from the launching clock pin
# or input port to the endpoint. The launching cell's own arc counts in that
# time but not in the depth.
proc measure {end} {
  set origin [launch_time $end]
  set logic 0
  set cells 0
  set wire 0.0
  set hold_buffers 0
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [number [get_property $point arrival] "arrival at [get_full_name $pin]"]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell [get_property $pin instance]
        if {[get_property $previous is_port] || [get_property $previous instance] ne $cell} {
          error "path classes: the cell arc to [get_full_name $pin] starts at [get_full_name $previous]"
        }
        incr cells
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
          incr logic
        }
        if {[string match hold* [get_property $cell name]]} {
          incr hold_buffers
          set hold_delay [expr {$hold_delay + $delay}]
        }
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set span [expr {$previous_arrival - $origin}]
  if {$span <= 0} {
    error "path classes: no data delay from [get_full_name [launch $end]]"
  }
  format "slack %.1f ps depth %d/%d wire %.1f%% hold_buffers %d (%.1f ps)" [number [get_property $end slack] slack] \
    $logic $cells [expr {100.0 * $wire / $span}] $hold_buffers $hold_delay
}

# classes at ss, mode func
# The failing count is checked against its limit, so that a cut-off list is
# never read as the whole.
set failing_limit 200000
foreach {class options} $classes {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -sort_by_slack {*}$options]
  if {[llength $ends] == 0} {
    if {$class eq "clock_gate"} {
      puts "class $class none"
      continue
    }
    error "path classes: no path in class $class"
  }
  set failing [find_timing_paths -path_delay max -corner ss -group_path_count $failing_limit -endpoint_path_count 1 \
    -slack_max 0 {*}$options]
  if {[llength $failing] >= $failing_limit} {
    error "path classes: $class has $failing_limit or more failing endpoints"
  }
  set count 0
  set total 0.0
  foreach end $failing {
    set slack [number [get_property $end slack] slack]
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
  }
  set worst [lindex $ends 0]
  puts [format "class %s %s failing %d tns %.1f ps from %s to %s" $class [measure $worst] $count $total \
    [get_full_name [launch $worst]] [get_full_name [get_property $worst endpoint]]]
  set rank 0
  foreach end [lrange $ends 0 4] {
    puts [format "  %s path %d slack %.1f ps from %s to %s" $class [incr rank] [number [get_property $end slack] slack] \
      [get_full_name [launch $end]] [get_full_name [get_property $end endpoint]]]
  }
}
