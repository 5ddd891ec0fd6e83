read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros, pins and the M9 straps, without the rails
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE)
