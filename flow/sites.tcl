# Free placement sites

# Return the free site nearest to x, y for a cell of the given width, searched in
# the rows within 40 um of y and 200 um of x, as a list of x, y and orientation.
proc free_site {width x y} {
  set block [ord::get_db_block]
  set reach [expr {200 * [$block getDefUnits]}]
  set rise [expr {40 * [$block getDefUnits]}]

  # Collect the placed cells in the window
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $rise || [$box yMin] > $y + $rise} {
      continue
    }
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Try each row near y, and each gap in it, for the position nearest to x
  set best ""
  set best_cost 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $rise || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set spans {}
    foreach cell $taken {
      lassign $cell x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
        lappend spans [list $x1 $x2]
      }
    }
    set start [$box xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x1 x2
      set low [expr {[$box xMin] + $site * int(ceil(double($start - [$box xMin]) / $site))}]
      set high [expr {[$box xMin] + $site * int(floor(double($x1 - $width - [$box xMin]) / $site))}]
      if {$high >= $low} {
        set want [expr {[$box xMin] + $site * round(double($x - [$box xMin]) / $site)}]
        set pos [expr {min(max($want, $low), $high)}]
        set cost [expr {abs($pos - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $pos [$box yMin] [$row getOrient]]
          set best_cost $cost
        }
      }
      set start [expr {max($start, $x2)}]
    }
  }
  if {$best eq ""} {
    error "free_site: no free site near $x $y"
  }
  return $best
}
