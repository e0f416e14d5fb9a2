source [file join [file dirname [info script]] top_query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE FEEDS
# Current enters a slice's M6 pins only under the top's M7 straps. The slice's own IR analysis is
# fed at these points, given in the slice's own coordinates.
set feeds [open $::env(RESULTS_DIR)/slice_feeds.tsv w]
puts $feeds "instance\torientation\tnet\tlayer\tx_um\twidth_um"
dict for {index inst} [slice_instances] {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set xs {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]
            || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
          continue
        }
        set center [expr {([$shape xMin] + [$shape xMax]) / 2 - [$box xMin]}]
        if {[string match *Y* [$inst getOrient]]} {
          set center [expr {[$box dx] - $center}]
        }
        dict set xs $center [$shape getDX]
      }
    }
    foreach center [lsort -integer [dict keys $xs]] {
      puts $feeds [format "%s\t%s\t%s\tM7\t%.3f\t%.3f" [$inst getName] [$inst getOrient] $net_name \
        [expr {double($center) / $dbu}] [expr {double([dict get $xs $center]) / $dbu}]]
    }
    puts "[$inst getName] $net_name: [dict size $xs] M7 feeds"
  }
}
close $feeds

source [file join [file dirname [info script]] top_pins.tcl]
