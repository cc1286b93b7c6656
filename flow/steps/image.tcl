source [file join [file dirname [info script]] .. lib common.tcl]
read_physical
read_def [file join $::env(FLOW_BUILD) $::env(FLOW_IMAGE_STAGE).def]

# Picture settings
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/V1 Layers/V2}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$options \
  [file join $::env(FLOW_BUILD) $::env(FLOW_IMAGE_STAGE).png]
