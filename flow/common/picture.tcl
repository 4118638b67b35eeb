# Layout picture of a stage

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)

# Read the views and the stage's DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform/lef/fakeram_256x*.lef $build/../*/views/*.lef] {
    read_lef $lef
}
read_def $build/$stage.def

# Show cells, macros, pins and signal wires, without the power grid
save_image -width 1200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
    -display_option {Instances/Physical/* false} \
    $build/$stage.png
