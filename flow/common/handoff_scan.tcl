# clock and scan enable of each chain, from its last flop in the linked levels
suppress_msg 1212

foreach lib $::env(RF_HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(RF_HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design shader_rf
read_sdc $::env(RF_HANDOFF_SDC)

set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clock_of [get_full_name $cell] [get_name $clock]
  }
}

set flush [open $::env(RF_HANDOFF_FLUSH)]
while {[gets $flush line] >= 0} {
  if {![regexp {^\s*(\d+)\s+\d+\s+\S+\s+.*, last (\S+)$} $line -> port last]} {
    continue
  }
  set clocks [expr {[dict exists $clock_of $last] ? [join [dict get $clock_of $last] ,] : "none"}]
  set enables {}
  foreach start [get_fanin -to [get_pins $last/SE] -startpoints_only -flat -trace_arcs all] {
    lappend enables [get_full_name $start]
  }
  puts "HANDOFF chain $port clock $clocks enable [join [lsort -unique $enables] ,] last $last"
}
close $flush
