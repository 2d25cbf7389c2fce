# Fill and write a finished layout, for the base's final stage and revision B's

# Fill the rows
# Decaps are left out after routing, since they can break spacing to wires that are already drawn.
# Each flavour's rows take that flavour's fillers.
proc fill_rows {} {
    filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
        FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
    check_placement
}

# Write the database, the DEF and the netlist without fill and taps as stem.odb, stem.def and stem.v
proc write_layout {stem} {
    write_db $stem.odb
    write_def $stem.def
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $stem.v
}
