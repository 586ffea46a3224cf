# Layout picture

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Draw the cells and macros without the wires and fill, which hide them
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}
save_image -width 1000 {*}$options $env(PICTURE_FILE)
