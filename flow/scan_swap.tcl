# ============================================================================
# scan_swap.tcl
# Replace plain flip-flops with scan flip-flops
# ============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 2_4_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing, so scan flops would have a floating enable"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNx1..3 become SDFHx1..3 of the same threshold voltage, with the same
# name and nets. The reset synchronizers' flops (DFFASRHQN) have no scan
# twin with an asynchronous clear and stay as they are. SI is left open for
# the stitching after global placement.
set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            dict incr kept $master_name
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan flops: $swapped swapped"
dict for {master_name count} $kept {
    puts "Kept without scan: $count $master_name"
}

global_connect

write_stage 2_5_scan
