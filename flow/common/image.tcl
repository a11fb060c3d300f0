source flow/common/load.tcl
read_db $::env(STAGE_IN)

# the dense M1 and M2 rails would hide the cells; IMAGE_WIDTH in pixels, 1200 unless given
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} \
  $::env(STAGE_OUT)
