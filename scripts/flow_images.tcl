# ============================================================================
# flow_images.tcl : layout and congestion pictures of a placed stage
# ============================================================================
# Runs in the GUI without a display (QT_QPA_PLATFORM=offscreen).

source scripts/flow_common.tcl
set report_stage $::env(FLOW_REPORT)
read_kit_views 0
read_db $build_dir/results/$report_stage.odb
read_sdc flow/sdc/$level.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $min_layer-$top_layer 0.25
global_route -allow_congestion

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width [expr {$level eq "srs_recon" ? 3000 : 1200}]

# Placement: macros and cells, without wires
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width [report_file layout.png]

# Global-route congestion
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -width $width [report_file congestion.png]
