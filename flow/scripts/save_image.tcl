# Picture of a placed or routed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show a routed level with all its wires, and a placed one with its cells
# and macros under the grid's upper straps
if {[info exists ::env(ROUTED)]} {
  save_image -width 1200 $::env(IMAGE)
} else {
  save_image -width 1200 -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/V5 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V6 false} -display_option {Layers/V7 false} -display_option {Layers/V8 false} $::env(IMAGE)
}
