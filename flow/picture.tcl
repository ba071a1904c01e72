# Layout picture

source flow/settings.tcl
set layout $result_dir/3_place.def
if {[info exists ::env(PICTURE_DEF)]} { set layout $::env(PICTURE_DEF) }
set picture [file normalize [file rootname $layout].png]
if {[info exists ::env(PICTURE_PNG)]} { set picture [file normalize $::env(PICTURE_PNG)] }
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $layout

# Save the picture
file delete $picture
save_image -width $width $picture
if {![file exists $picture]} { error "picture: $picture was not written" }
puts "picture: wrote $picture"
