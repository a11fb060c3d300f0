source flow/common/load.tcl
read_db $::env(STAGE_IN)

# the dense M1 and M2 rails would hide the cells
save_image -width 1200 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} \
  $::env(STAGE_OUT)
