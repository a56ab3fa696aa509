# Layout picture from a stage's DEF

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps would cover everything else.
save_image -width [env_or IMAGE_WIDTH 1800] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(IMAGE)
