# ----------------------------------------------------------------------------
# layout_image.tcl    Picture of the placed block
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl

read_physical_views
read_db $out/3_3_detail_place.odb

# Cells and macros only: the grid would hide the logic.
save_image -resolution 2.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $out/grafton_csync_placed.png
