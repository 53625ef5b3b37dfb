set ::clock_tree_built 1
set design_input $::env(FLOW_DIR)/5_recover.odb
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
set_propagated_clock [all_clocks]

# FILLER CELLS
# Plain fillers only, because decap cells added after routing can break spacing to the wires. Each
# gap takes the filler of its neighbours' Vt implant, so all three flavours are offered.
filler_placement [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# GDS
# KLayout reads the DEF with the platform's layer map and the LEFs named in a technology file
# generated next to the DEF, and merges the cell layouts. The register file and the SRAMs come
# with no layout, so their empty cells are allowed.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $flow_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $flow_dir
set gds_files [lmap vt {L SL R} {file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=ksip -rd in_def=$flow_dir/6_final.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$flow_dir/6_final.gds -rd tech_file=$flow_dir/klayout.lyt \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/6_final.png

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/6_final.spef
}
set report $reports_dir/6_final_timing.txt
write_slack_table $report
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CLOCK SLEW
# Worst slew over both corners at every input pin of the clock network, walked from each clock
# port through buffers and clock gates, with the sinks (flops and macros) listed apart
set channel [open $reports_dir/6_final_clock_slew.txt w]
foreach port {clk cfg_clk} {
  set worst_tree {0 -}
  set worst_sink {0 -}
  set nets [list [[ord::get_db_block] findNet $port]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "ENA"
          && [[$iterm getMTerm] getName] ne "SE"} {
        if {$slew > [lindex $worst_tree 0]} { set worst_tree [list $slew $name] }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$slew > [lindex $worst_sink 0]} {
        set worst_sink [list $slew $name]
      }
    }
  }
  puts $channel [format "%-8s tree %6.1f ps at %s" $port {*}$worst_tree]
  puts $channel [format "%-8s sink %6.1f ps at %s" $port {*}$worst_sink]
}
close $channel
puts [exec cat $reports_dir/6_final_clock_slew.txt]
tee -file $reports_dir/6_final_area.txt -quiet {report_design_area}
