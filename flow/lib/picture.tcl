# Layout picture

# read the kit, the macros and a saved DEF named by the environment
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and blockages without names
#
# A routed picture shows the signal wires too. The supply grid is left out,
# since its straps would cover the wires below them.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
gui::set_display_controls "Layers/*" visible $wires
gui::set_display_controls "Nets/*" visible $wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# colour each unit named in the environment, in order
set group 0
foreach pattern [expr {[info exists ::env(PICTURE_GROUPS)] ? $::env(PICTURE_GROUPS) : {}}] {
  select -type Inst -name $pattern -highlight $group
  incr group
}

# show the die, or the area in microns that the environment names
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
