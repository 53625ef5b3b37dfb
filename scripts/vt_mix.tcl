source flow/scripts/vt_swap.tcl
set counts [dict create LVT 0 SLVT 0 RVT 0]
set names [dict create L LVT SL SLVT R RVT]
set hold_cells 0
set classes [dict create]
foreach class {flop logic clock} {
  dict set classes $class [dict create LVT 0 SLVT 0 RVT 0]
}

# CLOCK CELL ROLES
# By the instance names that the flow's tree stages give
set roles {
  tree      {^clkbuf_}
  latency   {^delaybuf_}
  balancing {^clock_(gate_)?balance_}
  split     {^clock_split_}
  repeater  {^((cfg_)?clk|clock)_repeater_}
  root      {^(cfg_)?clk_root_buffer}
  macro     {^macro_(clock|trunk)_buffer_}
  load      {^clkload}
}
set clock_cells [dict create]
foreach role [concat [dict keys $roles] other gates] {
  dict set clock_cells $role [dict create LVT 0 SLVT 0 RVT 0]
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
    puts "unknown flavor: [$master getName]"
    exit 1
  }
  set flavor [dict get $names $flavor]
  dict incr counts $flavor
  dict with classes [cell_class $inst] {
    incr $flavor
  }
  if {[string match HB* [$master getName]]} {
    incr hold_cells
  }

  # A cell is on the clock tree when it drives a clock net, or is a buffer or inverter fed by one.
  # The tree builder's dummy loads drive nothing.
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]
        || ([$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]])} {
      set on_clock 1
    }
  }
  if {!$on_clock} continue
  set role other
  if {[string match ICG* [$master getName]]} {
    set role gates
  } else {
    dict for {name pattern} $roles {
      if {[regexp $pattern [$inst getName]]} {
        set role $name
        break
      }
    }
  }
  dict with clock_cells $role {
    incr $flavor
  }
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

# BY CLASS
# Flops, logic and clock cells as the leakage ECO's stage classes them
puts [format "%-16s %6s %6s %6s" "class" LVT SLVT RVT]
dict for {class flavors} $classes {
  puts [format "class %-10s %6d %6d %6d" $class {*}[dict values $flavors]]
}

# HOLD AND CLOCK CELLS
puts [format "hold delay cells %6d" $hold_cells]
puts [format "%-16s %6s %6s %6s" "clock cells" LVT SLVT RVT]
dict for {role flavors} $clock_cells {
  puts [format "clock %-10s %6d %6d %6d" $role {*}[dict values $flavors]]
}

# VERDICT
set failures {}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > 25.0} {
  lappend failures [format "SLVT is %.1f%% of the cells, above 25%%" $slvt_share]
}

# After leakage recovery the RVT share has a floor as well
if {[info exists ::env(RVT_MIN_PCT)]} {
  set rvt_share [expr {100.0 * [dict get $counts RVT] / $total}]
  if {$rvt_share < $::env(RVT_MIN_PCT)} {
    lappend failures [format "RVT is %.1f%% of the cells, below %s%%" $rvt_share $::env(RVT_MIN_PCT)]
  }
}

# Release 1.2's recovery never swaps clock cells, so an SLVT buffer of these roles keeps its leakage
set slvt_buffers 0
foreach role {balancing split repeater} {
  incr slvt_buffers [dict get $clock_cells $role SLVT]
}
if {$slvt_buffers > 0} {
  lappend failures "$slvt_buffers balancing, split and repeater buffers are SLVT"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS"
