# Layout picture

# Read the placed layout
set platform [file join $::env(FLOW_HOME) platforms asap7]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set placed [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/4_place.def"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_def $placed

# Draw cells, macros and pins above the power grid
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : [file join $layout_dir placement.png]}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $picture
puts "wrote $picture"
