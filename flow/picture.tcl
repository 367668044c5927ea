# Layout picture from a stage's DEF

source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells and macros only, because the grid's straps would hide the placement
save_image -width $::env(FLOW_PICTURE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pin\ Names false} \
  -display_option {Blockages/Placement true} \
  $::env(FLOW_PICTURE)
