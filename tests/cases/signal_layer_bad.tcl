# Signal wire above Metal5

# Draws a TopMetal1 strip on the net of cl_valid's pad input.
# scripts/check_signal_layers.tcl must reject the result.
read_db $::env(LAYERS_DB)
set block [ord::get_db_block]
set net [[[$block findInst u_pad_cl_valid] findITerm c2p] getNet]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal1] 1000000 1000000 1010000 1002000 STRIPE
write_db $::env(BAD_DB)
