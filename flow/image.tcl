# Placement picture
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(BUILD_DIR)/place/placed.def

# Save a small picture
# About 560 pixels across keeps the file under 300 KB.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 560.0}] $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
