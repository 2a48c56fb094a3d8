set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [split $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros; the rails and lower layers are hidden, and more where
# the level's straps would cover its cells
set hidden {M1 M2 M3 M4 V1 V2 V3 V4}
if {[info exists ::env(PICTURE_HIDE)]} {
    set hidden $::env(PICTURE_HIDE)
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
exit
