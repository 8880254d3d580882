# Both levels read flat

set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read the top's parasitics, or a partition's under its instance
#
# The divider is set from each file, because the extractor may write another
# one than the timer takes by default.
proc read_parasitics {spef args} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line]} {
    fail "$spef has no divider line"
  }
  set divider [lindex $line 1]
  if {$divider ne "" && [info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $spef
  if {[info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider /
  }
}

# Read the cells, the memories, every level's netlist and the parasitics
#
# Gives the partition's instances. The caller's fail ends the session.
proc read_flat {corner top partition netlists top_spef partition_spef} {
  foreach file [concat $netlists $top_spef $partition_spef] {
    if {![file isfile $file]} {
      fail "$file is missing"
    }
  }
  read_timing $corner [lmap macro $::memories {memory_liberty $macro $corner}]
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
  read_parasitics $top_spef
  set instances [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $partition"] {get_full_name $cell}]]
  if {[llength $instances] == 0} {
    fail "no instance of $partition in $top"
  }
  foreach instance $instances {
    puts "read flat: parasitics of $instance"
    read_parasitics $partition_spef -path $instance
  }
  return $instances
}
