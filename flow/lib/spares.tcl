# Spare cell islands

# Island content
#
# Each entry is a master, its count in an island and the level of its inputs,
# or of each input by pin. The library's fanout limit of eight makes an island
# need two low ties beside its high one. Every logic cell gets an island
# within the reach, in microns. A level may set other values after sourcing
# this file.
set spare_reach 100.0
set spare_ties {sg13g2_tielo sg13g2_tiehi}
set spare_tie_fanout 8
set spare_mix {
  sg13g2_sdfrbp_1 1 {D 0 SCD 0 SCE 0 CLK 0 RESET_B 1}
  sg13g2_nand2_1  1 1
  sg13g2_nor2_1   1 0
  sg13g2_inv_1    1 0
  sg13g2_a21oi_1  1 0
  sg13g2_o21ai_1  1 1
  sg13g2_mux2_1   1 0
  sg13g2_xor2_1   1 0
  sg13g2_buf_2    1 0
}

# Tell a cell that holds logic from fill, decap, taps, diodes and ties
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  foreach pattern {*fill* *decap* *tap* *antenna* *tiehi* *tielo*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Count the level's standard cells, fill and decap aside
proc level_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
      continue
    }
    incr count
  }
  return $count
}

# Short name of a master: sg13g2_nand2_1 gives nand2
proc spare_kind {master} {
  regsub {^[^_]+_} $master {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc output_pin {master} {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: $master has no output"
}

# Level of each input of a master: one level for all, or a level per pin
proc spare_input_levels {master level} {
  set levels {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [$mterm getName]
    if {[llength $level] == 1} {
      dict set levels $pin $level
    } elseif {[dict exists $level $pin]} {
      dict set levels $pin [dict get $level $pin]
    } else {
      error "spares: no level for $master/$pin"
    }
  }
  return $levels
}

# Logic cells and their centres in microns
proc logic_cells {} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set cells {}
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic_cell $inst]} {
      set box [$inst getBBox]
      lappend cells $inst
      lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
  }
  return [list $cells $points]
}

# Centre of a group of instances in microns
proc group_centre {insts} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  return [list [expr {($x_low + $x_high) / 2.0 / $micron}] [expr {($y_low + $y_high) / 2.0 / $micron}] \
    [expr {($x_high - $x_low) / double($micron)}] [expr {($y_high - $y_low) / double($micron)}]]
}

# Distance from each point to its nearest centre
proc nearest_distances {points centres} {
  set distances {}
  foreach {x y} $points {
    set best inf
    foreach {centre_x centre_y} $centres {
      set best [expr {min($best, hypot($x - $centre_x, $y - $centre_y))}]
    }
    lappend distances $best
  }
  return $distances
}

# Widest column pitch for a row pitch at which no spot is out of reach
proc spare_column_pitch {reach row_pitch} {
  return [expr {2.0 * sqrt(2.0 * $row_pitch * $reach - $row_pitch * $row_pitch)}]
}

# Points of a staggered grid that have a logic cell within reach
#
# Rows of points stand the row pitch apart, every other row moved by half the
# column pitch. The column pitch is the widest that leaves no spot between
# three neighbouring points farther than the reach from all of them. The grid
# is laid from the logic's lower left corner, moved by the given shares of its
# pitches. The cells must be bucketed first.
proc spare_grid_points {points reach row_pitch x_share y_share} {
  set column_pitch [spare_column_pitch $reach $row_pitch]
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach {x y} $points {
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
  }

  set kept {}
  for {set row -1} {$y_low + ($row - 1 + $y_share) * $row_pitch <= $y_high} {incr row} {
    set y [expr {$y_low + ($row + $y_share) * $row_pitch}]
    set shift [expr {($row % 2) * $column_pitch / 2}]
    for {set column -1} {$x_low + ($column - 1 + $x_share) * $column_pitch <= $x_high} {incr column} {
      set x [expr {$x_low + ($column + $x_share) * $column_pitch + $shift}]
      if {[llength [cells_near $x $y $reach]] > 0} {
        lappend kept $x $y
      }
    }
  }
  return $kept
}

# Mark a box in every row that it covers, as taken by cells or by wires
proc take_row_space {kind x_low y_low x_high y_high} {
  upvar #0 ::spare_row_$kind space
  set height $::spare_row_height
  set y [expr {$::spare_row_base + (($y_low - $::spare_row_base) / $height) * $height}]
  for {} {$y < $y_high} {incr y $height} {
    if {$y + $height > $y_low && [info exists space($y)]} {
      lappend space($y) [list $x_low $x_high]
    }
  }
}

# Record the rows and the space that is taken in them
#
# Every placed instance with its halo and every hard placement blockage take
# space. The rows are already cut around the macros and partitions.
#
# Signal wires on the lowest layer and its vias are kept apart, with the
# layer's spacing around them. A cell put under them would short or crowd
# them, and the router would have to move nets of the layout that the change
# starts from.
proc read_row_space {} {
  set block [ord::get_db_block]
  array unset ::spare_row_taken
  array unset ::spare_row_wired
  array unset ::spare_free_cache
  set ::spare_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set ::spare_row_height [[$row getSite] getHeight]
    set ::spare_row_base $y
    set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    lappend ::spare_rows [list $y $x $end [$row getSpacing] [$row getOrient]]
    set ::spare_row_taken($y) {}
    set ::spare_row_wired($y) {}
  }
  set ::spare_wire_detour [expr {4 * $::spare_row_height}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      take_row_space taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
      take_row_space taken [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      take_row_space taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # wires and vias on the lowest layer
  set lowest [[ord::get_db_tech] findRoutingLayer 1]
  set spacing [$lowest getSpacing]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $lowest} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $lowest} {
        continue
      }
      take_row_space wired [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
        [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]
    }
  }
}

# Take or give back a stretch of a row
proc take_sites {y low high} {
  lappend ::spare_row_taken($y) [list $low $high]
  array unset ::spare_free_cache $y,*
}

proc give_sites {y low high} {
  set index [lsearch -exact $::spare_row_taken($y) [list $low $high]]
  set ::spare_row_taken($y) [lreplace $::spare_row_taken($y) $index $index]
  array unset ::spare_free_cache $y,*
}

# Free intervals of one row in whole sites, clear of wires or not
#
# They are kept until the row changes, since planning asks for the same rows
# many times.
proc free_row_intervals {row clear} {
  lassign $row y start end spacing
  if {[info exists ::spare_free_cache($y,$start,$clear)]} {
    return $::spare_free_cache($y,$start,$clear)
  }
  set taken $::spare_row_taken($y)
  if {$clear} {
    lappend taken {*}$::spare_row_wired($y)
  }
  set free {}
  set position $start
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval low high
    if {$high <= $position} {
      continue
    }
    if {$low >= $end} {
      break
    }
    set low [expr {$start + (($low - $start) / $spacing) * $spacing}]
    if {$low > $position} {
      lappend free [list $position $low]
    }
    set position [expr {max($position, $start + (($high - $start + $spacing - 1) / $spacing) * $spacing)}]
  }
  if {$position < $end} {
    lappend free [list $position $end]
  }
  set ::spare_free_cache($y,$start,$clear) $free
  return $free
}

# Find the free site nearest a point for a cell of the given width
#
# Rows within a few row heights are searched first. A site found farther
# away than they reach could have a nearer one in the rows beyond, so the
# search is then made again that far out.
proc nearest_free_site {x y width clear} {
  set window [expr {4 * $::spare_row_height}]
  while {1} {
    set best {}
    set best_distance inf
    foreach row $::spare_rows {
      lassign $row row_y start end spacing orient
      set centre_y [expr {$row_y + $::spare_row_height / 2}]
      if {abs($centre_y - $y) > $window} {
        continue
      }
      foreach interval [free_row_intervals $row $clear] {
        lassign $interval low high
        if {$high - $low < $width} {
          continue
        }
        set left [expr {$start + round(double($x - $width / 2 - $start) / $spacing) * $spacing}]
        set left [expr {min(max($left, $low), $high - $width)}]
        set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $left $row_y $orient]
        }
      }
    }
    if {$best_distance <= $window} {
      return [linsert $best end $best_distance]
    }
    if {$best eq "" && $window > 256 * $::spare_row_height} {
      return {{} {} {} inf}
    }
    set window [expr {$best eq "" ? 2 * $window : ceil($best_distance)}]
  }
}

# Plan an island's cells as near a point as the free sites allow
#
# The flop, the widest cell, goes first to the free site nearest the point,
# and the other cells gather around it. Where the point lies in a macro this
# keeps the island together at the macro's edge rather than strung along it.
# A cell goes up to four rows farther to keep clear of the lowest layer's
# wires, and under them where that is not enough.
proc plan_island {island x y mix ties tie_counts} {
  set db [ord::get_db]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set cells {}
  foreach {master count level} $mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list spare_${island}_[spare_kind $master]_$n $master [[$db findMaster $master] getWidth]]
    }
  }
  foreach master $ties tie_count $tie_counts {
    for {set n 0} {$n < $tie_count} {incr n} {
      lappend cells [list spare_${island}_[spare_kind $master]_$n $master [[$db findMaster $master] getWidth]]
    }
  }

  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  set plan {}
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    lassign $cell name master width
    lassign [nearest_free_site $x $y $width 1] left row_y orient distance
    lassign [nearest_free_site $x $y $width 0] near_left near_y near_orient near_distance
    if {$near_left eq ""} {
      error "spares: no free site for $name"
    }
    if {$distance - $near_distance > $::spare_wire_detour} {
      lassign [list $near_left $near_y $near_orient] left row_y orient
    }
    take_sites $row_y $left [expr {$left + $width}]
    lappend plan [list $name $master $left $row_y $orient $width]
    if {[llength $plan] == 1} {
      set x [expr {$left + $width / 2}]
      set y [expr {$row_y + $::spare_row_height / 2}]
    }
  }
  return $plan
}

# Give an island's sites back
proc release_island {plan} {
  foreach cell $plan {
    lassign $cell name master left row_y orient width
    give_sites $row_y $left [expr {$left + $width}]
  }
}

# Take an island's sites again
proc take_island {plan} {
  foreach cell $plan {
    lassign $cell name master left row_y orient width
    take_sites $row_y $left [expr {$left + $width}]
  }
}

# Centre of a planned island in microns
proc plan_centre {plan} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach cell $plan {
    lassign $cell name master left row_y orient width
    set x_low [expr {min($x_low, $left)}]
    set y_low [expr {min($y_low, $row_y)}]
    set x_high [expr {max($x_high, $left + $width)}]
    set y_high [expr {max($y_high, $row_y + $::spare_row_height)}]
  }
  return [list [expr {($x_low + $x_high) / 2.0 / $micron}] [expr {($y_low + $y_high) / 2.0 / $micron}]]
}

# Make a planned island: its cells, and tie nets of at most the fanout each
proc make_island {island plan levels ties tie_counts fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # place the cells
  set placed {}
  foreach cell $plan {
    lassign $cell name master left row_y orient
    regsub {^spare_[0-9]+_} $name spare_${island}_ name
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }

  # tie the inputs
  set pins {0 {} 1 {}}
  foreach inst $placed {
    set master [[$inst getMaster] getName]
    if {[dict exists $levels $master]} {
      foreach {pin level} [dict get $levels $master] {
        dict lappend pins $level [$inst findITerm $pin]
      }
    }
  }
  set nets {}
  foreach level {0 1} name {low high} master $ties tie_count $tie_counts {
    set output [output_pin $master]
    set level_pins [dict get $pins $level]
    for {set n 0} {$n < $tie_count} {incr n} {
      set net [odb::dbNet_create $block spare_${island}_tie_${name}_$n]
      $net setSigType SIGNAL
      [[$block findInst spare_${island}_[spare_kind $master]_$n] findITerm $output] connect $net
      foreach iterm [lrange $level_pins [expr {$n * $fanout}] [expr {($n + 1) * $fanout - 1}]] {
        $iterm connect $net
      }
      lappend nets $net
    }
  }
  return [list $placed $nets]
}

# Read each master's leakage from a Liberty file, in the file's unit
proc liberty_leakage {file masters} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {leakage_power_unit\s*:\s*"?([^";]+)"?} $text -> unit
  set leakage [dict create unit $unit]
  foreach master $masters {
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
      set start [string first "cell (\"$master\")" $text]
    }
    if {$start < 0 || ![regexp -start $start {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> value]} {
      error "spares: no leakage of $master in $file"
    }
    dict set leakage $master $value
  }
  return $leakage
}

# Microwatts in one unit of a Liberty leakage figure
proc leakage_unit_uw {unit} {
  set scales {1pW 1e-6 1nW 1e-3 1uW 1.0 1mW 1e3 1W 1e6}
  if {![dict exists $scales $unit]} {
    error "spares: unknown leakage unit $unit"
  }
  return [dict get $scales $unit]
}

# Bucket the logic cells for lookups by distance
proc bucket_cells {points size} {
  array unset ::spare_bucket
  set ::spare_points $points
  set ::spare_bucket_size $size
  set cell 0
  foreach {x y} $points {
    lappend ::spare_bucket([expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]) $cell
    incr cell
  }
}

# Logic cells within a distance of a point
proc cells_near {x y distance} {
  set size $::spare_bucket_size
  set found {}
  for {set column [expr {int(floor(($x - $distance) / $size))}]} {$column <= int(floor(($x + $distance) / $size))} {incr column} {
    for {set row [expr {int(floor(($y - $distance) / $size))}]} {$row <= int(floor(($y + $distance) / $size))} {incr row} {
      if {![info exists ::spare_bucket($column,$row)]} {
        continue
      }
      foreach cell $::spare_bucket($column,$row) {
        if {hypot([lindex $::spare_points [expr {2 * $cell}]] - $x,
                  [lindex $::spare_points [expr {2 * $cell + 1}]] - $y) <= $distance} {
          lappend found $cell
        }
      }
    }
  }
  return $found
}

# Distance from a cell to its nearest centre
proc cell_distance {cell centres} {
  set x [lindex $::spare_points [expr {2 * $cell}]]
  set y [lindex $::spare_points [expr {2 * $cell + 1}]]
  set best inf
  foreach {centre_x centre_y} $centres {
    set best [expr {min($best, hypot($x - $centre_x, $y - $centre_y))}]
  }
  return $best
}

# Plan islands over the logic from one grid
#
# An island lands off its grid point, by a few microns where its cells fill
# the gaps around the point, and by more where the point lies in a macro or a
# blocked channel, so the reach is measured again from the planned islands.
# For each cell still out of reach, the nearest islands are tried first, each
# moved towards it so far as to take it in, and a move stands only if fewer
# cells are left out. Where no move helps, an island is added at the middle of
# the cells out of reach around the farthest one, or else at that cell.
# Islands that the others make needless are dropped at the end, those that
# reach the fewest cells first.
proc plan_islands {points reach row_pitch x_share y_share mix ties tie_counts} {
  set plans {}
  set centres {}
  foreach {x y} [spare_grid_points $points $reach $row_pitch $x_share $y_share] {
    set plan [plan_island [llength $plans] $x $y $mix $ties $tie_counts]
    lappend plans $plan
    lappend centres {*}[plan_centre $plan]
  }

  # measure the reach from the planned islands
  set distances [lrepeat [expr {[llength $points] / 2}] inf]
  foreach {x y} $centres {
    foreach cell [cells_near $x $y [expr {2 * $reach}]] {
      set distance [expr {hypot([lindex $points [expr {2 * $cell}]] - $x, [lindex $points [expr {2 * $cell + 1}]] - $y)}]
      if {$distance < [lindex $distances $cell]} {
        lset distances $cell $distance
      }
    }
  }
  set open 0
  foreach distance $distances {
    if {$distance > $reach} {
      incr open
    }
  }

  while {$open > 0} {
    set far [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
    set far_x [lindex $points [expr {2 * $far}]]
    set far_y [lindex $points [expr {2 * $far + 1}]]

    # islands near the cell, nearest first
    set near {}
    set island 0
    foreach {x y} $centres {
      set distance [expr {hypot($x - $far_x, $y - $far_y)}]
      if {$distance < 1.5 * $reach} {
        lappend near [list $island $distance]
      }
      incr island
    }

    # move one of them towards the cell, or add an island
    set done 0
    foreach item [lrange [lsort -real -index 1 $near] 0 2] {
      lassign $item island distance
      lassign [lrange $centres [expr {2 * $island}] [expr {2 * $island + 1}]] old_x old_y
      set share [expr {($distance - 0.9 * $reach) / $distance}]
      release_island [lindex $plans $island]
      set plan [plan_island $island [expr {$old_x + $share * ($far_x - $old_x)}] \
        [expr {$old_y + $share * ($far_y - $old_y)}] $mix $ties $tie_counts]
      lassign [plan_centre $plan] new_x new_y
      set trial [lreplace $centres [expr {2 * $island}] [expr {2 * $island + 1}] $new_x $new_y]
      set change [count_open_change $distances $trial $reach \
        [concat [cells_near $old_x $old_y $reach] [cells_near $new_x $new_y $reach]]]
      if {[lindex $change 0] < 0} {
        lset plans $island $plan
        set centres $trial
        set done 1
        break
      }
      release_island $plan
      take_island [lindex $plans $island]
    }
    if {!$done} {
      set cluster_x 0.0
      set cluster_y 0.0
      set count 0
      foreach cell [cells_near $far_x $far_y $reach] {
        if {[lindex $distances $cell] > $reach} {
          set cluster_x [expr {$cluster_x + [lindex $points [expr {2 * $cell}]]}]
          set cluster_y [expr {$cluster_y + [lindex $points [expr {2 * $cell + 1}]]}]
          incr count
        }
      }
      foreach {target_x target_y} [list [expr {$cluster_x / $count}] [expr {$cluster_y / $count}] $far_x $far_y] {
        set plan [plan_island [llength $plans] $target_x $target_y $mix $ties $tie_counts]
        lassign [plan_centre $plan] new_x new_y
        set trial [concat $centres [list $new_x $new_y]]
        set change [count_open_change $distances $trial $reach [cells_near $new_x $new_y $reach]]
        if {[lindex $change 0] < 0} {
          break
        }
        release_island $plan
      }
      if {[lindex $change 0] >= 0} {
        error "spares: no island reaches the cell at $far_x $far_y"
      }
      lappend plans $plan
      set centres $trial
    }
    foreach {cell distance} [lindex $change 1] {
      lset distances $cell $distance
    }
    incr open [lindex $change 0]
  }

  # count the islands that reach each cell
  set reached_by {}
  foreach {x y} $centres {
    set reached [cells_near $x $y $reach]
    foreach cell $reached {
      incr cover($cell)
    }
    lappend reached_by $reached
  }

  # drop the needless islands
  set order {}
  set island 0
  foreach reached $reached_by {
    lappend order [list $island [llength $reached]]
    incr island
  }
  set dropped {}
  foreach item [lsort -integer -index 1 $order] {
    set island [lindex $item 0]
    set needed 0
    foreach cell [lindex $reached_by $island] {
      if {$cover($cell) < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      foreach cell [lindex $reached_by $island] {
        incr cover($cell) -1
      }
      release_island [lindex $plans $island]
      lappend dropped $island
    }
  }
  set kept {}
  set island 0
  foreach plan $plans {
    if {$island ni $dropped} {
      lappend kept $plan
    }
    incr island
  }
  return $kept
}

# Change in the cells out of reach if the centres were these
#
# Only the given cells, those near the islands that moved, can change. Gives
# the change in count and the cells' new distances.
proc count_open_change {distances centres reach cells} {
  set change 0
  set updates {}
  foreach cell [lsort -unique -integer $cells] {
    set distance [cell_distance $cell $centres]
    set was_open [expr {[lindex $distances $cell] > $reach}]
    set is_open [expr {$distance > $reach}]
    incr change [expr {$is_open - $was_open}]
    lappend updates $cell $distance
  }
  return [list $change $updates]
}

# Add spare islands over the logic of a routed level and report them
#
# Nothing that stands is moved: the cells go into free sites around each
# centre, and their only nets are new tie nets. The caller opens the router's
# incremental round before this and routes the tie nets after it.
#
# The spares are held with dont_touch, flops too. A held flop would stop the
# tree builder, but its clock pin is tied low, no later step builds a tree on
# these routed levels, and a patch that takes a spare frees it first. Without
# the hold, repair would remove the unloaded buffers and gates.
proc place_spare_islands {file} {
  set mix $::spare_mix
  set ties $::spare_ties
  set fanout $::spare_tie_fanout
  set reach $::spare_reach
  set level_cells [level_cell_count]

  # count the ties that an island needs
  set levels {}
  set loads {0 0 1 0}
  foreach {master count level} $mix {
    dict set levels $master [spare_input_levels $master $level]
    foreach {pin pin_level} [dict get $levels $master] {
      dict incr loads $pin_level $count
    }
  }
  set tie_counts [lmap level {0 1} {expr {([dict get $loads $level] + $fanout - 1) / $fanout}}]

  # Plan the islands from several grids and keep the fewest
  #
  # A row pitch of 1.5 times the reach gives the regular triangular grid, and
  # the others fit a strip of logic whose height is no multiple of it. Each
  # grid is tried at nine offsets, and the space that a plan takes is given
  # back before the next one is tried.
  lassign [logic_cells] logic points
  bucket_cells $points $reach
  read_row_space
  set free_space [array get ::spare_row_taken]
  set best {}
  foreach share {1.4 1.5 1.6 1.7} {
    set row_pitch [expr {$share * $reach}]
    foreach x_share {0.0 0.333 0.667 0.0 0.333 0.667 0.0 0.333 0.667} y_share {0.0 0.0 0.0 0.333 0.333 0.333 0.667 0.667 0.667} {
      array unset ::spare_row_taken
      array set ::spare_row_taken $free_space
      array unset ::spare_free_cache
      set plans [plan_islands $points $reach $row_pitch $x_share $y_share $mix $ties $tie_counts]
      if {$best eq "" || [llength $plans] < [llength $best]} {
        set best $plans
        set best_space [array get ::spare_row_taken]
        set best_pitch $row_pitch
      }
    }
    puts [format "spares: rows %.1f um apart give %d islands at best so far" $row_pitch [llength $best]]
  }
  array unset ::spare_row_taken
  array set ::spare_row_taken $best_space
  array unset ::spare_free_cache

  # make the islands that are left, numbered anew
  set islands {}
  set nets {}
  foreach plan $best {
    lassign [make_island [llength $islands] $plan $levels $ties $tie_counts $fanout] placed island_nets
    lappend islands $placed
    lappend nets {*}$island_nets
  }

  # connect the supplies and check the placement
  global_connect
  check_placement -verbose
  puts "spares: placement checked"

  # Fix the spares and hold them
  #
  # Fixed, they stay in their islands when a later patch legalizes the cells
  # around them, as a metal-only change needs.
  foreach placed $islands {
    foreach inst $placed {
      $inst setPlacementStatus FIRM
      set_dont_touch [$inst getName]
    }
  }
  foreach net $nets {
    set_dont_touch [$net getName]
  }

  report_spare_islands $file $islands $mix $ties $logic $points $level_cells $reach $best_pitch
  return $islands
}

# Write the islands, the cells by kind, their area and leakage, and the reach
#
# Leakage is the typical corner's cell_leakage_power of each master, which
# does not count the state that the tied inputs hold.
proc report_spare_islands {file islands mix ties logic points level_cells reach row_pitch} {
  set db [ord::get_db]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set liberty [kit_view lib sg13g2_stdcell_[lindex [dict get $::corner_views typ] 0].lib]

  # count the cells by master
  set counts {}
  set centres {}
  foreach placed $islands {
    foreach inst $placed {
      dict incr counts [[$inst getMaster] getName]
    }
    lappend centres {*}[lrange [group_centre $placed] 0 1]
  }
  set leakage [liberty_leakage $liberty [dict keys $counts]]
  set scale [leakage_unit_uw [dict get $leakage unit]]

  # find the cell farthest from its nearest island
  set distances [nearest_distances $points $centres]
  set worst [tcl::mathfunc::max {*}$distances]
  set worst_cell [lindex $logic [lsearch -exact -real $distances $worst]]

  # mean distance between neighbouring islands
  set spacing 0.0
  foreach {x y} $centres {
    set nearest inf
    foreach {other_x other_y} $centres {
      if {$other_x != $x || $other_y != $y} {
        set nearest [expr {min($nearest, hypot($other_x - $x, $other_y - $y))}]
      }
    }
    set spacing [expr {$spacing + $nearest}]
  }
  set spacing [expr {$spacing / max(1, [llength $islands])}]

  set channel [open $file w]
  set total 0
  set total_area 0.0
  set total_leakage 0.0
  puts $channel [format "%-18s %10s %7s %10s %12s" master "per island" total area_um2 leakage_nW]
  foreach master [concat [lmap {master count level} $mix {set master}] $ties] {
    set count [dict get $counts $master]
    set master_object [$db findMaster $master]
    set area [expr {$count * [$master_object getWidth] * [$master_object getHeight] / double($micron) / $micron}]
    set power [expr {$count * [dict get $leakage $master] * $scale * 1e3}]
    puts $channel [format "%-18s %10.2f %7d %10.1f %12.2f" $master [expr {double($count) / [llength $islands]}] \
      $count $area $power]
    incr total $count
    set total_area [expr {$total_area + $area}]
    set total_leakage [expr {$total_leakage + $power}]
  }
  puts $channel [format "%-18s %10.2f %7d %10.1f %12.2f" total [expr {double($total) / [llength $islands]}] \
    $total $total_area $total_leakage]
  puts $channel ""
  puts $channel [format "level cells      %d (fill and decap aside)" $level_cells]
  puts $channel [format "spare share      %.2f %%" [expr {100.0 * $total / $level_cells}]]
  puts $channel [format "islands          %d" [llength $islands]]
  puts $channel [format "grid pitch       %.1f um in rows %.1f um apart" [spare_column_pitch $reach $row_pitch] $row_pitch]
  puts $channel [format "island spacing   %.1f um to the nearest, on average" $spacing]
  puts $channel [format "reach            %.1f um" $reach]
  puts $channel [format "logic cells      %d" [llength $logic]]
  puts $channel [format "worst distance   %.1f um, from %s" $worst [$worst_cell getName]]
  puts $channel [format "area             %.1f um2" $total_area]
  puts $channel [format "leakage          %.2f nW, cell_leakage_power in %s" $total_leakage [file tail $liberty]]
  puts $channel ""
  puts $channel [format "%-8s %10s %10s %6s %16s" island x_um y_um cells extent_um]
  set island 0
  foreach placed $islands {
    lassign [group_centre $placed] x y width height
    puts $channel [format "%-8d %10.2f %10.2f %6d %16s" $island $x $y [llength $placed] \
      [format "%.1f x %.1f" $width $height]]
    incr island
  }
  close $channel

  puts [format "spares: %d cells in %d islands, %.2f %% of %d cells, worst distance %.1f um, %.1f um2, %.2f nW" \
    $total [llength $islands] [expr {100.0 * $total / $level_cells}] $level_cells $worst $total_area $total_leakage]
}
