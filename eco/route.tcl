source flow/settings.tcl
source flow/backend_setup.tcl

set eco_dir build/eco
read_db $eco_dir/3_shift.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report_dir $eco_dir/reports
file mkdir $report_dir

# route the changes
# the router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch, so the wires of every net that the message names are destroyed and the route is run again
set route_threads 8
set_thread_count $route_threads
set attempt 0
while {[catch {detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1} message]} {
  incr attempt
  if {![string match *DRT-1231* $message] || $attempt > 2} {
    error $message
  }
  set named {}
  foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend named [$net getName]
    }
  }
  if {![llength $named]} {
    error "DRT-1231 names no net whose wires could go: $message"
  }
  puts "route again after destroying the wires of [join $named {, }]"
}
set_thread_count $thread_count

write_db $eco_dir/4_route.odb
