source flow/settings.tcl
set build $::env(BUILD)
read_kit_lefs
set stage $::env(STAGE)
read_def $build/$stage.def
save_image -resolution 0.25 $build/$stage.png
