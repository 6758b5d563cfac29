set flow_lib flow/lib
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $macro_masters { read_lef $kit_macro_lef_dir/$macro.lef }
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# PICTURE
# Supply wires and pin markers are left out, so that the cells, the strips and the channels show.
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
