# Rename the instances that share a net's name
# Verilog gives nets and instances one namespace. The enable trees of the placement stage name each buffer and its
# output net alike, so the netlist of route-12 failed to compile in Icarus, Verilator and Yosys ("has already been
# declared"), and a SPEF written before the rename leaves those nets without parasitics in OpenSTA ("pin
# ...enable_entree1_1:218 not found", STA-1652). Only names change: no cell, pin or wire does. The patch stage
# renames ahead of its edits, so that its extracted wires and the second Vt pass see every net, and the final
# stage checks again.
proc rename_net_named_instances {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] eq "NULL"} continue
        set new ${name}_cell
        for {set k 1} {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {incr k} {
            set new ${name}_cell$k
        }
        if {![$inst rename $new]} {
            error "could not rename instance $name"
        }
        incr renamed
    }
    puts "Renamed $renamed instances that shared a net's name"
    return $renamed
}
