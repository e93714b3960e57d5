# =============================================================================
# dump_netlist.tcl : writes instances, pins and nets as plain text
# =============================================================================

# Reads the routed database, or links a synthesized netlist when
# ECO_NETLIST names one.
if {[info exists ::env(ECO_NETLIST)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_verilog $::env(ECO_NETLIST)
    link_design $::env(DESIGN_NAME)
} else {
    read_db $::env(ECO_BASE_ODB)
}

set block [ord::get_db_block]
set dump  [open $::env(ECO_DUMP) w]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $dump [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
}

# -----------------------------------------------------------------------------
# Instances and their pins
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $dump [join [list inst [$inst getName] [[$inst getMaster] getName] $x $y] "\t"]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            puts $dump [join [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] "\t"]
        }
    }
}
close $dump
