# Instances of MASTER whose names end in PATTERN's number, as a dict from that number to the instance
proc instances_by_index {master pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return [lsort -stride 2 -integer $found]
}

proc slice_instances {} {
  return [instances_by_index rcp_slice {u_slice(\d+)$}]
}

proc flit_buffer_macros {} {
  return [instances_by_index fakeregfile_128x64 {u_ram(\d+)}]
}

# The bend is the one corner of the L that lies inside its bounding box.
proc die_bend {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return $point
    }
  }
  utl::error FLW 900 "The die is not an L."
}
