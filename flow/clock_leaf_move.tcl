# Clock leaf buffers placed away from every register they drive
#
# The tree stage can split a small gated branch into clusters and put a cluster's buffer near the gate, with a
# dummy load beside it, while the cluster's registers sit tens of um away (r12: u_ahb_bridge/_359_, buffer at
# (73.1, 111.8) um, its two registers at (115.6, 147.2) um, 65.4 ps clock-pin slew at TT against 60 ps). Such a
# buffer moves to the centre of its registers, its dummy loads with it, so that the long wire is the one above
# it, which ends on buffer inputs. Trunk buffers (clktrunk_*) are long by design and stay.

# Returns {instance x y dummy_loads} for each buffer to move, in database units.
proc clock_leaf_far_buffers {block limit_um} {
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set registers {}
    set dummies {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend registers $term
      }
    }
    if {$driver eq "" || ![llength $registers]} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match clktrunk* [$driver getName]]} continue
    # Skip a net whose driver also feeds cells other than registers and dummy loads (a branch point).
    if {[llength $registers] + [llength $dummies] + 1 != [llength [$net getITerms]] || [llength [$net getBTerms]]} {
      continue
    }
    set driver_term [$driver findITerm Y]
    lassign [$driver_term getAvgXY] ok dx dy
    set near 0
    set sx 0
    set sy 0
    foreach term $registers {
      lassign [$term getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} {
        set near 1
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {$near} continue
    set n [llength $registers]
    lappend moves [list $driver [expr {round($sx / $n)}] [expr {round($sy / $n)}] $dummies]
  }
  return $moves
}

# Moves each such buffer (placement status PLACED, so that legalisation finds its row) and returns the count.
proc clock_leaf_move {block limit_um} {
  set moved 0
  foreach move [clock_leaf_far_buffers $block $limit_um] {
    lassign $move driver x y dummies
    lassign [$driver getLocation] ox oy
    set width [[$driver getMaster] getWidth]
    $driver setLocation [expr {$x - $width / 2}] $y
    $driver setPlacementStatus PLACED
    set offset $width
    foreach dummy $dummies {
      $dummy setLocation [expr {$x - $width / 2 + $offset}] $y
      $dummy setPlacementStatus PLACED
      set offset [expr {$offset + [[$dummy getMaster] getWidth]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Clock leaf move: %s from (%.1f, %.1f) to (%.1f, %.1f) um with %d dummy loads" [$driver getName] \
      [expr {double($ox) / $dbu}] [expr {double($oy) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [llength $dummies]]
    incr moved
  }
  return $moved
}
