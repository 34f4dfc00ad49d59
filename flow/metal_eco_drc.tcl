# Metal-only ECO: the router's rule check over the ECO window
source flow/mannar_rvd/setup.tcl
source flow/lib.tcl

read_platform ss
read_db $::env(METAL_ECO_DRC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check every layer, held and edited wiring alike, as regular nets
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
set stream [open $build_dir/reports/metal_eco_window.txt]
set window [lmap value [string trim [read $stream]] {expr {round($value * $dbu)}}]
close $stream
drt::check_drc -box $window -output_file $::env(METAL_ECO_DRC_REPORT) -marker_name metal_eco
puts "metal eco: [[$block findMarkerCategory metal_eco] getMarkerCount] markers in the window"
