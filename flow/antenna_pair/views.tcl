# Partition hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/finish.tcl
source $flow_dir/../lib/views.tcl
source $flow_dir/setup.tcl

proc macro_liberty {corner} {
  return [lmap macro $::memories {memory_liberty $macro $corner}]
}

set database $::env(FLOW_BUILD)/final.odb
set folder $::env(VIEW_FOLDER)
set work $::env(VIEW_WORK)
set corners {slow typ fast}

switch $::env(VIEW_KIND) {
  liberty {
    # write one corner's timing view
    set corner $::env(FLOW_CORNER)
    read_level $database $corner
    write_level_liberty $folder/${design}_$corner.lib $design $corner $::env(FLOW_SDC)
  }
  ports {
    # Time the ports as the top drives and loads them
    #
    # The slews and the load are the medians at the partitions' pins in the
    # routed top at the slow corner. The load leaves out the pin's own
    # 0.009 pF, which the view adds.
    set corner $::env(FLOW_CORNER)
    read_level $database $corner
    write_port_figures $work/ports_$corner.txt $::env(FLOW_SDC) $clock_port 0.33 0.085 0.023
  }
  lef {
    # Write the abstract with TopMetal1 open
    #
    # TopMetal1 holds only the supply straps, which are the partition's pins.
    # The top draws its own straps right over them, so an obstruction there
    # would short them.
    read_level $database slow
    write_level_lef $folder/$design.lef TopMetal1
  }
  netlist {
    # write both netlists
    read_level $database slow
    write_level_netlists $folder $design
  }
  spef {
    # extract the three RC corners
    read_level $database slow
    write_level_spef $folder $design
  }
  sdc {
    # write one mode's constraints
    set mode $::env(FLOW_MODE)
    read_level $database $corners
    write_level_sdc $folder/${design}_$mode.sdc $::env(FLOW_SDC) $work/${mode}_source.slack $corners
  }
  sdc_check {
    # read the written mode back
    set mode $::env(FLOW_MODE)
    read_level $database $corners
    check_level_sdc $folder/${design}_$mode.sdc $work/${mode}_written.slack $corners
  }
  default {
    error "no view kind $::env(VIEW_KIND)"
  }
}
