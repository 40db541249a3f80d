# Layout pictures
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(IMAGE_LAYOUT)

# Thin out the routed picture
# At this size the supply straps and the vertical wires of Metal2, Metal4 and TopMetal1
# cover the whole block, so the routed picture keeps the macros, fences and pins and the
# horizontal signal wires of Metal1 and Metal3, which show where the cells sit.
set options {}
if {[info exists ::env(IMAGE_ROUTED)]} {
    foreach control {Nets/Power Nets/Ground Layers/Metal2 Layers/Metal4 Layers/Metal5 Layers/TopMetal1} {
        lappend options -display_option [list $control false]
    }
}

# Save a small picture
# About 560 pixels across keeps the file under 300 KB.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 560.0}] {*}$options $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
