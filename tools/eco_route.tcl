# Router steps of the metal-only ECO

# route what is open, curing antennas with metal bridges and never with a cell
proc route_open_nets {drc_file} {
  detailed_route -bridge_antennas -output_drc $drc_file -verbose 1
}

# opens, dead ends, rings and joints by metal alone
proc count_wiring_faults {} {
  return [check_wiring]
}
