source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells, so only the rails and the macros' own metal stay.
save_image -width 1500 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
