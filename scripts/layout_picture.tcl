source flow/platform.tcl
read_db $::env(DATABASE)

# one scale for every product, at which the GUI still writes the SRAMs' names
save_image -resolution 0.18 $::env(IMAGE)
