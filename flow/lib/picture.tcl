source flow/$::env(FLOW_LEVEL)/setup.tcl

read_physical
read_def $build_dir/6_detail_place.def

save_image -resolution $picture_resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $build_dir/placed.png
