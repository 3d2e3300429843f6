# The top's hook before global routing: the layer adjustments of every level,
# then a wide-spacing rule on each slice's issue_ready wire to the north strip.
source $::env(RF_LAYER_ADJUSTMENT_TCL)

# issue_ready leaves a register of each slice on the slice's west edge and
# runs up the logic strip to the AND with the core reset beside its north
# port, about 710 um from the southmost slice, as an output with a 500 ps
# budget and no register at the top. On M3 and M5 at the least width, the
# chain's wires take nearly half of its delay, and the routed top missed the
# southmost slice's budget by 33.6 ps where its global route showed none.
# The chain's nets take twice the spacing from M2 to M7, which lowers their
# coupling to the strip's other wires. They keep the least width: every
# routing layer of the kit takes rectangles only, and at twice the width the
# detailed router left 20 such violations at the chain's vias on M4 and M5
# that its later iterations did not remove.
# The routed ECO reads this hook again on the routed database, which holds
# the rule already; it takes every rule off before its own route
# (routed_eco.tcl), so the chain is left as routed.
set block [ord::get_db_block]
if {[$block findNonDefaultRule issue_ready_2s] ne "NULL"} {
  return
}
create_ndr -name issue_ready_2s -spacing {M2:M7 *2} -width {M1:Pad *1}

proc issue_ready_chain {iterm} {
  set nets {}
  set frontier [list [$iterm getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {![$sink isInputSignal] || [$master isBlock] || ![string match BUF* [$master getName]]} {
        continue
      }
      foreach output [[$sink getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $nets
}

set chain_nets 0
set chain_slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rf_slice"} {
    continue
  }
  set iterm [$inst findITerm issue_ready]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 994 "no issue_ready net at [$inst getName]"
  }
  foreach net [issue_ready_chain $iterm] {
    assign_ndr -ndr issue_ready_2s -net [$net getName]
    incr chain_nets
  }
  incr chain_slices
}
if {$chain_slices != 4} {
  utl::error FLW 995 "issue_ready rule: $chain_slices slices found, 4 expected"
}
utl::info FLW 996 "issue_ready rule issue_ready_2s on $chain_nets nets of $chain_slices slices"
