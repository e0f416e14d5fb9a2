set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# GROUP MIX
# SPARE_CELLS lists masters and counts, SPARE_PITCH the grid in um. Every input of a group is tied
# to the group's own tie cell, and the outputs stay open. The flop's clock pin is tied too, so that
# it draws no clock power and the tree builder never sees it; an ECO that uses it wires its clock to
# the leaf that its register needs.
set mix {}
foreach {name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend mix $master $count
}
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
set tie_pin [lindex $::env(SPARE_TIE) 1]
lassign $::env(SPARE_PITCH) pitch_x pitch_y

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Nearest point of any row to (x, y), as {distance x y}
proc nearest_row_point {rows x y} {
  set best {}
  foreach row $rows {
    lassign $row x_min y_min x_max y_max
    set row_x [expr {min(max($x, $x_min), $x_max)}]
    set row_y $y_min
    set distance [expr {abs($row_x - $x) + abs(($y_min + $y_max) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y $x_min $x_max]
    }
  }
  return $best
}

# GRID
# The core is cut into cells of about the pitch, and the groups take the centres of a checkerboard
# of them, together with every cell of the outer ring. A cell then lies at most one pitch from a
# centre, measured along x plus y, with half the groups of a full grid. A centre that no logic has
# as its nearest gets no group, over a block or an empty stretch of rows. The group stands at the
# row point nearest the mean place of the logic that has its centre as the nearest, which is the
# centre itself where logic fills the cell, and beside the logic where a block covers the centre.
set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core xMax] - [$core xMin]) / ($pitch_x * $dbu)))}]
set grid_rows [expr {max(1, round(double([$core yMax] - [$core yMin]) / ($pitch_y * $dbu)))}]
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_centre {column grid_row columns grid_rows} {
  if {$column < 0 || $grid_row < 0 || $column >= $columns || $grid_row >= $grid_rows} {
    return 0
  }
  return [expr {($column + $grid_row) % 2 == 0 || $column == 0 || $grid_row == 0
                || $column == $columns - 1 || $grid_row == $grid_rows - 1}]
}

set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x - [$core xMin] + [$master getWidth] / 2}]
  set y [expr {$y - [$core yMin] + [$master getHeight] / 2}]
  set home_column [expr {int($x / $step_x)}]
  set home_row [expr {int($y / $step_y)}]
  set best {}
  foreach column [list [expr {$home_column - 1}] $home_column [expr {$home_column + 1}]] {
    foreach grid_row [list [expr {$home_row - 1}] $home_row [expr {$home_row + 1}]] {
      if {![is_centre $column $grid_row $columns $grid_rows]} {
        continue
      }
      set distance [expr {abs(($column + 0.5) * $step_x - $x) + abs(($grid_row + 0.5) * $step_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance "$column $grid_row"]
      }
    }
  }
  if {$best ne ""} {
    set key [lindex $best 1]
    if {[dict exists $used $key]} {
      lassign [dict get $used $key] count sum_x sum_y
    } else {
      lassign {0 0 0} count sum_x sum_y
    }
    dict set used $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
}

set groups 0
set cells 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    if {![dict exists $used "$column $grid_row"]} {
      continue
    }
    lassign [dict get $used "$column $grid_row"] count sum_x sum_y
    set x [expr {int([$core xMin] + $sum_x / $count)}]
    set y [expr {int([$core yMin] + $sum_y / $count)}]
    lassign [nearest_row_point $rows $x $y] distance row_x row_y row_x_min row_x_max
    set group "spare_${column}_${grid_row}"

    # Cells side by side from the row point, kept inside the row; legalization spreads them.
    set width 0
    foreach {master count} $mix {
      set width [expr {$width + $count * [$master getWidth]}]
    }
    set width [expr {$width + [$tie_master getWidth]}]
    set place_x [expr {max($row_x_min, min($row_x - $width / 2, $row_x_max - $width))}]
    set place_x [expr {$place_x - ($place_x - $row_x_min) % $site_width}]

    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_zero]
    [$tie findITerm $tie_pin] connect $tie_net
    $tie setLocation $place_x $row_y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set place_x [expr {$place_x + [$tie_master getWidth]}]

    foreach {master count} $mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${group}_[$master getName]_$index]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation $place_x $row_y
        $inst setPlacementStatus PLACED
        # Flops stay free of dont_touch, which would stop the tree builder once an ECO clocks them.
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
        set place_x [expr {$place_x + [$master getWidth]}]
        incr cells
      }
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}

# REVISION TIES
# Each tie of the ID register's revision field gets a tie of the other polarity beside it, with its
# output open, so that a metal-only change can move the bit.
set revision_ties 0
if {[info exists ::env(REVISION_TIES)]} {
  foreach inst [$block getInsts] {
    if {![string match $::env(REVISION_TIES) [$inst getName]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match TIEHI* $name]} {
      set other [$db findMaster [string map {TIEHI TIELO} $name]]
    } elseif {[string match TIELO* $name]} {
      set other [$db findMaster [string map {TIELO TIEHI} $name]]
    } else {
      error "revision ties: [$inst getName] is a $name"
    }
    $inst setDoNotTouch 1
    [[lindex [$inst getITerms] 0] getNet] setDoNotTouch 1
    set alternate [odb::dbInst_create $block $other revision_alt_$revision_ties]
    lassign [$inst getLocation] x y
    $alternate setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $alternate setPlacementStatus PLACED
    $alternate setDoNotTouch 1
    incr revision_ties
  }
  if {$revision_ties == 0} {
    error "revision ties: none matches $::env(REVISION_TIES)"
  }
}

global_connect
puts "spare cells: $groups groups of [expr {$cells / max(1, $groups)}] cells on a grid of $columns x $grid_rows, $revision_ties revision ties paired"
