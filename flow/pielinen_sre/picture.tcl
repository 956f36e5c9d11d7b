# ======================================================================
# picture.tcl  Picture of the final top-level layout
# ======================================================================

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill cells and the supply grid hide the placement, so they are left out.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PICTURE_FILE)
