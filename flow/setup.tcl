# OpenROAD session setup
set_thread_count 8

# Silence the kit's known Liberty warnings
suppress_message STA 1212

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set repository [file normalize [file dirname [info script]]/..]

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Load the slow corner for setup and the fast corner for hold
# The fakeram has only a typical view, which serves both corners under its own derate.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

# Read the functional constraints and the layer parasitics into a loaded design
proc prepare_timing {} {
    read_sdc $::repository/constraints/allium_rxd_func.sdc
    source $::platform/setRC.tcl

    # Free scan_en so that repair also sees the shift paths' hold
    # Its paths into the timer domain cross clocks and are left to mode shift, which times them on one clock.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en] -to [get_clocks tmr_clk]
    # Only its hold is wanted here: mode func holds scan_en low, and mode shift times it over the 10 ns
    # shift period. At the 1 ns period its 500 ps budget would fail at every early-clocked clock gate.
    set_false_path -setup -from [get_ports scan_en]

    # Keep out cells that hurt pin access or lack a scan twin
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICG*}
}

# Tie every cell's supplies
# global_connect skips cells marked do-not-touch, such as the scan-enable trunks, so the mark is lifted around it.
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}
