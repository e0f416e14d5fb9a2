source [file join [file dirname [info script]] scan_stitch.tcl]

# Order the scan chains again once the clock tree is built, so that each flop's successor shares its
# clock leaf or sits on a leaf whose clock arrives no later. Chains keep their ports and their share of
# the flops. Each list of chain numbers in pools takes flops of one clock only, and its flops are dealt
# to its chains again in strips of leaves. Arrivals are the fast corner's, where shift hold binds. The
# order of the stitch after placement is read from placed_list, and the new one written to list_file.
proc reorder_scan_chains { placed_list list_file pools } {
  set block [ord::get_db_block]

  # CHAINS AS STITCHED
  set chains {}
  set file [open $placed_list]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name] } {
      dict lappend chains $chain $name
    }
  }
  close $file

  # LINKS
  # A chain is a sequence of links: the scan input's net into the first SI, each flop's QN net into the
  # next SI, and the last QN net into the pin that leads to the scan output.
  set arrival {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [get_property $pin arrival_min_rise]
  }
  set ends {}
  set leaf_flops {}
  dict for {chain names} $chains {
    set flops [lrange $names 1 end-1]
    set first [$block findInst [lindex $flops 0]]
    set source [[$first findITerm SI] getNet]
    set last [$block findInst [lindex $flops end]]
    set sink [scan_out_sink $block [lindex $names end] [[$last findITerm QN] getNet]]
    dict set ends $chain [list $source $sink [llength $flops]]
    foreach name $flops {
      set inst [$block findInst $name]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaf_flops $leaf $inst
    }
  }

  set leaf_arrival {}
  foreach pool $pools {
    # LEAVES OF THE POOL
    set members {}
    foreach chain $pool {
      foreach name [lrange [dict get $chains $chain] 1 end-1] {
        dict set members $name 1
      }
    }
    set leaves {}
    dict for {leaf insts} $leaf_flops {
      set mine {}
      foreach inst $insts {
        if { [dict exists $members [$inst getName]] } {
          lappend mine $inst
        }
      }
      if { [llength $mine] == 0 } {
        continue
      }
      set sum_x 0
      set sum_arrival 0
      foreach inst $mine {
        incr sum_x [lindex [$inst getLocation] 0]
        set sum_arrival [expr { $sum_arrival + [dict get $arrival [$inst getName]] }]
      }
      dict set leaf_arrival $leaf [expr { $sum_arrival / [llength $mine] }]
      lappend leaves [list $leaf [expr { $sum_x / [llength $mine] }] \
        [expr { $sum_arrival / [llength $mine] }] $mine]
    }

    # STRIPS
    # Leaves are dealt west to east, so chain k keeps about the strip whose ports it has.
    set ordered {}
    foreach leaf [lsort -real -index 1 $leaves] {
      foreach inst [lindex $leaf 3] {
        lappend ordered [list $inst [lindex $leaf 0] [lindex $leaf 2]]
      }
    }
    set offset 0
    foreach chain [lsort -integer $pool] {
      set count [lindex [dict get $ends $chain] 2]
      set strip [lrange $ordered $offset [expr { $offset + $count - 1 }]]
      incr offset $count
      stitch_by_arrival $block $chain $strip [dict get $ends $chain]
      set new_order($chain) $::scan_reorder_last
    }
  }

  # ORDER BY LEAF
  # Count the links of the new order: within one leaf, to an earlier leaf, or to a later one, which
  # only a synchronizer's first stage moved off a chain's end can give.
  set same 0
  set earlier 0
  set later 0
  foreach chain [array names new_order] {
    set previous ""
    foreach inst $new_order($chain) {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne ""} {
        lassign $previous previous_leaf previous_arrival
        if {$leaf eq $previous_leaf} {
          incr same
        } elseif {[dict get $leaf_arrival $leaf] <= $previous_arrival} {
          incr earlier
        } else {
          incr later
          puts "scan reorder: chain $chain runs to a later leaf at [$inst getName]"
        }
      }
      set previous [list $leaf [dict get $leaf_arrival $leaf]]
    }
  }
  puts "scan reorder: $same links within a leaf, $earlier to a leaf clocked no later, $later to a later leaf"

  # LIST
  set file [open $list_file w]
  puts $file "# chain position instance (SI from the previous stage, QN to the next; every stage inverts)"
  puts $file "# ordered after the clock tree: each stage's successor shares its clock leaf or is clocked no later"
  dict for {chain names} $chains {
    puts $file "$chain 0 [lindex $names 0]"
    set position 0
    foreach inst $new_order($chain) {
      puts $file "$chain [incr position] [$inst getName]"
    }
    puts $file "$chain [incr position] [lindex $names end]"
  }
  close $file
  remove_unloaded_buffers $block
}

# The pin that the last stage's QN net feeds towards a scan output, through any buffers. Walking back
# from the port stops at a net that also feeds logic, because a buffer that repair shared between the
# scan output and functional loads must stay on its flop. Only the scan output's own path moves.
proc scan_out_sink { block port_name last_net } {
  set sink [$block findBTerm $port_name]
  set net [$sink getNet]
  while { $net ne $last_net } {
    if { [net_loads $net] > 1 } {
      return $sink
    }
    set output [$net getFirstOutput]
    if { $output eq "NULL" } {
      error "scan reorder: $port_name is not driven from its chain"
    }
    set driver [$output getInst]
    set sink [$driver findITerm A]
    if { $sink eq "NULL" } {
      error "scan reorder: $port_name is driven by [$driver getName], not by a buffer"
    }
    set net [$sink getNet]
  }
  return $sink
}

proc net_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# One chain: leaves from the latest clock to the earliest, each leaf's flops by nearest neighbour
proc stitch_by_arrival { block chain strip ends } {
  lassign $ends source sink
  set groups {}
  foreach entry $strip {
    lassign $entry inst leaf leaf_arrival
    dict lappend groups $leaf $inst
    dict set group_arrival $leaf $leaf_arrival
  }
  set leaf_order {}
  dict for {leaf insts} $groups {
    lappend leaf_order [list $leaf [dict get $group_arrival $leaf]]
  }
  set leaf_order [lsort -real -decreasing -index 1 $leaf_order]

  set here [lindex [[lindex [lindex $strip 0] 0] getLocation]]
  set order {}
  foreach entry $leaf_order {
    set rest [dict get $groups [lindex $entry 0]]
    while { [llength $rest] > 0 } {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $rest {
        lassign [$inst getLocation] x y
        set distance [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $rest $best]
      lappend order $inst
      set here [$inst getLocation]
      set rest [lreplace $rest $best $best]
    }
  }

  # A chain that ends on a synchronizer's first stage would carry its metastable output to the scan
  # output, so such a flop moves one place in from the end.
  set last [lindex $order end]
  if { [string match *stage1* [$last getName]] && [llength $order] > 1 } {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }

  # RESTITCH
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  $sink disconnect
  $sink connect [link_scan_stages $block $source $order]
  set ::scan_reorder_last $order
}

# Buffers and inverters that fed only a scan input before the new order, and now feed nothing
proc remove_unloaded_buffers { block } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { ![string match BUF* $master] && ![string match INV* $master] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        continue
      }
      if { [$inst isDoNotTouch] } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "scan reorder: $removed buffers left without a load removed"
}
