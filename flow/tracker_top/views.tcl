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
  ports {
    # Time the ports as the chip drives and loads them
    #
    # The slews are those of sg13g2_buf_4, the driver that the block is signed
    # off with, at the slow corner: the median over the data inputs, and the
    # slew into the clock pins (0.230 ns at core_clk, 0.237 ns at reg_clk). The
    # load is the sign-off's 10 fF. Each port is timed on the clock that its
    # delays name, so the register port and scan_out[7] are timed on reg_clk.
    set corner $::env(FLOW_CORNER)
    read_level $database $corner
    write_port_figures $work/ports_$corner.txt $::env(FLOW_SDC) [list $core_clock $register_clock] 0.040 0.23 0.010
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
