# INPUTS
foreach name {SLVT_DEF SLVT_LEFS SLVT_LIMIT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "SLVT FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SLVT_LEFS) $::env(SLVT_DEF)] {
  if { ![file readable $file] } {
    puts "SLVT FAIL: cannot read $file"
    exit 1
  }
}

# READ
foreach lef $::env(SLVT_LEFS) {
  read_lef $lef
}
read_def $::env(SLVT_DEF)
set block [ord::get_db_block]

# COUNT
# Taps, fillers and decaps are not logic and stay out of the count, as do macros and hardened blocks.
array set count {L 0 SL 0 R 0 other 0}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![string match CORE* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr skipped
    continue
  }
  if { [regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour] } {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set cells [expr { $count(L) + $count(SL) + $count(R) + $count(other) }]
if { $cells == 0 } {
  puts "SLVT FAIL: no standard cells in $::env(SLVT_DEF)"
  exit 1
}

# REPORT
set share [expr { 100.0 * $count(SL) / $cells }]
puts [format "design %s, %s" [$block getName] $::env(SLVT_DEF)]
puts [format "cells %d (LVT %d, SLVT %d, RVT %d, other %d), %d physical or macro instances left out" \
  $cells $count(L) $count(SL) $count(R) $count(other) $skipped]
if { $share <= $::env(SLVT_LIMIT) } {
  puts [format "SLVT PASS %.2f %% of cells (at most %s %%)" $share $::env(SLVT_LIMIT)]
  exit 0
}
puts [format "SLVT FAIL %.2f %% of cells (at most %s %%)" $share $::env(SLVT_LIMIT)]
exit 1
