# a cloned clock gate keeps its ICGx1 and can drive a far spread of loads
# with a slow edge, so a gate over the limit gets a BUFx12 beside it. this
# runs before the balance, which then counts the buffer.
set block [ord::get_db_block]
set gate_slew_limit 80.0
set gate_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gate_buffered 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
  if {$slew eq ""} {
    utl::error FLW 991 "clock gate drivers: no slew at [$inst getName]/GCLK"
  }
  if {$slew <= $gate_slew_limit} {
    continue
  }
  set net [$output getNet]
  set name gate_drive_$gate_buffered
  set lower [odb::dbNet_create $block ${name}_net]
  $lower setSigType CLOCK
  set buffer [odb::dbInst_create $block $gate_buffer $name]
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $lower
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lower
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 992 [format "clock gate drivers: %s output slew %.1f ps, buffered" [$inst getName] $slew]
  incr gate_buffered
}
if {$gate_buffered} {
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 993 "clock gate drivers: $gate_buffered gates buffered"
