# Picture of a placed DEF, for the README

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Drawn at twice the README's width, since the viewer leaves out cells under about a
# pixel, which a 600-pixel picture of the derivative's 2.2 mm die would be
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
