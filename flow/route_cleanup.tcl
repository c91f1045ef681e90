# ----------------------------------------------------------------------------
# route_cleanup.tcl    Detailed routing again where violations remain
# ----------------------------------------------------------------------------
#
# The antenna stage's router report can list violations that are not in the
# layout: after a route stopped by DRT-1231 and started again, the router
# kept the 1,323 violations of the stopped attempt through every later
# iteration of run R's stage, and drt::check_drc found none in its database.
# The stage therefore counts violations with check_drc. With none it only
# copies the database, since a detailed_route here can stop on DRT-1231 too,
# and its second attempt then routes every net again (run R: antenna nets
# from 5 to 44, setup from +0.104 to -0.019 ns). Otherwise a new
# detailed_route on the routed block starts again from wide search windows
# around each violation. Fillers are taken out first and put back last, and
# cells whose pins a first-iteration worker edge cuts move off it first.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/worker_edges.tcl

read_physical_views
read_timing_views
read_db $out/5_4_antenna.odb
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set check $reports/5_5_cleanup_check.rpt
file delete -force $check
drt::check_drc -output_file $check
if {![file exists $check]} {
  error "route cleanup: check_drc wrote no report"
}
# check_drc also marks li1 notches (NS Metal) that the router
# neither reports nor removes: a trial on run T's routed block kept the same four
# through a detailed route of 1,932 nets. Those are left to the sign-off deck.
set total [string trim [exec sh -c "grep -c '^violation type' $check || true"]]
set notches [string trim [exec sh -c "grep -A2 '^violation type: NS Metal' $check | grep -c 'on Layer li1' || true"]]
set count [expr {$total - $notches}]
set listed [string trim [exec sh -c "grep -c '^violation type' $reports/5_4_antenna_drc.rpt || true"]]
puts "route cleanup: $total violations found by check_drc, $notches of them li1 notches, $listed in the antenna stage's router report"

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
  clear_worker_edges "route cleanup"
  cleanup_route $reports/5_5_cleanup_drc.rpt
  set antennas [check_antennas -report_file $reports/5_5_cleanup_antennas.rpt]
  puts "route cleanup: $antennas antenna nets"
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
  check_supplies
}
write_stage 5_5_cleanup
