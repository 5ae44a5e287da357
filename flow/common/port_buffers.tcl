# A buffer between a port and its logic, at the pin for placement to
# legalize. Repairs would take out the input buffers, which timing does not
# need, so they are kept from them.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set core [$block getCoreArea]
  set net [$bterm getNet]
  set label port_[string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block $master $label]
  set inner [odb::dbNet_create $block ${label}_net]
  if {[$bterm getIoType] == "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# whether a buffer or an inverter stands at a port
proc port_buffered {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
