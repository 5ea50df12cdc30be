# Picture of the placed layout: cells, macros, pins and blockages, without the power grid

read_db $::env(FLOW_ODB)

set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Layers/Pad}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
