# Row block layout picture
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow}
read_lef -library $router_lef
read_db $build/final.odb

# Draw the routed strip without its supply nets or fill
set image_options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}} {
  lappend image_options -display_option $option
}
save_image -width 1600 {*}$image_options $report_dir/noc_row_final.png
puts "final_image: wrote $report_dir/noc_row_final.png"
