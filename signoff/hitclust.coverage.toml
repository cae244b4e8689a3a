# Hit clusterer, coverage exclusions

[[coverage.exclude]]
module = "cluster_table"
text = ["default: begin"]
reason = "the forced-close state register holds four named states in three bits, and no transition leads to codes 4 to 7"

[[coverage.exclude]]
module = "cluster_table"
text = ["if (~threshold_probe) begin"]
reason = "FORCE_LOAD moves to FORCE_EVAL only in a cycle without ex_load, so threshold_probe is always set in FORCE_EVAL and this guard never holds"

[[coverage.exclude]]
module = "cluster_table"
text = ["force_state <= forced_found ? FORCE_CLOSE : FORCE_IDLE;"]
reason = "during a search no hit can commit (the input is idle, or the head hit starves and holds the pipeline) and any close ends the search through any_closing, so the final probe always finds the oldest open root"

[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "the phase register holds seven named phases in three bits, and no transition leads to code 7"

[[coverage.exclude]]
module = "map_lookup"
text = ["if ((alloc_valid & (map_pixel[n][LABEL_BITS-1:0] == alloc_label))"]
reason = "the condition of the a_label_in_flight assertion, which holds only on a design error"
