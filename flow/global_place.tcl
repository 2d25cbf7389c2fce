# Allium-RXD global placement
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
read_db $build/scan.odb
prepare_timing

# Spread the cells
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source $repository/flow/scan_stitch.tcl

write_db $build/global_place.odb
