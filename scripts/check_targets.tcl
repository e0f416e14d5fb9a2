set root [file normalize [file join [file dirname [info script]] ..]]
set passed 0
set failed 0

# One check, run at global level
proc check {name body} {
  if {[catch {uplevel #0 $body} result] == 1} {
    set result [list 0 "cannot run ($result)"]
  }
  lassign $result ok figure
  if {$ok} {
    puts "PASS $name: $figure"
    incr ::passed
  } else {
    puts "FAIL $name: $figure"
    incr ::failed
  }
}

# Pass flag and figure
proc outcome {figure problems} {
  if {[llength $problems] == 0} {
    return [list 1 $figure]
  }
  set shown [join [lrange $problems 0 3] {; }]
  if {[llength $problems] > 4} {
    append shown "; [expr {[llength $problems] - 4}] more"
  }
  return [list 0 "$figure: $shown"]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}

# Driver of NET through buffers and inverters
proc driver_of {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKBUF|CKINV|HB\d)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "nothing"
}

# Environment first, then the checkout
proc input_files {name default} {
  if {[info exists ::env($name)]} {
    return [lmap path $::env($name) {file normalize $path}]
  }
  return [lmap path $default {file join $::root $path}]
}

# INPUTS
# CHECK_STAGE=global marks a design after global placement, whose cells are not yet on rows.
if {[catch {
  source $env(TARGETS)
  set def_file [input_files CHECK_DEF $def]
  set chain_files [input_files CHECK_CHAINS $chain_lists]
  set config_file [input_files CHECK_CONFIG $flow_config]
  set block_lefs [input_files CHECK_LEFS $macro_lefs]
  set global_placement [expr {[info exists env(CHECK_STAGE)] && $env(CHECK_STAGE) eq "global"}]
  if {[info exists env(CHECK_STAGE)] && !$global_placement} {
    error "CHECK_STAGE is $env(CHECK_STAGE), not global"
  }
  foreach file [concat $def_file $chain_files $config_file] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }

  set platform_lefs $env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform_lefs/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_lefs/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_lefs/fakeregfile_128x64.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
puts "checking $def_file against $env(TARGETS)"

# ROUTING LAYERS
# A line of the configuration that is not understood fails the check.
check "routing layers" {
  set channel [open $config_file]
  set text [regsub -all {\\\n} [read $channel] { }]
  close $channel
  set settings [dict create]
  set problems {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*-?include\s} $line]} {
      continue
    }
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*(?:\?=|:=|=)\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    } else {
      lappend problems "unparsed line in [file tail $config_file] ($line)"
    }
  }
  set layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
  if {$layer ne $routing_top_layer} {
    lappend problems "MAX_ROUTING_LAYER should be $routing_top_layer"
  }
  outcome "MAX_ROUTING_LAYER $layer (target $routing_top_layer)" $problems
}

# SUPPLY LAYERS
# Supply pins can have short stubs on lower layers at the die edge, so their highest layer is what counts.
proc layer_order {first second} {
  set tech [ord::get_db_tech]
  return [expr {[[$tech findLayer $first] getRoutingLevel] - [[$tech findLayer $second] getRoutingLevel]}]
}

check "supply layers" {
  set problems {}
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set pin_layers [lsort -command layer_order [dict keys $pin_layers]]
  if {[lindex $pin_layers end] ne $supply_pin_layer} {
    lappend problems "supply pins reach [lindex $pin_layers end], not $supply_pin_layer"
  }

  set strap_layers {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend problems "no net $net_name"
      continue
    }
    set layers {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
    foreach layer $supply_strap_layers {
      if {![dict exists $layers $layer]} {
        lappend problems "$net_name has no straps on $layer"
      }
    }
    lappend strap_layers "$net_name on [lsort -command layer_order [dict keys $layers]]"
  }
  outcome "pins on $pin_layers, $supply_pin_layer wanted; [join $strap_layers {, }], $supply_strap_layers wanted" $problems
}

# UTILIZATION
# cells, taps and macros over the rows' extent
if {[info exists utilization_pct]} {
  check "utilization" {
    set cell_area 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
    set problems {}
    if {abs($utilization - $utilization_pct) > $utilization_tolerance_pct} {
      lappend problems "outside the band"
    }
    outcome [format "%.1f %% of a %.0f um2 core (target %s +/- %s)" $utilization \
      [expr {[um [$core dx]] * [um [$core dy]]}] $utilization_pct $utilization_tolerance_pct] $problems
  }
}

# CHANNELS
# nearest partition to the east
if {[info exists channel_max_um]} {
  check "channels" {
    set partitions [lmap inst $macros {
      expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getBBox] : [continue]}
    }]
    set widths {}
    foreach west $partitions {
      set nearest ""
      foreach east $partitions {
        if {[$east yMin] >= [$west yMax] || [$west yMin] >= [$east yMax] || [$east xMin] < [$west xMax]} {
          continue
        }
        if {$nearest eq "" || [$east xMin] < $nearest} {
          set nearest [$east xMin]
        }
      }
      if {$nearest ne ""} {
        lappend widths [um [expr {$nearest - [$west xMax]}]]
      }
    }
    set problems {}
    set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
    if {[llength $widths] == 0} {
      lappend problems "no channel between [llength $partitions] partitions"
    } elseif {$widest > $channel_max_um} {
      lappend problems "too wide"
    }
    outcome [format "%d channels, widest %.3f um (at most %s)" [llength $widths] $widest $channel_max_um] $problems
  }
}

# NOTCH
if {[info exists notch_quarter]} {
  check "notch" {
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set notch [dict get [dict create \
      northeast [list $middle_x $middle_y [$die xMax] [$die yMax]] \
      northwest [list [$die xMin] $middle_y $middle_x [$die yMax]] \
      southeast [list $middle_x [$die yMin] [$die xMax] $middle_y] \
      southwest [list [$die xMin] [$die yMin] $middle_x $middle_y]] $notch_quarter]
    lassign $notch notch_left notch_bottom notch_right notch_top

    # corners of the box and the notch, less the one they share
    set corners {}
    foreach {x y} [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMin] [$die yMax] [$die xMax] [$die yMax] \
        $notch_left $notch_bottom $notch_right $notch_bottom $notch_left $notch_top $notch_right $notch_top] {
      set index [lsearch -exact $corners [list $x $y]]
      set corners [expr {$index < 0 ? [linsert $corners end [list $x $y]] : [lreplace $corners $index $index]}]
    }

    # The outline is read from the DEF's text, because the database gives its polygon as a bare pointer.
    set channel [open $def_file]
    set header ""
    while {[gets $channel line] >= 0 && ![regexp {^\s*(ROW|COMPONENTS)\s} $line]} {
      append header $line
    }
    close $channel
    if {![regexp {DIEAREA([^;]*);} $header -> points]} {
      error "no DIEAREA in $def_file"
    }
    set outline {}
    foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points] {
      lappend outline [list $x $y]
    }
    set problems {}
    if {[lsort $outline] ne [lsort $corners]} {
      lappend problems "the outline is not the bounding box less its $notch_quarter quarter"
    }

    set rows [lmap row [$block getRows] {
      expr {[overlaps [$row getBBox] {*}$notch] ? [$row getName] : [continue]}
    }]
    set cells [lmap inst [$block getInsts] {
      expr {[overlaps [$inst getBBox] {*}$notch] ? [$inst getName] : [continue]}
    }]
    foreach name [concat $rows $cells] {
      lappend problems "$name in the notch"
    }
    outcome [format "%s quarter, x %.3f to %.3f um, y %.3f to %.3f um, %d rows and %d cells inside" $notch_quarter \
      [um $notch_left] [um $notch_right] [um $notch_bottom] [um $notch_top] [llength $rows] [llength $cells]] $problems
  }
}

# MACRO HALO
check "macro halo" {
  set halo [expr {round($macro_halo_um * $dbu)}]
  set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
  set rows_inside 0
  set cells_inside 0
  set problems {}
  foreach macro $macros {
    set box [$macro getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] {*}$keep_out]} {
        incr rows_inside
        lappend problems "row [$row getName] at [$macro getName]"
      }
    }
    foreach cell $cells {
      if {[overlaps [$cell getBBox] {*}$keep_out]} {
        incr cells_inside
        if {!$global_placement} {
          lappend problems "[$cell getName] at [$macro getName]"
        }
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend problems "no macros"
  }
  outcome [format "%d macros, %d rows and %d cells within %s um%s" [llength $macros] $rows_inside $cells_inside \
    $macro_halo_um [expr {$global_placement ? " (cells not judged after global placement)" : ""}]] $problems
}

# MACRO ORIENTATION
check "macro orientation" {
  set problems {}
  set seen {}
  foreach inst $macros {
    set allowed ""
    foreach {pattern orientations} $macro_orientations {
      if {[regexp $pattern [$inst getName]]} {
        set allowed $orientations
        break
      }
    }
    set orientation [$inst getOrient]
    dict incr seen $orientation
    if {$allowed eq ""} {
      lappend problems "[$inst getName] has no target"
    } elseif {$orientation ni $allowed} {
      lappend problems "[$inst getName] is $orientation, not [join $allowed { or }]"
    }
  }
  if {[llength $macros] == 0} {
    lappend problems "no macros"
  }
  outcome [join [lmap {orientation count} $seen {format "%d %s" $count $orientation}] {, }] $problems
}

# MACRO PAIRS
# A macro's pin edge is the edge of its master nearest the signal pins, carried through the orientation.
if {[info exists macro_pairs]} {
  check "macro pairs" {
    set mirrored [dict create R0 {} MY {west east east west} MX {south north north south} \
      R180 {west east east west south north north south}]
    set groups [dict create]
    foreach inst $macros {
      if {[regexp $macro_pairs [$inst getName] -> group]} {
        dict lappend groups $group $inst
      }
    }
    set problems {}
    dict for {group insts} $groups {
      if {[llength $insts] != 2} {
        lappend problems "group $group has [llength $insts] macros"
        continue
      }
      set faces {}
      foreach inst $insts {
        set master [$inst getMaster]
        set pin_boxes {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
              foreach box [$mpin getGeometry] {
                lappend pin_boxes $box
              }
            }
          }
        }
        set gaps [dict create \
          west [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box xMin}]] \
          south [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box yMin}]] \
          east [expr {[$master getWidth] - [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box xMax}]]}] \
          north [expr {[$master getHeight] - [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box yMax}]]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        if {![dict exists $mirrored [$inst getOrient]]} {
          error "[$inst getName] is rotated ([$inst getOrient])"
        }
        lappend faces [string map [dict get $mirrored [$inst getOrient]] $edge]
      }

      # west macro first
      if {[[[lindex $insts 0] getBBox] xMin] > [[[lindex $insts 1] getBBox] xMin]} {
        set insts [lreverse $insts]
        set faces [lreverse $faces]
      }
      lassign $insts west east
      lassign $faces west_face east_face
      set apart [expr {[[$west getBBox] xMax] <= [[$east getBBox] xMin]}]
      if {!$apart || $west_face ne "east" || $east_face ne "west"} {
        lappend problems "group $group: [$west getName] pins face $west_face, [$east getName] pins face $east_face"
      }
    }
    if {[dict size $groups] == 0} {
      lappend problems "no pairs found"
    }
    outcome "[dict size $groups] pairs, each to face the other" $problems
  }
}

# MACRO EDGE
if {[info exists macro_edge]} {
  check "macro edge" {
    set problems {}
    set farthest 0
    foreach inst $macros {
      set box [$inst getBBox]
      set gap [um [dict get [dict create \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]] $macro_edge]]
      set farthest [expr {max($farthest, $gap)}]
      if {$gap > $macro_edge_gap_um} {
        lappend problems [format "%s %.3f um away" [$inst getName] $gap]
      }
    }
    if {[llength $macros] == 0} {
      lappend problems "no macros"
    }
    outcome [format "%d macros, at most %.3f um from the %s edge (limit %s)" [llength $macros] $farthest \
      $macro_edge $macro_edge_gap_um] $problems
  }
}

# PIN EDGES
# A pin is on an edge when its shape lies within pin_edge_um of the edge's line and inside its span.
# The first rule whose pattern matches the port's name, less its bit index, gives the edge.
check "pin edges" {
  set edges [dict create \
    west [list [$die xMin] [$die yMin] [$die xMin] [$die yMax]] \
    east [list [$die xMax] [$die yMin] [$die xMax] [$die yMax]] \
    south [list [$die xMin] [$die yMin] [$die xMax] [$die yMin]] \
    north [list [$die xMin] [$die yMax] [$die xMax] [$die yMax]]]
  if {[info exists notch]} {
    lassign $notch notch_left notch_bottom notch_right notch_top
    dict set edges notch_west [list $notch_left $notch_bottom $notch_left $notch_top]
    dict set edges notch_south [list $notch_left $notch_bottom $notch_right $notch_bottom]
  }
  set reach [expr {round($pin_edge_um * $dbu)}]
  set counts [dict create]
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set base $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set wanted ""
    foreach {pattern edge} $pin_edges {
      set low ""
      regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> pattern low high
      if {[string match $pattern $base] && ($low eq "" || ($bit ne "" && $bit >= $low && $bit <= $high))} {
        set wanted $edge
        break
      }
    }

    set found "no edge"
    if {[llength [$bterm getBPins]] > 0} {
      set box [$bterm getBBox]
      dict for {edge line} $edges {
        lassign $line x1 y1 x2 y2
        if {$x1 == $x2} {
          set near [expr {min(abs([$box xMin] - $x1), abs([$box xMax] - $x1)) <= $reach}]
          set inside [expr {[$box yMin] >= $y1 && [$box yMax] <= $y2}]
        } else {
          set near [expr {min(abs([$box yMin] - $y1), abs([$box yMax] - $y1)) <= $reach}]
          set inside [expr {[$box xMin] >= $x1 && [$box xMax] <= $x2}]
        }
        if {$near && $inside} {
          set found $edge
          break
        }
      }
    }
    dict incr counts $found
    if {$wanted eq ""} {
      lappend problems "$name has no target"
    } elseif {$found ne $wanted} {
      lappend problems "$name on $found, not $wanted"
    }
  }
  outcome [join [lmap {edge count} $counts {format "%d %s" $count $edge}] {, }] $problems
}

# SCAN CHAIN LISTS
# chain, position, instance
set chains [dict create]
set disordered [dict create]
set list_problems {}
foreach file $chain_files {
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      lappend list_problems "unparsed line $number of [file tail $file]"
      continue
    }
    dict lappend chains $chain $name
    if {$position != [llength [dict get $chains $chain]] - 1 && ![dict exists $disordered $chain]} {
      lappend list_problems "chain $chain out of order from line $number of [file tail $file]"
      dict set disordered $chain 1
    }
  }
  close $channel
}

# SCAN CHAINS
# one port in, flops, one port out
check "scan chain lists" {
  set problems $list_problems
  dict for {chain members} $chains {
    if {[lindex $members 0] ne "$scan_in\[$chain\]" || [lindex $members end] ne "$scan_out\[$chain\]"} {
      lappend problems "chain $chain does not run from $scan_in\[$chain\] to $scan_out\[$chain\]"
    }
    foreach name [lrange $members 1 end-1] {
      if {[$block findBTerm $name] ne "NULL"} {
        lappend problems "chain $chain passes port $name"
      }
    }
  }
  if {[dict size $chains] == 0} {
    lappend problems "no chains listed"
  }
  outcome "[dict size $chains] chains listed" $problems
}

check "scan chain count" {
  set own [lsort -integer [dict keys $chains]]
  set expected {}
  for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
    lappend expected $chain
  }
  set figure "[llength $own] own ([lindex $own 0] to [lindex $own end])"
  set total [llength $own]
  if {[info exists partition_master]} {
    set partitions [llength [lmap inst $macros {
      expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
    }]]
    set total [expr {$total + $partitions * $partition_scan_chains}]
    append figure " and $partition_scan_chains in each of $partitions partitions"
  }
  set problems {}
  if {$own ne $expected} {
    lappend problems "own chains should be $scan_first_chain to [lindex $expected end]"
  }
  if {$total != $scan_chains_total} {
    lappend problems "$total chains, not $scan_chains_total"
  }
  outcome "$total chains, $figure (target $scan_chains_total)" $problems
}

check "scan chain length" {
  set longest 0
  set longest_chain none
  dict for {chain members} $chains {
    set length [expr {[llength $members] - 2}]
    if {$length > $longest} {
      set longest $length
      set longest_chain $chain
    }
  }
  set problems [lmap {chain members} $chains {
    expr {[llength $members] - 2 > $scan_chain_max_flops ? "chain $chain has [expr {[llength $members] - 2}]" : [continue]}
  }]
  if {[dict size $chains] == 0} {
    lappend problems "no chains listed"
  }
  outcome "longest $longest flops, in chain $longest_chain (at most $scan_chain_max_flops)" $problems
}

check "full scan" {
  set listed [dict create]
  set problems {}
  dict for {chain members} $chains {
    foreach name [lrange $members 1 end-1] {
      if {[dict exists $listed $name]} {
        lappend problems "$name listed twice"
      }
      dict set listed $name $chain
    }
  }
  set flops 0
  set exempt 0
  foreach inst [$block getInsts] {
    if {![regexp $storage_masters [[$inst getMaster] getName]]} {
      continue
    }
    if {$scan_exempt ne "" && [regexp $scan_exempt [$inst getName]]} {
      incr exempt
      continue
    }
    incr flops
    if {[dict exists $listed [$inst getName]]} {
      dict unset listed [$inst getName]
    } else {
      lappend problems "[$inst getName] in no chain"
    }
  }
  dict for {name chain} $listed {
    lappend problems "$name of chain $chain is no flop of the layout"
  }
  if {$flops == 0} {
    lappend problems "no flops"
  }
  outcome "$flops flops to scan, $exempt exempt" $problems
}

# netlist against the lists
check "scan stitching" {
  set problems {}
  dict for {chain members} $chains {
    set previous "port [lindex $members 0]"
    foreach name [lrange $members 1 end] {
      set inst [$block findInst $name]
      set port [$block findBTerm $name]
      if {$inst ne "NULL"} {
        set source [driver_of [[$inst findITerm $scan_cell_input] getNet]]
      } elseif {$port ne "NULL"} {
        set source [driver_of [$port getNet]]
      } else {
        set source "nothing in the layout"
      }
      if {$source ne $previous} {
        lappend problems "chain $chain: $name fed from $source, not $previous"
        break
      }
      set previous "$name/$scan_cell_output"
    }
  }
  if {[dict size $chains] == 0} {
    lappend problems "no chains listed"
  }
  outcome "[dict size $chains] chains traced from scan input to scan output" $problems
}

# partition chains to top ports
if {[info exists partition_chain_ports]} {
  check "partition chains" {
    set problems {}
    set joined 0
    foreach {instance_name first} $partition_chain_ports {
      set inst [$block findInst $instance_name]
      if {$inst eq "NULL"} {
        lappend problems "no partition $instance_name"
        continue
      }
      for {set chain 0} {$chain < $partition_scan_chains} {incr chain} {
        set port [expr {$first + $chain}]
        set source [driver_of [[$inst findITerm "$scan_in\[$chain\]"] getNet]]
        if {$source ne "port $scan_in\[$port\]"} {
          lappend problems "$instance_name/$scan_in\[$chain\] fed from $source"
        }
        set output [$block findBTerm "$scan_out\[$port\]"]
        set source [expr {$output eq "NULL" ? "no port" : [driver_of [$output getNet]]}]
        if {$source ne "$instance_name/$scan_out\[$chain\]"} {
          lappend problems "$scan_out\[$port\] fed from $source"
        }
        incr joined
      }
    }
    outcome "$joined partition chains, each between its own pair of top ports" $problems
  }
}

# VERDICT
puts "targets: $passed passed, $failed failed"
exit [expr {$failed > 0}]
