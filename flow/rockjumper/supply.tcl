# ============================================================================
# supply.tcl
# Supply pins of the trunk cells
# ============================================================================

# The trunk's cells are kept from timing repair, and global_connect skips
# cells marked so (ODB-0383), which left their supply pins on no net. They
# are freed once the ECO is done and connected with the rest.
source $::env(PROJECT_DIR)/flow/common.tcl
read_stage 5_3_eco

set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr freed
    }
}
global_connect

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
puts "Trunk cells freed: $freed; supply pins on no net: $open"
if {$open} {
    error "$open supply pins are on no net"
}
write_stage 5_3_eco
