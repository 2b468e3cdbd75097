# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set image_file [file normalize [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "runs/layout_placed.png"}]]
set image_def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$flow_dir/3_place.def"}]
file delete -force $image_file

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_32x46.lef
read_def $image_def

# Show cells, macros, pins and clock wires
# Signal and supply wires are left out, because at this size they hide everything else.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $image_file
if {![file exists $image_file]} {
  error "image: $image_file was not written"
}
puts "image: wrote $image_file"
