# Picture of a placed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells and macros under the grid's upper straps
save_image -width 1200 -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/V5 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V6 false} -display_option {Layers/V7 false} -display_option {Layers/V8 false} $::env(IMAGE)
