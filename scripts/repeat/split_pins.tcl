# Diagnostic, not part of the flow: standard-cell pins whose M2 shape holds a point where a wire
# of their own net is cut on a gcell line, the spots where the router stopped with DRT-1231.
# usage: SCAN_DB=6_final.odb SCAN_OUT=pins.txt openroad -no_init -no_splash -exit scripts/repeat/split_pins.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
puts "scan: gcell lines [llength $lines_x] x, [llength $lines_y] y"
set layer [[$block getTech] findLayer M2]

proc pin_boxes {iterm layer} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] origin_x origin_y
  lassign [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} [$inst getOrient]] sign_x sign_y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        set xs [lsort -integer [list [expr {$origin_x + $sign_x * [$box xMin]}] [expr {$origin_x + $sign_x * [$box xMax]}]]]
        set ys [lsort -integer [list [expr {$origin_y + $sign_y * [$box yMin]}] [expr {$origin_y + $sign_y * [$box yMax]}]]]
        lappend boxes [concat [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
      }
    }
  }
  return $boxes
}

set checked 0
set found {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes [pin_boxes $iterm $layer]
    if {[llength $boxes] > 0} {
      lappend pins $iterm $boxes
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  incr checked
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set on_m2 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set on_m2 [expr {[$decoder getLayer] eq $layer}]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set on_m2 [expr {[$decoder getLayer] eq $layer}]
    } elseif {$on_m2 && ($op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT)} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      set on_x [expr {[lsearch -exact -integer -sorted $lines_x $x] >= 0}]
      set on_y [expr {[lsearch -exact -integer -sorted $lines_y $y] >= 0}]
      if {!$on_x && !$on_y} {
        continue
      }
      foreach {iterm boxes} $pins {
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set key "$name [$net getName] $x $y $box"
            if {[lsearch -exact $found $key] < 0} {
              lappend found $key
            }
          }
        }
      }
    }
  }
  $decoder -delete
}
puts "scan: $checked nets with M2 pin shapes checked, [llength $found] cut points on them"
set channel [open $::env(SCAN_OUT) w]
foreach line $found {
  puts $channel $line
}
close $channel
