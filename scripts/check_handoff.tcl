# INPUTS
set session $::env(HANDOFF_SESSION)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set kit $::env(HANDOFF_KIT)

# $corner is SS, TT or FF; the kit's cell views at that corner and the register file
proc read_cells {corner} {
  set lib_dir $::kit/lib/NLDM
  foreach flavour {LVT SLVT} {
    set files {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
    if {[llength $files] != 5} {
      puts "HANDOFF ERROR: [llength $files] $flavour cell libraries at $corner, not 5"
      exit 1
    }
    foreach file $files {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

set view_names {SS slow TT typ FF fast}

# port groups: a bus or a single port, with its direction
proc port_groups {} {
  set groups {}
  foreach port [get_ports *] {
    set name [regsub {\[\d+\]$} [get_full_name $port] {}]
    dict set groups $name [get_property $port direction]
  }
  return $groups
}

switch $session {
  views {
    # ABSTRACT
    read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
    if {[file exists $folder/${level}_overlap.lef]} {
      read_lef -tech $folder/${level}_overlap.lef
    }
    foreach lef [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $kit/lef/fakeregfile_128x64.lef {*}$::env(HANDOFF_MACRO_LEFS) $folder/$level.lef] {
      read_lef -library $lef
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      puts "HANDOFF ERROR: no macro $level in $level.lef"
      exit 1
    }
    set pins {}
    set supply 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        incr supply
      } else {
        dict set pins [$term getName] [string tolower [$term getIoType]]
      }
    }
    set overlap 0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "OVERLAP"} {
        set overlap [expr {$overlap + double([$box getDX]) * [$box getDY] / 1e6}]
      }
    }
    puts [format "LEF %s %.3f %.3f pins %d supply %d overlap %.1f" $level [expr {[$master getWidth] / 1000.0}] \
      [expr {[$master getHeight] / 1000.0}] [dict size $pins] $supply $overlap]

    # WRAPPER
    set widths {}
    dict for {name direction} $pins {
      set width 0
      if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
      }
      if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
      }
      dict set directions $name $direction
    }
    set wrapper $::env(HANDOFF_WORK)/${level}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${level}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $file "  [dict get $directions $name] $range$name;"
    }
    puts $file "  $level u_block ([join [lmap name [dict keys $widths] {format {.%s(%s)} $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    # TIMING MODELS
    # Each corner's model must carry exactly the abstract's signal pins.
    define_corners slow typ fast
    foreach corner {slow typ fast} {
      read_liberty -corner $corner $folder/${level}_$corner.lib
    }
    read_verilog $wrapper
    link_design ${level}_wrapper
    foreach corner {slow typ fast} {
      set ports [lmap port [get_lib_pins -quiet ${level}_$corner/$level/*] {get_name $port}]
      set extra [lmap port $ports {expr {[dict exists $pins $port] ? [continue] : $port}}]
      set absent [lmap pin [dict keys $pins] {expr {$pin in $ports ? [continue] : $pin}}]
      puts "LIB $corner ports [llength $ports] not_in_lef [llength $extra] not_in_lib [llength $absent] [lrange [concat $extra $absent] 0 3]"
    }
  }

  timing {
    # NETLIST, PARASITICS AND CONSTRAINTS
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    read_cells $corner
    foreach lib $::env(HANDOFF_MACRO_LIBS) {
      read_liberty [string map [list @CORNER@ [dict get $view_names $corner]] $lib]
    }
    read_verilog $folder/$level.v
    link_design $level
    read_spef $folder/${level}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $folder/${level}_${mode}_$corner.sdc
    set_propagated_clock [all_clocks]

    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    # A driver without a load (an unread input port, a spare tie cell) has no net in the SPEF and is
    # counted apart.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> total]} {
      puts "HANDOFF ERROR: no count of unannotated drivers in: $annotation"
      exit 1
    }
    set unannotated {}
    set dangling 0
    set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
    foreach {line name} $listed {
      set driver [get_pins -quiet $name]
      if {[llength $driver] && [$driver net] eq "NULL"} {
        # An open output of a spare cell has no net at all.
        incr dangling
        continue
      }
      if {![llength $driver]} {
        set driver [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $driver]
      set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                       [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
      if {$loads} {
        lappend unannotated $name
      } else {
        incr dangling
      }
    }
    if {[llength $listed] / 2 != $total} {
      puts "HANDOFF ERROR: $total unannotated drivers counted, [expr {[llength $listed] / 2}] listed"
      exit 1
    }
    puts [format "TIMING %s %s setup %.1f hold %.1f unannotated %d dangling %d %s" $mode $corner $setup $hold \
      [llength $unannotated] $dangling [lrange $unannotated 0 2]]

    # MASTERS AND CHAINS
    if {[info exists ::env(HANDOFF_CHAINS)]} {
      set masters {}
      foreach cell [get_cells *] {
        dict set masters [get_property $cell ref_name] 1
      }
      puts "MASTERS [dict keys $masters]"
      foreach list $::env(HANDOFF_CHAINS) {
        set file [open $folder/$list r]
        set stages 0
        set unknown {}
        while {[gets $file line] >= 0} {
          if {[string match #* $line] || [string trim $line] eq ""} continue
          lassign $line chain position name
          set found [expr {[llength [get_ports -quiet $name]] + [llength [get_cells -quiet $name]]}]
          if {!$found} {
            lappend unknown $name
          }
          incr stages
        }
        close $file
        puts "CHAINS $list stages $stages unknown [llength $unknown] [lrange $unknown 0 2]"
      }
    }
  }

  ports {
    # PORT GROUPS
    # The sign-off SDC is read before any clock is propagated, so the budgets count from the clock
    # port in the model and in the routed top alike. The model has no registers to take a mean
    # arrival from.
    set corner $::env(HANDOFF_CORNER)
    set source $::env(HANDOFF_SOURCE)
    read_cells $corner
    foreach lib $::env(HANDOFF_MACRO_LIBS) {
      read_liberty [string map [list @CORNER@ [dict get $view_names $corner]] $lib]
    }
    if {$source eq "model"} {
      read_liberty $folder/${level}_[dict get $view_names $corner].lib
      read_verilog $::env(HANDOFF_WORK)/${level}_wrapper.v
      link_design ${level}_wrapper
    } else {
      read_verilog $folder/$level.v
      link_design $level
      read_spef $folder/${level}_$corner.spef
    }
    set ::clock_tree_built 0
    read_sdc $::env(HANDOFF_SDC)

    # Propagated, the clock takes the model's clock tree path at the clk pin.
    set_propagated_clock [all_clocks]

    dict for {group direction} [port_groups] {
      set ports [get_ports -quiet [list $group ${group}\[*\]]]
      foreach check {max min} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -path_delay $check -from $ports -group_path_count 1]
        } else {
          set paths [find_timing_paths -path_delay $check -to $ports -group_path_count 1]
        }
        set slack none
        foreach path $paths {
          set value [get_property $path slack]
          if {$slack eq "none" || $value < $slack} {
            set slack [format %.1f $value]
          }
        }
        puts "PORTS $group $direction $check $slack"
      }
    }
  }

  default {
    puts "HANDOFF ERROR: unknown session $session"
    exit 1
  }
}
puts "HANDOFF SESSION DONE"
