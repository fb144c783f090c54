source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $build_dir/12_final.def

save_image -width 720 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $build_dir/layout.png
