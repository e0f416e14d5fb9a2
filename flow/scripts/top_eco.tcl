# Metal-only ECO of release 1.4 on the routed top of release 1.3.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LOOKUPS
# Every object is found from the registers and ties that it serves, and each master and pin on the
# way is checked, so that the script stops on any other database than release 1.3's.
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

proc eco_master { inst } {
  return [[$inst getMaster] getName]
}

proc eco_expect { inst pattern } {
  if { ![string match $pattern [eco_master $inst]] } {
    eco_error "[$inst getName] is [eco_master $inst], not $pattern"
  }
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  eco_error "net [$net getName] has no driving cell"
}

proc eco_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_is_buffer { master } {
  return [expr { [string match BUF* $master] || [string match HB* $master] }]
}

proc eco_is_register { inst } {
  set master [eco_master $inst]
  return [expr { [string match *DFF* $master] || [string match SDF* $master] || [[$inst getMaster] isBlock] }]
}

# The first driver behind buffers and inverters, and the inversions on the way.
proc eco_source { net } {
  set inversions 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver [eco_driver $net]
    set master [eco_master $driver]
    if { [eco_is_buffer $master] } {
      set net [eco_net $driver A]
    } elseif { [string match INV* $master] } {
      set net [eco_net $driver A]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
  return [list "" $inversions]
}

# The gates of a register input's fan-in cone, up to registers and ports.
proc eco_cone { inst pin } {
  set cone {}
  set queue [list [eco_net $inst $pin]]
  array set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [info exists seen([$net getName])] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set seen([$net getName]) 1
    set driver [eco_driver $net]
    if { [eco_is_register $driver] } {
      continue
    }
    lappend cone $driver
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [lsort -unique $cone]
}

proc eco_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc eco_um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# Names are matched with the escapes of the netlist taken out.
proc eco_find { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [string map {\\ ""} [$inst getName]]] } {
      lappend found $inst
    }
  }
  return $found
}

# EDIT LOG
# Cells, nets and pins that the edits touch lose dont_touch, which the floorplan set on the ties and
# the spares, for as long as the edit takes.
set changed_nets {}
proc eco_free { inst net } {
  $inst setDoNotTouch 0
  if { $net != "NULL" } {
    $net setDoNotTouch 0
  }
}

proc eco_connect { inst pin net } {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  eco_free $inst $old
  eco_free $inst $net
  if { $old != "NULL" } {
    lappend ::changed_nets [$old getName]
    $iterm disconnect
  }
  if { $net != "NULL" } {
    $iterm connect $net
    lappend ::changed_nets [$net getName]
  }
  puts "eco: [$inst getName]/$pin [expr { $old == "NULL" ? "-" : [$old getName] }] -> [expr { $net == "NULL" ? "-" : [$net getName] }]"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# 1. START WHATEVER THE BUSY COPY SAYS (design review F1)
# In the start request's fan-in cone, the busy copy reaches one pin only, through an inverter: an OR
# input whose 0 removes the term. That pin moves to the tie-low net of the nearest spare group. The
# status read keeps the copy on its own gate.
set request [eco_inst "u_ctrl.u_status_cdc.start_request\$_DFFE_PP_"]
set busy [eco_inst "u_ctrl.u_status_cdc.copy_busy\$_DFFE_PP_"]
set busy_pins {}
foreach gate [eco_cone $request D] {
  if { [eco_is_buffer [eco_master $gate]] || [string match INV* [eco_master $gate]] } {
    continue
  }
  foreach iterm [$gate getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [eco_source [$iterm getNet]] source inversions
    if { $source != "" && [$source getName] == [$busy getName] } {
      lappend busy_pins [list $gate [[$iterm getMTerm] getName] $inversions]
    }
  }
}
if { [llength $busy_pins] != 1 } {
  eco_error "the busy copy reaches [llength $busy_pins] pins of the start request's cone, not 1:\
    [lmap entry $busy_pins { list [[lindex $entry 0] getName] [eco_master [lindex $entry 0]] [lindex $entry 1] }]"
}
lassign [lindex $busy_pins 0] accept_gate accept_pin inversions
eco_expect $accept_gate OR4x*
if { $inversions != 1 } {
  eco_error "[$accept_gate getName]/$accept_pin takes the busy copy's QN with $inversions inversions"
}
set term_net [eco_net $accept_gate $accept_pin]
set chain $accept_gate
foreach pattern {OR5x* INVx* OA211x*} {
  set next [lsort -unique [lmap iterm [eco_loads [eco_net $chain Y]] { $iterm getInst }]]
  if { [llength $next] != 1 } {
    eco_error "the accept term fans out to [llength $next] cells after [$chain getName]"
  }
  set chain [lindex $next 0]
  eco_expect $chain $pattern
}
if { [[eco_net $chain Y] getName] != [[eco_net $request D] getName] } {
  eco_error "[$chain getName] does not drive the start request"
}
puts "eco: accept's busy term is [$accept_gate getName]/$accept_pin ([eco_master $accept_gate]), net [$term_net getName]"

set place [eco_location $accept_gate]
set spare_tie ""
set spare_distance 1e18
foreach tie [eco_find "spare_*_tie"] {
  eco_expect $tie TIELOx*
  set distance [eco_distance [eco_location $tie] $place]
  if { $distance < $spare_distance } {
    set spare_tie $tie
    set spare_distance $distance
  }
}
if { $spare_tie == "" } {
  eco_error "no spare group"
}
set spare_zero [eco_net $spare_tie L]
puts "eco: nearest spare group's tie [$spare_tie getName], [eco_um $spare_distance] um away, net [$spare_zero getName]"
eco_connect $accept_gate $accept_pin $spare_zero

# 2. REVISION 0x02
# Bits 0 and 1 move to the tie of the other polarity beside them. Each bit keeps its net, whose
# driver changes, and the old tie is left with an open output.
foreach {bit new_value} {0 0 1 1} {
  set ties [eco_find "u_ctrl.u_apb.u_revision.g_bit\\\[$bit\\\].g_*.u_tie"]
  if { [llength $ties] != 1 } {
    eco_error "[llength $ties] ties for revision bit $bit"
  }
  set old_tie [lindex $ties 0]
  set alternate [eco_inst revision_alt_$bit]
  if { $new_value } {
    eco_expect $old_tie TIELOx*
    eco_expect $alternate TIEHIx*
    set old_pin L
    set new_pin H
  } else {
    eco_expect $old_tie TIEHIx*
    eco_expect $alternate TIELOx*
    set old_pin H
    set new_pin L
  }
  if { [[eco_pin $alternate $new_pin] getNet] != "NULL" } {
    eco_error "revision_alt_$bit is already connected"
  }
  set bit_net [eco_net $old_tie $old_pin]
  puts "eco: revision bit $bit, net [$bit_net getName] with [llength [eco_loads $bit_net]] loads, from [$old_tie getName] to [$alternate getName],\
    [eco_um [eco_distance [eco_location $old_tie] [eco_location $alternate]]] um away"
  eco_connect $old_tie $old_pin NULL
  eco_connect $alternate $new_pin $bit_net
  $alternate setDoNotTouch 1
  $bit_net setDoNotTouch 1
}

# ROUTING
# The edited nets keep their wires, and the router adds or trims what their pins need. Their new
# wires stay on M2 to M4, so that the masks from M5 up are those of release 1.3.
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $changed_nets] nets edited: $changed_nets"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M3
global_route -end_incremental
if { [info exists ::env(ECO_ROUTER_HOOK)] } {
  source $::env(ECO_ROUTER_HOOK)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas
write_db $::env(RESULTS_DIR)/6_1_fill.odb
