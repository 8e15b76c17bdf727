source flow/nel/settings.tcl

set database [expr {[info exists ::env(NEL_DB)] ? $::env(NEL_DB) : "$build_dir/6_final.odb"}]
# SLVT target, which NEL_LIMIT_SLVT_PCT may tighten for a test but never relax
set limit 35.0
if {[info exists ::env(NEL_LIMIT_SLVT_PCT)]} {
  if {$::env(NEL_LIMIT_SLVT_PCT) > $limit} {
    error "vt_report: NEL_LIMIT_SLVT_PCT = $::env(NEL_LIMIT_SLVT_PCT) is looser than the target $limit"
  }
  set limit $::env(NEL_LIMIT_SLVT_PCT)
}

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [kit_lef $tag]
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
read_db $database

set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    error "vt_report: no threshold flavour in $name"
  }
  dict incr counts $flavour
  incr cells
}
if {$cells == 0} {
  error "vt_report: $database has no standard cells"
}

set lines [list "cells $cells (filler, taps and macros aside)"]
foreach flavour [lsort [dict keys $counts]] {
  lappend lines [format "  %-4s %6d  %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
set share [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
set passed [expr {$share <= $limit}]
lappend lines [format "SLVT share %.1f%%, limit %g%%: %s" $share $limit [expr {$passed ? "pass" : "FAIL"}]]
set channel [open $build_dir/reports/vt_report.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {!$passed} {
  exit 1
}
