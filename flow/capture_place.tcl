# Read-capture registers under their SRAM data pins
#
# The floorplan fences each SRAM's read-capture registers into a strip along its
# pin edge, but the placer gathers them toward their loads at one end of the
# strip. An A_DOUT pin may drive 64 fF; routed, the nets from the far pins
# reached 139 fF (run closure_merged_rtl). Each register is set below or above
# its own pin, inside the strip, with the test multiplexer's cells between it
# and the pin just outside the strip, and detailed placement legalizes them.

set block [ord::get_db_block]
set moved 0
set distance 0.0
foreach wrapper {ws0 ws1 cg0 cg1 rep nc0 nc1 tw} {
  set macro [find_macro $wrapper]
  set region [$block findRegion ${wrapper}_capture]
  if {$region eq "NULL"} {
    error "no capture strip for $wrapper"
  }
  set strip [lindex [$region getBoundaries] 0]
  set strip_y [expr {([$strip yMin] + [$strip yMax]) / 2}]
  # Multiplexer cells stand just outside the strip, on the side away from the SRAM
  set macro_y [expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2}]
  set row [expr {[$strip getDY] / 4}]
  if {$macro_y > $strip_y} {
    set outer_y [expr {[$strip yMin] - $row / 2}]
  } else {
    set outer_y [expr {[$strip yMax] + $row / 2}]
  }
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "no shape for [$macro getName]/[[$iterm getMTerm] getName]"
    }
    # Follow the pin through the test multiplexer to its register
    set stack [list [list $net 0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] current depth
      set stack [lrange $stack 0 end-1]
      foreach load [$current getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![$load isInputSignal]} continue
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set new_x [expr {max([$strip xMin], min([$strip xMax] - $width, $pin_x - $width / 2))}]
        if {[$master isSequential]} {
          set new_y [expr {$strip_y - $height / 2}]
        } else {
          set new_y [expr {$outer_y - $height / 2}]
        }
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        incr moved
        set distance [expr {$distance + abs($new_x - $old_x) + abs($new_y - $old_y)}]
        if {[$master isSequential] || $depth >= 2} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
}
puts [format "flow: %d read-capture cells set at their SRAM pins, moved %.0f um in all" $moved \
  [expr {$distance / [$block getDbUnitsPerMicron]}]]
