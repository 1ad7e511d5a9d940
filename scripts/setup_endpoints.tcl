# Setup endpoints below a slack bound at the slow corner, one line each, for
# the run records' tables of short paths by class
#   MRU_DB=layout.odb MRU_SDC=constraints/mru_fast_func.sdc [MRU_SLACK_PS=0] openroad -exit setup_endpoints.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set db_file [setting MRU_DB $root/build/flow/3_place.odb]
set sdc_file [setting MRU_SDC $root/constraints/mru_fast_func.sdc]
set slack_bound [setting MRU_SLACK_PS 0]
set spef_file [setting MRU_SPEF ""]

foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS_nldm] $group]
    }
}
foreach macro {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {![file exists $db_file]} {
    puts "ERROR no layout at $db_file"
    exit 1
}
read_db $db_file

# After the tree the clocks are propagated, before it they are ideal
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical cts*]] > 0 || [string match *cts* $db_file] || [string match *route* $db_file] || [string match *final* $db_file] || [string match *grt* $db_file]}]
# Parasitics before the constraints, as sign-off reads them, so that the
# port budgets count from the register nearest the extracted mean arrival
source $platform/setRC.tcl
if {$spef_file ne ""} {
    read_spef $spef_file
} elseif {[string match *grt* $db_file]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
read_sdc $sdc_file

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$slack_bound}] -unique_paths_to_endpoint]
puts "ENDPOINTS [llength $paths] below $slack_bound ps, [file tail $db_file], [file tail $sdc_file]"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "PATH %.1f %s %s" [get_property $path slack] $start $end]
}
