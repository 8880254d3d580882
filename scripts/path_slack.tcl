# Slack of named path groups across the levels

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/lib/design.tcl
source $script_dir/flat_read.tcl

set corner $::env(PATH_CORNER)
set top $::env(PATH_TOP)
set partition $::env(PATH_PARTITION)

proc fail {message} {
  puts "path slack: ERROR: $message"
  exit 1
}

foreach file [list $::env(PATH_SDC) $::env(PATH_GROUPS)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
set instances [read_flat $corner $top $partition $::env(PATH_NETLISTS) $::env(PATH_TOP_SPEF) $::env(PATH_PARTITION_SPEF)]
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# Worst path of each group
#
# A group is a name with the path options that pick its paths, as Tcl that
# is evaluated here. Only core_clk's register paths count, the reset's
# recovery and removal aside. Each group must match a path, or the report
# would hide a misspelt pattern as a missing path.
proc named {text} {
  set cells {}
  foreach cell [all_registers] {
    if {[string first $text [get_full_name $cell]] >= 0} {
      lappend cells $cell
    }
  }
  return $cells
}
proc macro_outputs {master} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/*DOUT*]
  }
  return $pins
}
proc partition_pins {direction patterns} {
  set pins {}
  foreach instance $::instances {
    foreach pin [concat {*}[lmap pattern $patterns {get_pins -quiet $instance/$pattern}]] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
source $::env(PATH_GROUPS)

set report [open $::env(PATH_REPORT) w]
puts $report [format "%-44s %-6s %9s  %s" group check slack_ns path]
foreach {name options} $path_groups {
  foreach check {max min} {
    set paths [eval [list find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack -path_group core_clk] $options]
    if {[llength $paths] == 0} {
      fail "group $name matches no $check path"
    }
    set path [lindex $paths 0]
    set line [format "%-44s %-6s %9.4f  %s -> %s" $name [expr {$check eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts $report $line
    puts "path slack: $line"
  }
}
close $report
