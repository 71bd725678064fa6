# Small picture of a level for the documents

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Hide the grid above the cells
save_image -width $::env(IMAGE_WIDTH) -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V5 false} -display_option {Layers/V6 false} -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} $::env(IMAGE)
