# Synthesis script

# read a setting that the make include passes in the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting SYNTH_THREADS 4]

# read cells first, since the first library sets the units, then memories and partitions
foreach liberty [setting SYNTH_CELL_LIBERTY] {
  read_liberty $liberty
}
foreach liberty [setting SYNTH_MACRO_LIBERTY] {
  read_liberty $liberty
}

# read LEF so that wires come from the process and no wire-load model is used
foreach lef [setting SYNTH_LEF] {
  read_lef $lef
}

# bar scan flops until scan replacement, and the cells that layout avoids
set_dont_use [concat [setting SYNTH_DONT_USE] {sg13g2_sdf*}]

# keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read sources
foreach folder [setting SYNTH_INCLUDES] {
  read_rtl -include $folder
}
foreach module [setting SYNTH_BLACKBOXES] {
  read_rtl -blackbox $module
}
read_rtl -top [setting SYNTH_TOP] [setting SYNTH_SOURCES]
link_design

# Keep the tie cells that the source places itself. One of each pair has an
# open output and would otherwise be removed as unused.
set source_ties [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*" *]
if {[llength $source_ties] > 0} {
  set_dont_touch $source_ties
}

# read constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# synthesize
set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}

# report and write
set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.rpt
report_estimate -path_count 20 > $reports/estimate.rpt
write_netlist [setting SYNTH_NETLIST]
