# Picture of a layout

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Hide the rails and straps, which cover the cells at this scale
save_image -resolution 2.5 -display_option {Layers/met1 false} -display_option {Layers/met4 false} \
  -display_option {Layers/met5 false} $::env(IMAGE_FILE)
