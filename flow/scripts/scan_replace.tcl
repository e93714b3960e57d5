# =============================================================================
# scan_replace.tcl : swaps every flip-flop for its scan twin
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage $flow_dir/2_2_pins.odb

set block [ord::get_db_block]

proc count_masters {pattern} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set plain_before [count_masters sg13g2_dfrbp*]

# scan_replace crashes on this kit once the power grid exists, so it runs
# here, ahead of pdn.tcl. Chains are stitched after global placement.
scan_replace

set plain_after [count_masters sg13g2_dfrbp*]
set scan_after  [count_masters sg13g2_sdfrbp*]
puts "scan replacement: $plain_before plain flip-flops before, $plain_after after, $scan_after scan flip-flops"
if {$plain_after != 0} {
    error "$plain_after flip-flops have no scan twin"
}

write_db $flow_dir/2_3_scan.odb
