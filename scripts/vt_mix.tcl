set counts [dict create LVT 0 SLVT 0 RVT 0]
set names [dict create L LVT SL SLVT R RVT]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
    puts "unknown flavor: [$master getName]"
    exit 1
  }
  dict incr counts [dict get $names $flavor]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "no placed standard cells"
  exit 1
}
dict for {flavor count} $counts {
  puts [format "%-5s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts [format "%-5s %7d" all $total]

set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > 25.0} {
  puts [format "FAIL: SLVT is %.1f%% of the cells, above 25%%" $slvt_share]
  exit 1
}
# After leakage recovery the RVT share has a floor as well
if {[info exists ::env(RVT_MIN_PCT)]} {
  set rvt_share [expr {100.0 * [dict get $counts RVT] / $total}]
  if {$rvt_share < $::env(RVT_MIN_PCT)} {
    puts [format "FAIL: RVT is %.1f%% of the cells, below %s%%" $rvt_share $::env(RVT_MIN_PCT)]
    exit 1
  }
}
puts "PASS"
