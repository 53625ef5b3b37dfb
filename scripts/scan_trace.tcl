lassign $argv netlist_file report_file include_file

proc net_name {text} {
  return [string trim [string trimleft [string trim $text] \\]]
}

# DRIVERS
# Only scan flops, buffers, inverters and plain assigns may lie on a chain
set channel [open $netlist_file]
set netlist [read $channel]
close $channel

proc add_driver {net kind source inversion instance} {
  global driver failures
  if {[dict exists $driver $net]} {
    puts "net $net has two drivers, [lindex [dict get $driver $net] 3] and $instance"
    incr failures
  }
  dict set driver $net [list $kind $source $inversion $instance]
}

set driver [dict create]
set failures 0
set scan_flops 0
foreach statement [split $netlist ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    add_driver [net_name $target] assign [net_name $source] 0 assign
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance pins]} continue
  set connection [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
    dict set connection $pin [net_name $net]
  }
  set instance [net_name $instance]
  # The clock tree's dummy loads are buffers and inverters whose output drives nothing
  if {[regexp {^(BUF|HB|INV)} $cell] && ![dict exists $connection Y]} continue
  if {[string match SDFH* $cell]} {
    incr scan_flops
    add_driver [dict get $connection QN] flop [dict get $connection SI] 1 $instance
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    add_driver [dict get $connection Y] buffer [dict get $connection A] 0 $instance
  } elseif {[string match INV* $cell]} {
    add_driver [dict get $connection Y] inverter [dict get $connection A] 1 $instance
  }
}

# CHAIN REPORT
set expected [dict create]
set channel [open $report_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+) flops\s+first\s+(\S+)\s+last\s+(\S+)} $line -> index length first last]} {
    dict set expected $index [list $length [string map {\\ ""} $first] [string map {\\ ""} $last]]
  }
}
close $channel

# TRACE
# Walk back from each scan_out through the QN-to-SI links until the chain's scan_in
set total 0
set lengths {}
set inversions {}
dict for {index report} $expected {
  lassign $report report_length report_first report_last
  set net "scan_out\[$index\]"
  set length 0
  set inverted 0
  set steps 0
  set flops {}
  while {$net ne "scan_in\[$index\]"} {
    if {![dict exists $driver $net]} {
      puts "chain $index: broken at net $net after $length flops"
      incr failures
      break
    }
    lassign [dict get $driver $net] kind net inversion instance
    incr inverted $inversion
    if {$kind eq "flop"} {
      incr length
      lappend flops $instance
    }
    if {[incr steps] > [dict size $driver]} {
      puts "chain $index: loop at $instance"
      incr failures
      break
    }
  }
  incr total $length
  lappend lengths $length
  lappend inversions [expr {$inverted % 2}]
  set first [lindex $flops end]
  set last [lindex $flops 0]
  puts [format "chain %d  %5d flops  %5d inversions  report %5d flops" $index $length $inverted $report_length]
  if {$length != $report_length || $first ne $report_first || $last ne $report_last} {
    puts "chain $index: netlist runs $first to $last, report $report_first to $report_last"
    incr failures
  }
}

if {[dict size $expected] != 9} {
  puts "chain report lists [dict size $expected] chains, expected 9"
  incr failures
}
puts "flops on chains $total, scan flops in netlist $scan_flops"
if {$total != $scan_flops} {
  incr failures
}

# BENCH PARAMETERS
# Flat vectors, 16 bits a chain, because Icarus takes no array parameters
set channel [open $include_file w]
puts $channel "localparam logic \[143:0\] CHAIN_LENGTH = {[join [lmap length [lreverse $lengths] {format 16'd%d $length}] {, }]};"
puts $channel "localparam logic \[8:0\] CHAIN_INVERTS = 9'b[join [lreverse $inversions] {}];"
puts $channel "localparam int LONGEST_CHAIN = [tcl::mathfunc::max 0 {*}$lengths];"
close $channel

exit [expr {$failures > 0}]
