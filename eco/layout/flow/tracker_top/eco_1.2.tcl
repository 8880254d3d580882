# Top release 1.2 on the final 1.1 layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/finish.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/../lib/eco.tcl
source $flow_dir/../lib/eco_metal.tcl
source $flow_dir/setup.tcl
source $flow_dir/stage.tcl
source $flow_dir/../../tools/eco_route.tcl

set views $::env(FLOW_VIEWS)
set start $::env(FLOW_START)
set folder $::env(FLOW_ECO)
set step $::env(FLOW_ECO_STEP)
file mkdir $folder/reports

# the patch's layers, and those that keep their 1.1 masks
set patch_layers {Metal2 Metal3}
set held_layers {Metal4 Metal5 TopMetal1 TopMetal2 Via3 Via4 TopVia1 TopVia2}

# Step patch: the connections of the spares in the final 1.1 database
#
# REVISION's bits 0 and 1 trade their ties, and STATUS bit 4 takes the OR of
# the copied hold bits ahead of the read data register's write gate. The
# spare map proves the nets that it taps and the pin where the term joins,
# and writes every net whose connections change.
if {$step eq "patch"} {
  read_db $start/final.odb
  set block [ord::get_db_block]
  exec python3 scripts/eco_spare_map.py --netlist $start/final.v --new $folder/1_synth.v --def $start/final.def \
    --lef [kit_view lef sg13g2_stdcell.lef] \
    --liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib] $views/${partition}_slow.lib \
    --point {u_register_block.read_hold[4]$_DFF_PP0_/D} --hold {u_register_block.copy_adapt_hold[*]} \
    --address u_register_block.core_addr --value 0x0014 --write u_register_block.core_write \
    --ties {u_register_block.u_revision.*} --compare {u_register_block.read_hold[*]$_DFF_PP0_/D} \
    --probe 0x0014 0x001c --held-layers {*}$held_layers \
    --report $folder/reports/spare_map.rpt --output $folder/connections.tcl >@ stdout
  source $folder/connections.tcl

  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
  }
  eco_write_untouched $folder/dont_touch.txt
  eco_make_connections $eco_disconnections $eco_connections
  puts "eco: [llength $eco_connections] pins connected, [llength $eco_disconnections] taken off"

  # check that every cell stands as it stood
  if {[llength [$block getInsts]] != [dict size $places]} {
    error "eco: the cell count changed"
  }
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]} {
      error "eco: [$inst getName] changed"
    }
  }

  puts "eco: wiring taken off [eco_clear_wiring $eco_patch_nets $eco_branch_nets] nets of the patch"
  foreach {file names} [list $folder/patch_nets.txt $eco_patch_nets $folder/kept_nets.txt $eco_branch_nets] {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
  }
  write_def $folder/patched.def
  exit
}

# Step route: the patch's nets in a scratch session from the patched DEF
#
# Every other net is held as special wiring, so that the router moves none of
# it. Nets that keep their 1.1 wiring gain a branch to their new load, and the
# rest are routed anew, all on the layers below the held ones.
if {$step eq "route"} {
  read_physical [list $views/$partition.lef]
  read_def $folder/patched.def
  source $folder/connections.tcl
  puts "eco: [eco_hold_other_nets $eco_patch_nets] nets held"
  puts "eco: [check_routes $folder/reports/held.drc.rpt] router violations with the 1.1 wiring held"
  set routed_nets [lmap name $eco_patch_nets {expr {$name in $eco_branch_nets ? [continue] : $name}}]
  foreach name $eco_branch_nets {
    set pins [lmap entry $eco_connections {expr {[lindex $entry 2] eq $name ? [lrange $entry 0 1] : [continue]}}]
    lassign [eco_branch_net $name $pins $patch_layers 1200] branch layer x y
    lappend routed_nets [$branch getName]
    puts "eco: $name held, its branch reaches it on $layer at ([to_microns $x], [to_microns $y])"
  }

  # route the patch's nets, each pin of the patch touched in a session of edits
  set_routing_layers -signal [join $patch_layers -]
  global_route -start_incremental
  foreach entry $eco_connections {
    lassign $entry name pin net_name
    set iterm [[eco_find_inst $name] findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  route_open_nets $folder/reports/patch_route.drc.rpt
  puts "eco: [check_antennas -report_file $folder/reports/patch.antenna.rpt] antenna violations on the patch"
  foreach name $routed_nets {
    puts "eco: net $name on [join [eco_net_layers [eco_find_net $name]] {, }]"
  }
  # Take the held wiring off before the DEF is written. A held wire keeps the
  # router's small patches, which special wiring in a DEF cannot describe.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
  write_def $folder/routed_patch.def
  exit
}

# Step final: the patch spliced into the patched DEF, checked, saved, streamed and timed
#
# Only the patch's nets take the routed wiring, so every other net keeps the
# text of its 1.1 wiring. The finish steps of 1.1 (fill, port drivers) are not
# run again: the fill and every cell stand as 1.1 left them.
if {$step eq "final"} {
  exec python3 scripts/def_splice.py --patched $folder/patched.def --routed $folder/routed_patch.def \
    --nets $folder/patch_nets.txt --kept $folder/kept_nets.txt --held-layers {*}$held_layers \
    --lef [kit_view lef sg13g2_tech.lef] --start $start/final.def --report $folder/reports/splice.rpt \
    --patch-only $folder/patch_only.def --output $folder/spliced.def >@ stdout
  set ::clock_tree_built 1
  set corners {slow typ fast}
  eco_read_def_scenes $folder/spliced.def $views $::env(FLOW_MODES) $corners
  set_wire_values
  source $folder/connections.tcl
  eco_keep_untouched $folder/dont_touch.txt

  # check the routes, the antennas and the layers of the new wiring
  puts "eco: [check_routes $folder/reports/final.drc.rpt] router violations"
  puts "eco: [count_wiring_faults] wiring faults"
  puts "eco: [check_antennas -report_file $folder/reports/final.antenna.rpt] antenna violations"
  foreach name $eco_patch_nets {
    set layers [eco_net_layers [eco_find_net $name]]
    if {[llength [lmap layer $layers {expr {$layer in $held_layers ? $layer : [continue]}}]] && $name ni $eco_branch_nets} {
      error "eco: net $name has wiring on held layers: $layers"
    }
  }

  save_stage $folder final
  stream_gds $folder/final.gds $::env(FLOW_PARTITION_GDS)
  puts "eco: GDS written to $folder/final.gds"

  # time the layout extracted
  extract_for_timing
  report_stage $folder final
  eco_report_patch_timing $folder/reports/patch_timing.rpt $eco_patch_nets [lmap {mode sdc} $::env(FLOW_MODES) {set mode}] $corners
  report_wire_length -summary > $folder/reports/final.wire.rpt
  exit
}
