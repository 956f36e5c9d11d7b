# ======================================================================
# picture.tcl  Layout picture of a DEF
# ======================================================================

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_def $::env(PICTURE_DEF)

# Fill cells hide the placement, so they are left out.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_FILE)
