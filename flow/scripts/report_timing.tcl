# Placed timing at the slow corner (SS, 0.63 V, 100 C), ideal clocks

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $library_dir/fakeram7_64x256.lib
read_db $::env(TOU_ODB)
read_sdc $::env(TOU_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "Setup at SS"
report_wns
report_tns
report_worst_slack -max
puts "Hold at SS"
report_worst_slack -min

# Worst endpoints with their start, end and logic depth
set count [expr {[info exists ::env(TOU_PATHS)] ? $::env(TOU_PATHS) : 40}]
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    lappend cells [file dirname $inst]
  }
  set depth [expr {[llength [lsort -unique $cells]] - 2}]
  puts [format "%-9.1f %-6d %-60s %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts ""
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
