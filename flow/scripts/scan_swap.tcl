# Replace every plain flop by its scan twin, keeping its name, and tie the scan enable.
# The odb swap refuses masters with more pins, so each flop is rebuilt: SDFHx has CLK, D and QN as DFFHQNx, plus SE and SI.
proc swap_scan_flops { scan_enable } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour] } {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }

  # PLAIN FLOPS LEFT
  # The reset synchronizers keep their asynchronous flops, which have no scan twin and stay off the chains.
  set left 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^DFF} $master_name] && ![regexp {^DFFASRHQN} $master_name] } {
      puts "scan swap: [$inst getName] ($master_name) has no scan twin"
      incr left
    }
  }
  if { $left > 0 } {
    error "scan swap: $left flops have no scan twin"
  }
  puts "scan swap: $swapped flops now scan flops"
}
