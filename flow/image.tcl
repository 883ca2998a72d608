# Picture of a layout from its DEF, for the documents

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros only: wires and the grid hide them at this scale.
save_image -resolution 0.25 \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/*} false} \
  -display_option {{Misc/Scale bar} false} \
  $::env(IMAGE_FILE)
