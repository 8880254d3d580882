# Top hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/finish.tcl
source $flow_dir/../lib/views.tcl
source $flow_dir/setup.tcl

# Time the partitions by their own view of the same corner, as the flow does
proc macro_liberty {corner} {
  return [list $::env(FLOW_VIEWS)/${::partition}_$corner.lib]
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
  lef {
    # write the abstract, every layer closed
    read_level $database slow
    write_level_lef $folder/$design.lef {}
  }
  netlist {
    # write both netlists
    read_level $database slow
    write_level_netlists $folder $design
  }
  spef {
    # Extract the three RC corners
    #
    # Each partition stays a block of the top's parasitics: its own nets are
    # in its own files, to be read under the instance's path.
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
