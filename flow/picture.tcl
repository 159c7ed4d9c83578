# ============================================================================
# picture.tcl : layout picture from a DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)

# Cells, SRAMs, pins and the keep-out, without wires
set options {}
foreach {control value} {
  "Nets/Power"            false
  "Nets/Ground"           false
  "Nets/Signal"           false
  "Nets/Clock"            false
  "Misc/Instances/names"  false
  "Layers/M8"             false
  "Layers/M9"             false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 {*}$options [file normalize $::env(IMAGE)]
