# Incremental routing of the changed nets

# Legalize the new and resized cells only, take the wires off the changed nets
# and finish the incremental global route. Returns the counts of nets routed
# again and wires kept.
proc ::route_incremental_prepare {cell_record net_record} {
    set locked [::eco_cells_lock $cell_record]
    detailed_placement
    ::eco_cells_unlock $locked
    check_placement -verbose
    set counts [::eco_nets_clear $net_record]
    global_route -end_incremental
    global_connect
    return $counts
}

# Build the arguments of the flow's own detailed route, with the stage's DRC report
proc ::route_incremental_args {drc_report} {
    set route_args [list -output_drc $drc_report]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -verbose 1
    return $route_args
}
