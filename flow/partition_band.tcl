# ============================================================================
# partition_band.tcl : a partition's routing obstruction on one layer
# ============================================================================
#
# A partition's own router uses the whole block, the band between its core
# and its edge included, where it runs the wires that reach its pins. The
# top therefore may route on a partition's layers only onto a pin, from
# outside: each layer is obstructed over the whole block except for a window
# around each signal pin on it. A window is the pin grown along the edge by
# the layer's minimum spacing, so that only the track through the pin is
# free, and into the block by the end-of-line and wide-metal spacing, so
# that a wire ending on the pin keeps its distance. The kit's technology LEF
# sets USEMINSPACING OBS OFF, under which the router would space wires from
# an obstruction by the obstruction's own width; the obstruction therefore
# carries the layer's minimum width as its design-rule width, since what it
# stands for in the band is minimum-width signal wiring.
#
# band_obstructions width height pins side_halo depth_halo
#   width, height  the block's size, in database units
#   pins           {x0 y0 x1 y1} of each signal pin on the layer, in the
#                  block's own coordinates; every pin touches an edge
#   side_halo      the window's margin on either side of a pin, along the
#                  edge, in database units
#   depth_halo     the window's margin beyond the pin's inner end
# It returns the obstruction as a list of {x0 y0 x1 y1}, which may overlap.

proc band_obstructions {width height pins side_halo depth_halo} {
  # Windows, grouped by the edge that each pin touches.
  set windows {west {} east {} south {} north {}}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    if {$x0 == 0} {
      set side west
    } elseif {$x1 == $width} {
      set side east
    } elseif {$y0 == 0} {
      set side south
    } elseif {$y1 == $height} {
      set side north
    } else {
      error "band_obstructions: pin {$pin} touches no edge of the block"
    }
    if {$side in {west east}} {
      set grow_x $depth_halo
      set grow_y $side_halo
    } else {
      set grow_x $side_halo
      set grow_y $depth_halo
    }
    dict lappend windows $side [list [expr {max(0, $x0 - $grow_x)}] [expr {max(0, $y0 - $grow_y)}] \
                                  [expr {min($width, $x1 + $grow_x)}] [expr {min($height, $y1 + $grow_y)}]]
  }

  # Depth of the band on each side: the deepest window there.
  set depth {}
  foreach side {west east south north} {
    set deepest 0
    foreach window [dict get $windows $side] {
      lassign $window x0 y0 x1 y1
      set reach [dict get [list west $x1 east [expr {$width - $x0}] \
                             south $y1 north [expr {$height - $y0}]] $side]
      set deepest [expr {max($deepest, $reach)}]
    }
    dict set depth $side $deepest
  }
  set d_west  [dict get $depth west]
  set d_east  [dict get $depth east]
  set d_south [dict get $depth south]
  set d_north [dict get $depth north]

  # The block inside the bands.
  set boxes [list [list $d_west $d_south [expr {$width - $d_east}] [expr {$height - $d_north}]]]

  # Each band: the stretches between windows at full depth, and behind a
  # window that is shallower than the band, the rest of the depth. The west
  # and east bands run the full height; the south and north bands stop at
  # them, so a window near a corner must lie in one band only.
  foreach side {west east south north} {
    set d [dict get $depth $side]
    if {$d == 0} continue
    if {$side in {west east}} {
      set lo 0
      set hi $height
    } else {
      set lo $d_west
      set hi [expr {$width - $d_east}]
    }
    set spans {}
    foreach window [dict get $windows $side] {
      lassign $window x0 y0 x1 y1
      if {$side in {west east}} {
        lappend spans [list $y0 $y1 [expr {$side eq "west" ? $x1 : $width - $x0}]]
      } else {
        if {$x0 < $lo || $x1 > $hi} {
          error "band_obstructions: window {$window} lies in a corner of two bands"
        }
        lappend spans [list $x0 $x1 [expr {$side eq "south" ? $y1 : $height - $y0}]]
      }
    }
    set at $lo
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span s0 s1 reach
      if {$s0 > $at} {
        lappend boxes [band_box $side $width $height $d $at $s0 0]
      }
      if {$reach < $d} {
        lappend boxes [band_box $side $width $height $d $s0 $s1 $reach]
      }
      set at [expr {max($at, $s1)}]
    }
    if {$at < $hi} {
      lappend boxes [band_box $side $width $height $d $at $hi 0]
    }
  }
  return $boxes
}

# The part of a band from s0 to s1 along its edge and from skip to depth
# into the block.
proc band_box {side width height depth s0 s1 skip} {
  switch $side {
    west  { return [list $skip $s0 $depth $s1] }
    east  { return [list [expr {$width - $depth}] $s0 [expr {$width - $skip}] $s1] }
    south { return [list $s0 $skip $s1 $depth] }
    north { return [list $s0 [expr {$height - $depth}] $s1 [expr {$height - $skip}]] }
  }
}

# The top's M6 obstruction over each partition instance (R0 or MX), with
# the wide-metal spacing as both margins: the detailed router spaces wires
# from a routing obstruction of the top by its real width.
proc partition_m6_obstructions {block insts} {
  set m6 [[$block getTech] findLayer M6]
  set wide [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
  foreach inst $insts {
    set master [$inst getMaster]
    set placed [$inst getBBox]
    set height [$master getHeight]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m6} continue
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "partition_m6_obstructions: [$inst getName] is [$inst getOrient], not R0 or MX"
    }
    set boxes [band_obstructions [$master getWidth] $height $pins $wide $wide]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$inst getOrient] eq "MX"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      odb::dbObstruction_create $block $m6 \
        [expr {[$placed xMin] + $x0}] [expr {[$placed yMin] + $y0}] \
        [expr {[$placed xMin] + $x1}] [expr {[$placed yMin] + $y1}]
    }
    puts [format "partition_band: %s M6 obstruction of %d boxes around %d pins" \
            [$inst getName] [llength $boxes] [llength $pins]]
  }
}
