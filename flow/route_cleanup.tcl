# ----------------------------------------------------------------------------
# route_cleanup.tcl    Detailed routing again where violations remain
# ----------------------------------------------------------------------------
#
# The repair round's second detailed route can end with shorts that its last
# iterations no longer move (run M: 486 on met1 to met4 after the antenna
# diodes). A new detailed_route on the routed block starts again from wide
# search windows around each violation and keeps every clean wire. Fillers
# are taken out first and put back last. With no violation left the stage
# only copies the database.

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_timing_views
read_db $out/5_4_antenna.odb
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set count [string trim [exec sh -c "grep -c '^violation type' $reports/5_4_antenna_drc.rpt || true"]]
puts "route cleanup: $count violations in the antenna stage's report"

# The router can stop with DRT-1231 on a pin that it reached before (a flop's
# RESET_B in run R's clean-up, after the antenna stage had routed its net).
# As in the antenna stage, that pin's cell then loses the wires of its nets,
# and the route starts again, up to four times. The pins are read from the
# part of the stage's log that the attempt wrote before it stopped.
proc cleanup_route {drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set mark [file size $::env(STAGE_LOG)]
    if {![catch {detailed_route -output_drc $drc -droute_end_iter 30 -verbose 1} message]} {
      return
    }
    if {$attempt == 4 || ![string match *DRT-1231* $message]} {
      error "route cleanup: detailed_route stopped: $message"
    }
    set file [open $::env(STAGE_LOG)]
    seek $file $mark
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    set cells {}
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "route cleanup: DRT-1231 on a pin that the log does not name ($pin)"
      }
      puts "route cleanup: DRT-1231 on $pin, its cell's nets lose their wires"
      lappend cells $inst
    }
    if {![llength $cells]} {
      error "route cleanup: DRT-1231 without a pin in the stage's log"
    }
    global_route -start_incremental
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
  }
}

if {$count > 0} {
  remove_fillers
  cleanup_route $reports/5_5_cleanup_drc.rpt
  set antennas [check_antennas -report_file $reports/5_5_cleanup_antennas.rpt]
  puts "route cleanup: $antennas antenna nets"
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
  check_supplies
}
write_stage 5_5_cleanup
