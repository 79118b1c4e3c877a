set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

# SUPPLY PINS
# The supply bumps land on the top straps, which the database holds as wires of the supply nets and
# not as pins, so the abstract gets them as pin shapes as well.
set block [ord::get_db_block]
set strap_layer $::env(HANDOFF_STRAP_LAYER)
foreach name {VDD VSS} {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
            odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            incr straps
        }
    }
    if {!$straps} { error "abstract: $name has no strap on $strap_layer" }
    $pin setPlacementStatus FIRM
    puts "abstract: $name gains $straps $strap_layer straps"
}

# Every layer that the level uses is blocked whole, as in the slice's abstract.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
