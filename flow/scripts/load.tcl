# =============================================================================
# load.tcl : opens a stage database with libraries and SDC
# =============================================================================

set flow_dir    $::env(FLOW_DIR)
set reports_dir $flow_dir/reports
file mkdir $reports_dir

proc load_stage {odb} {
    define_corners slow fast
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $library
    }

    read_db $odb
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# -----------------------------------------------------------------------------
# Antenna diodes and the fanout limit
# -----------------------------------------------------------------------------
# Antenna diodes count against the Liberty fanout limit of 8 but not at
# sign-off. A net over it only through its diodes, such as a tie net of
# eight SRAM pins, is held while the resizer runs, or it is split with small
# buffers.
proc hold_diode_nets {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        set loads  0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    incr diodes
                }
            }
        }
        if {$loads > 8 && $loads - $diodes <= 8 && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# SRAM clock pins that a clock drives, not the tied BIST clocks
proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc sram_clock_iterms {inst} {
    set iterms {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {[$iterm getNet] ne "NULL" && ![tie_driven [$iterm getNet]]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}
