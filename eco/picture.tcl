# Picture of the release 1.1 change: its nets highlighted, other wiring hidden, over the cells around the spares

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

select -type Net -name eco_* -highlight 0
save_image -area {1450 650 1750 1450} -width 400 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
