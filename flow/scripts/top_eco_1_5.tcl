# Metal-only ECO of release 1.5 on the routed top of release 1.4.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LOOKUPS
# The procedures of release 1.4's ECO script, which stays as it was, are taken from it unchanged.
set release_1_4 [open $::env(ECO_PROCS)]
set procs {}
set body ""
while { [gets $release_1_4 line] >= 0 } {
  if { [string match "proc *" $line] } {
    set body $line\n
  } elseif { $body != "" } {
    append body $line\n
    if { $line == "\}" } {
      lappend procs $body
      set body ""
    }
  }
}
close $release_1_4
if { [llength $procs] < 10 } {
  puts "ECO-ERROR: [llength $procs] procedures read from $::env(ECO_PROCS)"
  exit 1
}
foreach body $procs {
  eval $body
}

# The net of a pin, checked against the register that it must come from and the inversions on the way.
proc eco_expect_source { inst pin register inversions } {
  set net [eco_net $inst $pin]
  lassign [eco_source $net] source found
  if { $source == "" || ![string match $register [string map {\\ ""} [$source getName]]] || $found % 2 != $inversions } {
    eco_error "[$inst getName]/$pin ([$net getName]) does not come from $register with [expr { $inversions ? "an odd" : "an even" }] number of inversions"
  }
  return $net
}

proc eco_new_net { name } {
  if { [$::block findNet $name] != "NULL" } {
    eco_error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::changed_nets $name
  return $net
}

# A spare is free while each of its inputs is on its group's tie and its output is open.
proc eco_spare { group master tie_net } {
  set found [eco_find "${group}_${master}_*"]
  foreach spare $found {
    set free 1
    foreach iterm [$spare getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && ($net == "NULL" || [$net getName] != [$tie_net getName]) } {
        set free 0
      }
      if { [$iterm isOutputSignal] && $net != "NULL" } {
        set free 0
      }
    }
    if { $free } {
      return $spare
    }
  }
  eco_error "no free $master in group $group"
}

set changed_nets {}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# 1. THE HANDSHAKE AS RELEASE 1.4 BUILT IT
# The start request's D comes from an OA211: (accept | start_request) & APB reset & !copy_start_seen,
# where accept is the inverted OR5 of the write decode and an OR4 of start_request, the spare tie
# that release 1.4 put on the busy term, copy_start_seen and !mode_sync.
set cdc u_ctrl.u_status_cdc
set request [eco_inst "$cdc.start_request\$_DFFE_PP_"]
set hold [eco_driver [eco_net $request D]]
eco_expect $hold OA211x*
set request_net [eco_expect_source $hold A2 "$cdc.start_request*" 1]
set reset_net [eco_expect_source $hold B "u_rst_apb.stage2*" 1]
set seen_n_net [eco_expect_source $hold C "$cdc.copy_start_seen*" 0]
set request_n_net [eco_net $request QN]

set accept_inverter [eco_driver [eco_net $hold A1]]
eco_expect $accept_inverter INVx*
set decode_net [eco_net $accept_inverter A]
set decode [eco_driver $decode_net]
eco_expect $decode OR5x*
set terms {}
foreach pin {A B C D E} {
  set driver [eco_driver [eco_net $decode $pin]]
  if { [string match OR4x* [eco_master $driver]] && [string match spare_*_zero [[eco_net $driver B] getName]] } {
    lappend terms $driver
  }
}
if { [llength $terms] != 1 } {
  eco_error "[llength $terms] OR4s behind [$decode getName] with pin B on a spare tie, not 1"
}
set terms [lindex $terms 0]
eco_expect_source $terms A "$cdc.start_request*" 1
set seen_net [eco_expect_source $terms C "$cdc.copy_start_seen*" 1]
set mode_n_net [eco_expect_source $terms D "$cdc.u_sync_mode.q*" 0]
set group_tie_net [eco_net $terms B]
puts "eco: start request [$request getName], hold [$hold getName], accept [$accept_inverter getName] after [$decode getName], terms [$terms getName]"

# The status read: BUSY's AO21 takes !start_request beside !copy_busy, and the OA332s of DONE and
# FAIL take start_request in the OR group of their copy's QN.
set busy_gate ""
foreach iterm [eco_loads $request_n_net] {
  set gate [$iterm getInst]
  if { [string match AO21x* [eco_master $gate]] && [[$iterm getMTerm] getName] == "A1" } {
    eco_expect_source $gate A2 "$cdc.copy_busy*" 0
    set busy_gate $gate
  }
}
if { $busy_gate == "" } {
  eco_error "no AO21 of BUSY on [$request_n_net getName]"
}
set status_pins {}
foreach {copy group} {copy_done B copy_failed A} {
  set found ""
  foreach iterm [eco_loads $request_net] {
    set gate [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [string match OA332x* [eco_master $gate]] && [string index $pin 0] == $group } {
      eco_expect_source $gate ${group}1 "$cdc.$copy*" 0
      set found [list $gate $pin]
    }
  }
  if { $found == "" } {
    eco_error "no OA332 of $copy on [$request_net getName]"
  }
  lappend status_pins $found
}
puts "eco: BUSY [$busy_gate getName], DONE and FAIL [lmap entry $status_pins { list [[lindex $entry 0] getName] [lindex $entry 1] }]"

# 2. SPARES
# The nearest group that has every gate free, and its flop.
set place [eco_location $hold]
set group ""
set group_distance 1e18
foreach tie [eco_find "spare_*_tie"] {
  set name [string range [$tie getName] 0 end-4]
  set distance [eco_distance [eco_location $tie] $place]
  if { $distance < $group_distance && [llength [eco_find "${name}_SDFHx1_*"]] > 0 } {
    set group $name
    set group_distance $distance
  }
}
set tie_net [$::block findNet ${group}_zero]
if { $group == "" || $tie_net == "NULL" } {
  eco_error "no spare group"
}
foreach {role master} {take OAI22x1 take_n NAND2x1 next AOI21x1 flop SDFHx1 pending INVx2 idle NOR2x1 masked AOI22x1} {
  set spare($role) [eco_spare $group $master $tie_net]
  puts "eco: $role on [$spare($role) getName]"
}
puts "eco: spare group $group, [eco_um $group_distance] um away"

# 3. CLOCK LEAF
# The leaf net of the pclk tree, among those that clock the status crossing, with a pin nearest the
# spare flop. The flop becomes one more sink of it.
set flop_place [eco_location $spare(flop)]
set leaf ""
set leaf_distance 1e18
foreach inst [eco_find "$cdc.*"] {
  if { ![eco_is_register $inst] } {
    continue
  }
  set clock [eco_net $inst CLK]
  if { ![string match clknet_leaf_*_pclk [$clock getName]] } {
    continue
  }
  foreach iterm [$clock getITerms] {
    set distance [eco_distance [eco_location [$iterm getInst]] $flop_place]
    if { $distance < $leaf_distance } {
      set leaf $clock
      set leaf_distance $distance
    }
  }
}
if { $leaf == "" } {
  eco_error "no leaf of pclk clocks the status crossing"
}
puts "eco: clock leaf [$leaf getName] with [llength [eco_loads $leaf]] sinks, a pin [eco_um $leaf_distance] um from the flop"

# 4. SCAN STITCH
# The pair of neighbours on the APB chain, both on the leaf, with the shortest detour through the
# flop. Every stage inverts, so the flop takes the first one's QN and gives its QN to the second.
set chain_file [open $::env(ECO_APB_CHAIN)]
set header {}
set stages {}
while { [gets $chain_file line] >= 0 } {
  if { [string index $line 0] == "#" } {
    lappend header $line
  } elseif { [regexp {^(\S+) (\S+) (\S+)$} $line -> chain position name] } {
    lappend stages [list $chain $position $name]
  } else {
    eco_error "chain list line not read: $line"
  }
}
close $chain_file
set best ""
set best_detour 1e18
for { set index 1 } { $index < [llength $stages] - 2 } { incr index } {
  set first [$::block findInst [lindex $stages $index 2]]
  set second [$::block findInst [lindex $stages [expr { $index + 1 }] 2]]
  if { $first == "NULL" || $second == "NULL" } {
    eco_error "chain list names [lindex $stages $index 2] or its successor, which the database lacks"
  }
  if { [[eco_net $first CLK] getName] != [$leaf getName] || [[eco_net $second CLK] getName] != [$leaf getName] } {
    continue
  }
  set detour [expr { [eco_distance [eco_location $first] $flop_place] + [eco_distance $flop_place [eco_location $second]]
                     - [eco_distance [eco_location $first] [eco_location $second]] }]
  if { $detour < $best_detour } {
    set best $index
    set best_detour $detour
  }
}
if { $best == "" } {
  eco_error "no two neighbours of the APB chain on [$leaf getName]"
}
set first [$::block findInst [lindex $stages $best 2]]
set second [$::block findInst [lindex $stages [expr { $best + 1 }] 2]]
set link_net [eco_net $first QN]
if { [[eco_net $second SI] getName] != [$link_net getName] } {
  eco_error "[$second getName]/SI is not on [$first getName]/QN"
}
set enable_net [eco_net $first SE]
if { [[eco_net $second SE] getName] != [$enable_net getName] } {
  eco_error "[$first getName] and [$second getName] have different scan enables"
}
puts "eco: chain [lindex $stages $best 0] between [$first getName] (stage [lindex $stages $best 1]) and [$second getName],\
  detour [eco_um $best_detour] um, scan enable [$enable_net getName]"

# 5. PENDING START (design review F2)
# The OR4 loses start_request and copy_start_seen, so the inverted OR5 is mode & start write alone.
# take = (mode & start write) | pending replaces it in the request's hold gate, whose other pins keep
# the request while the handshake runs. pending_next = take & APB reset & (request | seen). The OAI22
# keeps A2 and B2 on its group's tie.
eco_connect $terms A $group_tie_net
eco_connect $terms C $group_tie_net

set take_net [eco_new_net ${cdc}.start_take]
set take_n_net [eco_new_net ${cdc}.start_take_reset_n]
set next_net [eco_new_net ${cdc}.start_pending_next]
set pending_n_net [eco_new_net ${cdc}.start_pending_n]
set pending_net [eco_new_net ${cdc}.start_pending]
set idle_net [eco_new_net ${cdc}.start_idle]
set masked_net [eco_new_net ${cdc}.start_masked]

# The inverter that gave accept is left with an open output. Its net loses its wire now and goes
# once the route is done.
set old_accept [eco_net $hold A1]
eco_connect $accept_inverter Y NULL
if { [llength [$old_accept getITerms]] != 1 } {
  eco_error "[$old_accept getName] has other pins than the hold gate's"
}
if { [$old_accept getWire] != "NULL" } {
  odb::dbWire_destroy [$old_accept getWire]
}

# BUSY reads (!request & !pending & !busy) inverted, and DONE and FAIL are masked by request | pending.
set connections [list \
  $spare(take)    A1  $pending_n_net \
  $spare(take)    B1  $decode_net \
  $spare(take)    Y   $take_net \
  $hold           A1  $take_net \
  $spare(take_n)  A   $take_net \
  $spare(take_n)  B   $reset_net \
  $spare(take_n)  Y   $take_n_net \
  $spare(next)    A1  $request_n_net \
  $spare(next)    A2  $seen_n_net \
  $spare(next)    B   $take_n_net \
  $spare(next)    Y   $next_net \
  $spare(flop)    D   $next_net \
  $spare(flop)    CLK $leaf \
  $spare(flop)    SE  $enable_net \
  $spare(flop)    SI  $link_net \
  $spare(flop)    QN  $pending_n_net \
  $second         SI  $pending_n_net \
  $spare(pending) A   $pending_n_net \
  $spare(pending) Y   $pending_net \
  $spare(idle)    A   $request_net \
  $spare(idle)    B   $pending_net \
  $spare(idle)    Y   $idle_net \
  $busy_gate      A1  $idle_net \
  $spare(masked)  A1  $request_n_net \
  $spare(masked)  A2  $pending_n_net \
  $spare(masked)  Y   $masked_net]
foreach entry $status_pins {
  lappend connections [lindex $entry 0] [lindex $entry 1] $masked_net
}
foreach {inst pin net} $connections {
  eco_connect $inst $pin $net
}
foreach role [array names spare] {
  $spare($role) setDoNotTouch 1
}

# 6. REVISION 0x03
# Bit 0 goes back to its own tie, and its alternate is left open again.
set ties [eco_find "u_ctrl.u_apb.u_revision.g_bit\\\[0\\\].g_*.u_tie"]
if { [llength $ties] != 1 } {
  eco_error "[llength $ties] ties for revision bit 0"
}
set tie [lindex $ties 0]
eco_expect $tie TIEHIx*
set alternate [eco_inst revision_alt_0]
eco_expect $alternate TIELOx*
if { [[eco_pin $tie H] getNet] != "NULL" } {
  eco_error "[$tie getName] is connected"
}
set bit_net [eco_net $alternate L]
eco_connect $alternate L NULL
eco_connect $tie H $bit_net
$tie setDoNotTouch 1
$alternate setDoNotTouch 1
$bit_net setDoNotTouch 1

# CHAIN LIST
set chain [lindex $stages $best 0]
set output [open $::env(RESULTS_DIR)/rcp_top_apb_chain.txt w]
puts $output [join $header \n]
set position 0
foreach stage $stages {
  puts $output "[lindex $stage 0] $position [lindex $stage 2]"
  incr position
  if { [lindex $stage 2] == [$first getName] } {
    puts $output "$chain $position [$spare(flop) getName]"
    incr position
  }
}
close $output
puts "eco: chain $chain now has [expr { $position - 2 }] flops"

# ROUTING
# The edited nets keep their wires, and the router adds or trims what their pins need. The clock's
# layers stay as the tree was routed, since the detailed router reroutes every net with wires above
# the highest layer of either setting.
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $changed_nets] nets edited: $changed_nets"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -end_incremental
if { [info exists ::env(ECO_ROUTER_HOOK)] } {
  source $::env(ECO_ROUTER_HOOK)
}

# Every net that the ECO leaves alone is held while the detailed router works: it is special for as
# long, so the router takes its wires as fixed shapes and routes it no more. Without this the router
# moved neighbours whose wires run over the spare group to reach the new pins.
foreach name $changed_nets {
  set edited($name) 1
}
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" || [info exists edited([$net getName])] } {
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

foreach net $held {
  $net clearSpecial
}
odb::dbNet_destroy $old_accept
check_antennas
write_db $::env(RESULTS_DIR)/6_1_fill.odb
