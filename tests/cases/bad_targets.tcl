# Database edits that break each target

set lane [dict get $blocks sll_lane]
set top [dict get $blocks sll_top]
set lane_database [[$lane getChip] getDb]
set lane_tech [$lane getTech]

# Swap every fourth LVT cell of the lane to its SLVT twin
set count 0
foreach inst [$lane getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(.*_ASAP7_75t)_L$} [$master getName] -> base] && [$master getType] eq "CORE" && [incr count] % 4 == 0} {
        set twin [$lane_database findMaster ${base}_SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}

# Add 2,500 unplaced SLVT buffers, about 1,100 um2, to the lane
set buffer [$lane_database findMaster BUFx24_ASAP7_75t_SL]
for {set index 0} {$index < 2500} {incr index} {
    odb::dbInst_create $lane $buffer extra_buffer_$index
}

# Route one lane signal and one supply stripe on M7
set layer [$lane_tech findLayer M7]
set net [odb::dbNet_create $lane bad_m7_signal]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 40000 20000
$encoder end
set stripe [odb::dbSWire_create [$lane findNet VDD] ROUTED]
odb::dbSBox_create $stripe $layer 20000 30000 40000 30544 STRIPE

# Move lane 1 up by 8 um, which widens the left channel to 13 um
set moved [$top findInst u_lane1]
$moved setPlacementStatus PLACED
$moved setLocation [[$moved getBBox] xMin] [expr {[[$moved getBBox] yMin] + 8000}]
$moved setPlacementStatus LOCKED

# Strip the top's M9 stripes from the ground net
set m9 [[$top getTech] findLayer M9]
foreach swire [[$top findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
            odb::dbSBox_destroy $box
        }
    }
}
