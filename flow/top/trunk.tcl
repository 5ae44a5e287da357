namespace eval trunk {
  variable cells {}
  variable count 0
}

proc trunk_net {name type} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  return $net
}

proc trunk_buffer {name x y input {type CLOCK} {cell {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [layout_master [expr {$cell == {} ? $::env(CLOCK_BUFFER) : $cell}]]
  set inst [odb::dbInst_create $block $master $name]
  set bottom [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $bottom} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr {round([layout_snap $x 0.48] * $dbu)}] $bottom
  $inst setPlacementStatus PLACED
  set output [trunk_net ${name}_[expr {$type == "CLOCK" ? "clk" : "net"}] $type]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend trunk::cells $name
  return $output
}

# a run of buffers no further apart than the segment length, ending at x
proc trunk_run {name from to y input} {
  set length [expr {abs($to - $from)}]
  set stages [expr {max(1, int(ceil($length / $::env(CLOCK_SEGMENT))))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from + ($to - $from) * $stage / double($stages)}]
    set net [trunk_buffer ${name}_$stage $x $y $net]
  }
  return $net
}

# rows inside a band that run unbroken from one x to another
proc trunk_rows {bottom top left right} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom * $dbu && [$box yMax] <= $top * $dbu
        && [$box xMin] <= $left * $dbu && [$box xMax] >= $right * $dbu} {
      lappend rows [layout_um [$box yMin]]
    }
  }
  return [lsort -real -unique $rows]
}
