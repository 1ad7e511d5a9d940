# After global placement: scan chains, then the stop checks
set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/place_checks.tcl
