# CELLS OF THE SRAM CHANNELS
# The placer keeps its cells out of the soft blockages, so the tie cells, gates and buffers that serve only the
# macros and the registers in a channel would stay outside it, with wires across the cluster. Each such cell is
# moved to the middle of the pins that it joins, and the legalizer that follows places it in the channel.
set block [ord::get_db_block]
set channel_boxes [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]} }]

proc in_channel {x y} {
  foreach box $::channel_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {[in_channel $x $y]} continue
  set xs {}
  set ys {}
  set inside 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} {
      set inside 0
      break
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set peer [$other getInst]
      if {[[$peer getMaster] isBlock]} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        continue
      }
      set box [$peer getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![in_channel $px $py]} {
        set inside 0
        break
      }
      lappend xs $px
      lappend ys $py
    }
    if {!$inside} break
  }
  if {!$inside || ![llength $xs]} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
  incr moved
}
puts "cells moved into the SRAM channels: $moved"
