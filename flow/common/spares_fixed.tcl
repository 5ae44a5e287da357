# The spares keep their legal places from here on. The tree builder's own
# placement pass and the later repairs would otherwise spread a cluster over
# the core.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr count
  }
}
puts "spares: $count cells fixed"
