# ----------------------------------------------------------------------------
# clock_balance.tcl    Group balancing of the core clock after the tree
# ----------------------------------------------------------------------------
#
# The tree builder balances each clock gate's own subtree well (its registers
# lie within 0.43 ns of each other at ss), but not the gates against each
# other: in run J the gates' clock pins arrived between 3.13 ns (the engine's
# largest gates) and 5.41 ns (small west gates, behind chains of delay
# buffers), and the core's sinks between 4.15 and 6.25 ns at placement.
#
# balance_clock_groups measures each group of sinks and moves it towards one
# target arrival. A group is the sinks behind one clock gate, or, for
# registers and SRAM pins that no gate drives, the sinks of one leaf buffer.
# Its entry pin is the gate's clock pin or the leaf buffer's input. A group
# that is late loses delay buffers from the chain that feeds its entry pin
# alone; a group that is early gets buffers in front of its entry pin. The
# target is the latest arrival that every group can still reach by losing
# the delay buffers it owns. Arrivals are the late arrivals of the rising
# edge at ss with the parasitics of the caller, so the caller loads the slow
# corner and estimates parasitics before each call.

set balance_buffer      sky130_fd_sc_hd__clkbuf_2
set balance_step_ns     0.22
set balance_insert_ns   0.16
set balance_rounds      6

proc balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

proc balance_is_gate {inst} {
  string match *sdlclkp* [[$inst getMaster] getName]
}

proc balance_is_buffer {inst} {
  string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]
}

# A sink's group: the buffer or clock gate that drives it. A driver whose
# loads are all sinks is entered at its input; one that also drives other
# buffers or gates is entered at its sink pins, so that a change reaches
# only its own sinks. Returns {key entry_iterm}, where the entry is the
# driver's input or the sink's own clock pin, or nothing for a sink that the
# root gate, a mux or a port drives.
proc balance_group_of {sink_iterm root_names} {
  set driver [balance_driver $sink_iterm]
  if {$driver eq ""} {
    return ""
  }
  set leaf [$driver getInst]
  if {!([balance_is_buffer $leaf] || ([balance_is_gate $leaf] && [$leaf getName] ni $root_names))} {
    return ""
  }
  foreach load [[$driver getNet] getITerms] {
    if {[$load isInputSignal]} {
      set inst [$load getInst]
      # The tree builder's dummy loads (clkload*) drive nothing
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {[balance_is_buffer $inst] || [balance_is_gate $inst]} {
        return [list [$leaf getName]/sinks $sink_iterm]
      }
    }
  }
  return [list [$leaf getName] [balance_input $leaf]]
}

# Delay and balance buffers on the path from the entry pin up to the root,
# nearest first
proc balance_path {entry} {
  set chain {}
  set pin $entry
  while {1} {
    set up [balance_driver $pin]
    if {$up eq ""} {
      break
    }
    set inst [$up getInst]
    if {![balance_is_buffer $inst] && !([balance_is_gate $inst] && [$inst getName] ni $::balance_roots)} {
      break
    }
    if {[regexp {^(delaybuf_|clkbalance_)} [$inst getName]]} {
      lappend chain [$inst getName]
    }
    set pin [balance_input $inst]
    if {$pin eq ""} {
      break
    }
  }
  return $chain
}

# The named input of the cell that drives a sink pin, as a timing pin
proc balance_sta_input {sink_pin input_name} {
  set driver [get_pins -of_objects [get_nets -of_objects $sink_pin] -filter "direction==output"]
  foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
    if {[get_property $candidate lib_pin_name] eq $input_name} {
      return $candidate
    }
  }
  error "clock balance: no input $input_name on the driver of [get_full_name $sink_pin]"
}

proc balance_measure {clock root_names} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks {}
    foreach c [get_property $pin clocks] {
      lappend clocks [get_property $c full_name]
    }
    if {$clocks ne [list $clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set group [balance_group_of $iterm $root_names]
    if {$group eq ""} {
      # Driven straight by a gate, a mux or a port: nothing to move
      continue
    }
    lassign $group key entry
    set arrival [get_property $pin arrival_max_rise]
    if {[string match */sinks $key]} {
      dict lappend groups $key entries $entry
      dict lappend groups $key pins $pin
    } elseif {![dict exists $groups $key]} {
      dict lappend groups $key entries $entry
      dict lappend groups $key pins [balance_sta_input $pin [[$entry getMTerm] getName]]
    }
    dict lappend groups $key arrivals $arrival
  }
  return $groups
}

proc balance_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc balance_report {groups label} {
  set low 1e9
  set high -1e9
  dict for {key info} $groups {
    foreach a [dict get $info arrivals] {
      set low [expr {min($low, $a)}]
      set high [expr {max($high, $a)}]
    }
  }
  puts [format "clock balance %s: %d groups, sinks %.3f to %.3f ns, spread %.3f ns" \
          $label [dict size $groups] $low $high [expr {$high - $low}]]
}

proc balance_clock_groups {clock root_names} {
  global balance_buffer balance_step_ns balance_insert_ns balance_rounds
  set ::balance_roots $root_names
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inserted 0
  set removed 0
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    set groups [balance_measure $clock $root_names]
    balance_report $groups "round $round"

    # Target: the latest arrival that each group can reach by losing every
    # delay buffer on its path
    set target -1e9
    set paths [dict create]
    dict for {key info} $groups {
      set mean [balance_mean [dict get $info arrivals]]
      set path [balance_path [lindex [dict get $info entries] 0]]
      dict set groups $key mean $mean
      dict set paths $key $path
      set target [expr {max($target, $mean - [llength $path] * $balance_step_ns)}]
    }
    set excess [dict create]
    set below [dict create]
    set level [dict create]
    dict for {key info} $groups {
      dict set excess $key [expr {[dict get $info mean] - $target}]
      # Groups under each buffer, and each buffer's depth from the root
      set path [dict get $paths $key]
      set depth [llength $path]
      foreach name $path {
        dict lappend below $name $key
        dict set level $name $depth
        incr depth -1
      }
    }
    puts [format "clock balance round %d: target %.3f ns" $round $target]

    # Removal, from the root down: a buffer goes when the median group under
    # it is late by at least three quarters of a step; the groups that it
    # leaves early get buffers of their own below
    set gone {}
    foreach name [lsort -command [list apply {{level a b} {
                    expr {[dict get $level $a] - [dict get $level $b]}}} $level] [dict keys $below]] {
      set late {}
      foreach key [dict get $below $name] {
        lappend late [dict get $excess $key]
      }
      set late [lsort -real $late]
      set median [lindex $late [expr {[llength $late] / 2}]]
      if {$median >= 0.75 * $balance_step_ns} {
        lappend gone $name
        foreach key [dict get $below $name] {
          dict set excess $key [expr {[dict get $excess $key] - $balance_step_ns}]
        }
      }
    }
    if {[llength $gone] > 0} {
      remove_buffers {*}$gone
      incr removed [llength $gone]
    }

    # Insertion, damped to two thirds of the estimate
    set changes [llength $gone]
    dict for {key info} $groups {
      set steps [expr {int(round(-0.67 * [dict get $excess $key] / $balance_insert_ns))}]
      if {$steps <= 0} {
        continue
      }
      set entries [dict get $info entries]
      set first [lindex $entries 0]
      set inst [$first getInst]
      set location [$inst getLocation]
      set x [expr {[lindex $location 0] / double($micron)}]
      set y [expr {[lindex $location 1] / double($micron)}]
      set pins [dict get $info pins]
      # A buffer that drives sinks itself, or an SRAM's clock pin, is larger
      set cell $balance_buffer
      if {[llength $entries] > 1 || [[$inst getMaster] isBlock]} {
        set cell sky130_fd_sc_hd__clkbuf_8
      }
      for {set k 0} {$k < $steps} {incr k} {
        set name [format "clkbalance_%d" $inserted]
        set before [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] \
          -load_pins $pins -buffer_name $name -net_name ${name}_net -location [list $x $y]
        incr inserted
        if {[get_full_name [get_nets -of_objects [lindex $pins 0]]] eq $before} {
          error "clock balance: $name did not take the loads of $key"
        }
      }
      incr changes
    }
    puts "clock balance round $round: $changes changes, $inserted buffers inserted and $removed removed so far"
    estimate_parasitics -placement
    if {$changes == 0} {
      break
    }
  }
  set groups [balance_measure $clock $root_names]
  balance_report $groups "final"
  set result {}
  dict for {key info} $groups {
    lappend result [list [balance_mean [dict get $info arrivals]] $key]
  }
  foreach item [lsort -real -index 0 $result] {
    puts [format "clock balance group %.3f %s" {*}$item]
  }
}
