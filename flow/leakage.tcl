source flow/common.tcl

read_libraries {ss ff tt}
read_db $::env(BUILD)/4_place.odb
read_constraints
read_shift_constraints
check_constrained
set_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# cells that may move: logic and flip-flops in the low-Vt flavor; the clock
# network, the spares, ties, taps and fill keep theirs
proc candidates {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    if {![regexp {^(.+)_ASAP7_75t_L$} [$master getName] match base] || [string match ICG* $base]} {
      continue
    }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend found [list [$inst getName] $base]
    }
  }
  return $found
}

# A flip-flop is judged by its data and scan pins and its output, since its
# clock pin reads a slack of the clock network and not of a data path.
proc worst_cell_slack {name} {
  set cell [get_cells [list $name]]
  if {[llength $cell] != 1} {
    error "leakage: no single cell $name"
  }
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_summary {label} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] match flavor]} {
      dict incr counts $flavor
    }
  }
  puts [format "leakage %s: setup at ss %.1f ps, cells L %d R %d SL %d" $label \
    [worst_slack -max -corner ss] [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}

puts "before the recovery:"
report_power -corner tt
report_power -corner ss
vt_summary before

# rounds of falling slack
# The scan flip-flops are barred from repairs, which must not add them, but
# a flip-flop may change its flavor here. Every path is held to the margin,
# or to the worst slack before the stage where that is lower, and a cell
# once taken back stays.
unset_dont_use [get_lib_cells */SDFH*_R]
set margin [expr {min($leakage_setup_margin, [worst_slack -max])}]
set moved [dict create]
set kept [dict create]
foreach bound $leakage_rounds {
  set round {}
  foreach candidate [candidates] {
    lassign $candidate name base
    if {![dict exists $kept $name] && [worst_cell_slack $name] > $bound} {
      lappend round [list $name $base]
    }
  }
  foreach entry $round {
    lassign $entry name base
    replace_cell [get_cells [list $name]] ${base}_ASAP7_75t_R
    dict set moved $name $base
  }

  # cells on a path under the margin, or loading one of its nets, go back
  set taken_back 0
  while {1} {
    set back {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 \
      -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set name [[$load getInst] getName]
          if {[dict exists $moved $name] && $name ni $back} {
            lappend back $name
          }
        }
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      replace_cell [get_cells [list $name]] [dict get $moved $name]_ASAP7_75t_L
      dict unset moved $name
      dict set kept $name 1
    }
    incr taken_back [llength $back]
  }
  puts [format "leakage round over %d ps: %d cells moved, %d taken back" $bound [llength $round] $taken_back]
}

set_dont_use $dont_use_cells

puts "after the recovery:"
report_power -corner tt
report_power -corner ss
vt_summary after
puts "leakage recovery: [dict size $moved] cells moved to the regular flavor"
if {[worst_slack -max] < $margin && [dict size $moved] > 0} {
  error "setup is under the margin after the recovery"
}

report_timing_summary
report_cell_counts
report_spares
write_db $::env(BUILD)/4_leakage.odb
