# Stitch scan flops into balanced chains by location and write the chain list.
# Flops are cut into vertical strips of equal count, one strip a chain. Each chain runs south
# along the west half of its strip and back north along the east half, so both its ends lie
# near pins on the north edge. SDFHx has only QN, so every stage inverts.
# Chain k uses the ports scan_in[first + k] and scan_out[first + k]. Without a list of
# instances every scan flop of the block is stitched; a level with two clocks calls this
# once for each clock's flops.
proc stitch_scan_chains { chains scan_in scan_out list_file { first 0 } { instances {} } } {
  set block [ord::get_db_block]

  if { [llength $instances] == 0 } {
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        lappend instances $inst
      }
    }
  }
  set flops {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  if { $total == 0 } {
    error "scan stitch: no scan flops"
  }
  set flops [lsort -integer -index 1 $flops]

  set list [open $list_file a]
  puts $list "# chain position instance (SI from the previous stage, QN to the next; every stage inverts)"
  set longest 0

  for { set index 0 } { $index < $chains } { incr index } {
    set chain [expr { $first + $index }]
    set start [expr { $index * $total / $chains }]
    set end [expr { ($index + 1) * $total / $chains - 1 }]
    set strip [lrange $flops $start $end]
    set half [expr { [llength $strip] / 2 }]
    set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
    set north [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order [concat $south $north]

    # A chain that ends on a synchronizer's first stage would carry its metastable output to the
    # scan port, so such a flop moves one place in from the end.
    set last [lindex $order end]
    if { [string match *stage1* [[lindex $last 0] getName]] && [llength $order] > 1 } {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }

    # SCAN IN
    set in_term [$block findBTerm "$scan_in\[$chain\]"]
    set previous [$in_term getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
      $in_term connect $previous
    }
    puts $list "$chain 0 $scan_in\[$chain\]"

    # STAGES
    set stages [lmap flop $order { lindex $flop 0 }]
    set previous [link_scan_stages $block $previous $stages]
    set position 0
    foreach inst $stages {
      incr position
      puts $list "$chain $position [$inst getName]"
    }
    set longest [expr { max($longest, $position) }]

    # SCAN OUT
    # The RTL ties each scan output low; its tie cell goes, and the port joins the last stage.
    set out_term [$block findBTerm "$scan_out\[$chain\]"]
    set tied [$out_term getNet]
    if { $tied != "NULL" } {
      foreach driver [$tied getITerms] {
        set tie [$driver getInst]
        if { [string match TIE* [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
        } else {
          error "scan stitch: $scan_out\[$chain\] is driven by [$tie getName]"
        }
      }
      $out_term disconnect
      odb::dbNet_destroy $tied
    }
    $out_term connect $previous
    puts $list "$chain [expr { $position + 1 }] $scan_out\[$chain\]"
  }
  close $list
  puts "scan stitch: $total flops in $chains chains, longest $longest"
  if { $longest > 1000 } {
    error "scan stitch: a chain of $longest flops is over 1000"
  }
}

# Each stage's SI from the net before it, and its QN net to the next; returns the last QN net
proc link_scan_stages { block previous insts } {
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  return $previous
}
