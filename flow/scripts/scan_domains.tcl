# Scan flops by clock domain and their chain bands, shared by the chain stitcher
# and the top's port placement, so that both cut the same bands.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# clock domain of a register: the port that its clock reaches through
# clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# chains wanted, from SCAN_CHAINS (clock:count in port order), as a dict of
# clock -> {count first_port}
proc scan_chain_specs {} {
  set specs [dict create]
  set port 0
  foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock count
    dict set specs $clock [list $count $port]
    incr port $count
  }
  return $specs
}

# scan flops by clock domain, each as {x y inst}
proc scan_flops_by_domain {specs} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $specs $clock]} {
      utl::error FLW 931 "scan stitch: [$inst getName] is clocked from '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
  }
  dict for {clock spec} $specs {
    set count [lindex $spec 0]
    if {![dict exists $domains $clock] || [llength [dict get $domains $clock]] < 2 * $count} {
      utl::error FLW 934 "scan stitch: too few scan flops on $clock for $count chains"
    }
  }
  return $domains
}

# Each domain is cut into bands of equal count from the bottom up: a list of
# {port clock flops}, the flops sorted by y.
proc scan_bands {specs domains} {
  set bands {}
  dict for {clock flops} $domains {
    lassign [dict get $specs $clock] count first_port
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      lappend bands [list [expr {$first_port + $chain}] $clock $band]
    }
  }
  return $bands
}
