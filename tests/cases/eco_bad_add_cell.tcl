# Bad metal-only change: a new buffer on revision bit 0

# A metal-only fix may not add a cell, so the stage must stop on this change
# and sign-off's frozen check must fail on the database that it leaves. The
# buffer goes in with database calls, since no ECO command adds a cell. On a
# layout without revision pairs the first tie-high cell stands in.
set block [ord::get_db_block]
set anchor [$block findInst {u_core.u_spi.u_revision.g_bit\[0\].u_high}]
if {$anchor eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
            set anchor $inst
            break
        }
    }
}
set tie_net [[$anchor findITerm L_HI] getNet]
if {$tie_net eq "NULL"} {
    set tie_net [[[$block findInst {u_core.u_spi.u_revision.g_bit\[0\].u_low}] findITerm L_LO] getNet]
}

# Place the buffer on the anchor's site
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_bad_buffer]
$buffer setOrigin {*}[$anchor getOrigin]
$buffer setPlacementStatus PLACED

# Put it between the tie net and its loads
set loads {}
foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [::metal_eco::pin_name $iterm]
    }
}
[$buffer findITerm A] connect $tie_net
set buffered [eco_new_net eco_bad_buffered]
[$buffer findITerm X] connect [$block findNet $buffered]
foreach load $loads {
    eco_connect $load $buffered
}
