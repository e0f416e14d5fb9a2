# ECO of the control block's crossings on the routed top of release 1.1 (release 1.2).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# LOOKUPS
# The edits find their gates from the registers that they serve and check every master and pin on the
# way, so that the script stops on any other database than release 1.1's.
proc eco_error { message } {
  puts "ECO-ERROR: $message"
  exit 1
}

proc eco_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    eco_error "no instance $name"
  }
  return $inst
}

proc eco_pin { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    eco_error "no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc eco_net { inst pin } {
  set net [[eco_pin $inst $pin] getNet]
  if { $net == "NULL" } {
    eco_error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  eco_error "net [$net getName] has no driving cell"
}

proc eco_expect { inst pattern } {
  set master [[$inst getMaster] getName]
  if { ![string match $pattern $master] } {
    eco_error "[$inst getName] is $master, not $pattern"
  }
}

# Follows a net back through buffers and inverters to the first other driver. Returns that instance
# and the number of inversions on the way.
proc eco_source { net } {
  set inversions 0
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list "" $inversions]
    }
    set driver [eco_driver $net]
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] || [string match HB* $master] } {
      set net [eco_net $driver A]
    } elseif { [string match INV* $master] } {
      set net [eco_net $driver A]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
}

proc eco_is_reset { net root inversions } {
  lassign [eco_source $net] driver count
  return [expr { $driver != "" && [$driver getName] == $root && $count % 2 == $inversions % 2 }]
}

proc eco_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# The nets of one polarity in a buffer tree, each with its driver's place.
proc eco_tree_nets { net polarity } {
  set found {}
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if { $parity == $polarity } {
      lappend found [list $net [eco_location [eco_driver $net]]]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match HB* $master] } {
        lappend queue [list [eco_net $inst Y] $parity]
      } elseif { [string match INV* $master] } {
        lappend queue [list [eco_net $inst Y] [expr { 1 - $parity }]]
      }
    }
  }
  return $found
}

proc eco_nearest_net { candidates place } {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate net location
    set distance [eco_distance $location $place]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    eco_error "no candidate net near $place"
  }
  return $best
}

# EDIT LOG
set changed_nets {}
proc eco_connect { inst pin net } {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    lappend ::changed_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets [$net getName]
  puts "eco: [$inst getName]/$pin [expr { $old == "NULL" ? "-" : [$old getName] }] -> [$net getName]"
}

proc eco_new_cell { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    eco_error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  puts "eco: new cell $name ($master_name)"
  return $inst
}

proc eco_new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# FREE SITES
# A new cell takes the place of filler and decap cells next to the logic it serves, in the nearest
# run of them that is wide enough. No other cell moves.
proc eco_is_filler { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match FILLER* $master] || [string match DECAP* $master] }]
}

proc eco_place { inst near } {
  set width [[$inst getMaster] getWidth]
  set fillers {}
  foreach candidate [$::block getInsts] {
    if { [eco_is_filler $candidate] } {
      set distance [eco_distance [eco_location $candidate] $near]
      if { $distance < 20 * $::dbu } {
        lappend fillers [list $distance $candidate]
      }
    }
  }
  foreach entry [lsort -real -index 0 $fillers] {
    set first [lindex $entry 1]
    set box [$first getBBox]
    set row_y [$box yMin]
    set run [list $first]
    set right [$box xMax]
    while { $right - [$box xMin] < $width } {
      set next ""
      foreach other $fillers {
        set other_inst [lindex $other 1]
        set other_box [$other_inst getBBox]
        if { [$other_box yMin] == $row_y && [$other_box xMin] == $right } {
          set next $other_inst
        }
      }
      if { $next == "" } {
        break
      }
      lappend run $next
      set right [[$next getBBox] xMax]
    }
    if { $right - [$box xMin] < $width } {
      continue
    }
    set x [$box xMin]
    set orient [$first getOrient]
    foreach filler $run {
      puts "eco: [$inst getName] takes the place of [$filler getName] ([[$filler getMaster] getName])"
      odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    puts [format "eco: %s placed at (%.3f %.3f) %s" [$inst getName] [expr { double($x) / $::dbu }] \
      [expr { double($row_y) / $::dbu }] $orient]
    return
  }
  eco_error "no free sites for [$inst getName] near $near"
}

proc eco_centre { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_location $inst] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# The routing layers as the floorplan set them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# 1. START IN THE FIRST TRANSFER AFTER AN APB RESET
# The mbist_mode synchronizer no longer takes the APB reset. Each of its stages has a NOR2 of the
# reset and the inverted data, whose reset input now joins the data input: a change in metal alone.
set apb_reset_root u_rst_apb.stage2\$_DFF_PN0_
foreach stage {stage1 q} {
  set flop [eco_inst "u_ctrl.u_status_cdc.u_sync_mode.$stage\$_DFF_P_"]
  set gate [eco_driver [eco_net $flop D]]
  eco_expect $gate NOR2x1_ASAP7_75t_*
  set reset_pin ""
  set data_pin ""
  foreach pin {A B} {
    if { [eco_is_reset [eco_net $gate $pin] $apb_reset_root 0] } {
      set reset_pin $pin
    } else {
      set data_pin $pin
    }
  }
  if { $reset_pin == "" || $data_pin == "" } {
    eco_error "[$gate getName] is not a NOR2 of the APB reset and data"
  }
  eco_connect $gate $reset_pin [eco_net $gate $data_pin]
}

# 2. LINK CREDITS AT THE END OF A CORE RESET
# No transfer starts at the edge of a configuration write. The gate that gives the transfer's
# enable (send and out of APB reset) takes its reset term from a new AOI21 of the write strobe
# and the reset, as the pending flag's gate forms them.
set request [eco_inst "u_ctrl.u_cfg_cdc.request\$_DFFE_PP_"]
set toggle [eco_driver [eco_net $request D]]
eco_expect $toggle AO32x1_ASAP7_75t_*
set send_gate [eco_driver [eco_net $toggle B2]]
eco_expect $send_gate OA211x2_ASAP7_75t_*
if { ![eco_is_reset [eco_net $send_gate C] $apb_reset_root 1] } {
  eco_error "[$send_gate getName]/C is not the APB reset"
}
set pending [eco_inst "u_ctrl.u_cfg_cdc.pending\$_DFF_P_"]
set pending_gate [eco_driver [eco_net $pending D]]
eco_expect $pending_gate AO221x1_ASAP7_75t_*
if { ![eco_is_reset [eco_net $pending_gate C] $apb_reset_root 0] } {
  eco_error "[$pending_gate getName]/C is not the APB reset"
}
set send_hold [eco_new_cell eco_cfg_send_hold AOI21x1_ASAP7_75t_L]
eco_connect $send_hold A1 [eco_net $pending_gate A1]
eco_connect $send_hold A2 [eco_net $pending_gate A2]
eco_connect $send_hold B [eco_net $pending_gate C]
set send_enable [eco_new_net eco_cfg_send_enable]
eco_connect $send_hold Y $send_enable
eco_connect $send_gate C $send_enable
eco_place $send_hold [eco_location $send_gate]

# 3. START DURING A CORE RESET
# The start acknowledge takes a rising request only out of reset: a new OA21 of the core reset's
# release and the acknowledge itself gates the synchronized request into it.
set seen [eco_inst "u_ctrl.u_status_cdc.start_seen\$_DFF_P_"]
set start_sync [eco_driver [eco_net $seen D]]
eco_expect $start_sync INV*
lassign [eco_source [eco_net $start_sync A]] sync_flop inversions
if { [$sync_flop getName] != "u_ctrl.u_status_cdc.u_sync_start.q\$_DFF_P_" || $inversions != 0 } {
  eco_error "start_seen/D is not the start synchronizer's output"
}
set seen_true ""
foreach iterm [[eco_net $seen QN] getITerms] {
  set inst [$iterm getInst]
  if { [string match INV* [[$inst getMaster] getName]] && ![$iterm isOutputSignal] } {
    set seen_true [eco_net $inst Y]
  }
}
if { $seen_true == "" } {
  eco_error "start_seen has no true output"
}
set core_reset [eco_net [eco_inst "u_rst_core.stage2\$_DFF_PN0_"] QN]
set core_released [eco_nearest_net [eco_tree_nets $core_reset 1] [eco_location $seen]]
set seen_hold [eco_new_cell eco_start_seen_hold OA21x2_ASAP7_75t_L]
set seen_next [eco_new_net eco_start_seen_next]
set sync_net [eco_net $seen D]
eco_connect $seen_hold A1 $core_released
eco_connect $seen_hold A2 $seen_true
eco_connect $seen_hold B $sync_net
eco_connect $seen_hold Y $seen_next
eco_connect $seen D $seen_next
eco_place $seen_hold [eco_centre [list $seen $start_sync]]

# SUPPLIES AND FILL
global_connect
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose

# ROUTING
# The changed nets keep their wires, and the router adds or trims what their pins need.
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $changed_nets] nets edited: $changed_nets"
global_route -end_incremental
if { [info exists ::env(ECO_ROUTER_HOOK)] } {
  source $::env(ECO_ROUTER_HOOK)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas
write_db $::env(RESULTS_DIR)/6_1_fill.odb
