# Layout picture

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Draw it without the supply nets, which hide the cells
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_FILE)
