// Cluster table

module cluster_table
    import hitclust_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       chip_rst_n,
    input  logic                       scan_en,
    input  logic                       write_cycle,

    input  logic                       ex_load,
    input  logic [TIME_BITS-1:0]       ex_threshold,
    input  logic [TIME_BITS-1:0]       reference_time,

    input  logic                       fd_valid,
    input  logic [8:0]                 fd_occupied,
    input  logic [8:0][LABEL_BITS-1:0] fd_label,

    input  logic                       mg_valid,
    input  logic [TIME_BITS-1:0]       mg_time,
    input  logic                       skip_block,
    input  logic                       slot_ok,
    output logic [LABEL_BITS-1:0]      mg_root,
    output logic                       mg_own_joinable,
    output logic [LABEL_BITS-1:0]      mg_own_root,
    output logic                       commit,
    output logic                       squash,
    output logic                       alloc_valid,
    output logic                       starving,

    input  logic                       wr_valid,
    input  logic [SLOT_BITS-1:0]       wr_slot,
    input  logic                       wr_no_erase,
    input  logic [TIME_BITS-1:0]       wr_time,
    output logic [LABEL_BITS-1:0]      wr_root,

    input  logic                       flush_request,
    input  logic                       hit_accepted,
    input  logic                       force_enable,
    output logic                       any_open,
    output logic                       open_kept,
    output logic                       any_closing,
    output logic [N_CLUSTERS-1:0]      oldest_closing,
    input  logic                       close_take,
    input  logic [LABEL_BITS-1:0]      close_label,

    input  logic                       header_request,
    output logic                       header_valid,
    output logic [LABEL_BITS-1:0]      header_root,
    output logic [SLOT_BITS-1:0]       header_head,
    output logic [COUNT_BITS-1:0]      header_count,
    output logic [TIME_BITS-1:0]       header_first,
    output logic [4:0]                 queue_count,

    output logic                       link_valid,
    output logic [SLOT_BITS-1:0]       link_addr,
    output logic [SLOT_BITS:0]         link_data,

    input  logic                       release_valid,
    input  logic [LABEL_BITS-1:0]      release_label,

    output logic [6:0]                 used_labels,
    output logic                       ev_forced_close,

    input  logic                       bist_en,
    input  logic                       bist_men,
    input  logic                       bist_wen,
    input  logic                       bist_ren,
    input  logic [10:0]                bist_addr,
    input  logic                       bist_data,
    input  logic                       bist_clear,
    output logic                       bist_fail
);

    localparam int N = N_CLUSTERS;
    localparam int LB = LABEL_BITS;

    // Per label state
    logic [N-1:0][LB-1:0]        parent;
    logic [N-1:0]                open;
    logic [N-1:0]                closing;
    logic [N-1:0]                used;

    // FD, window check
    logic [TIME_BITS-1:0]        threshold;
    logic                        threshold_probe;
    logic [N-1:0]                older;
    logic [N-1:0]                close_now;
    logic [N-1:0]                joinable_root;
    logic [N-1:0]                forced_now;

    // Close batches. At most N + 1 are outstanding, N holding a closing root and the head for the
    // cycle after its last root is taken, so numbers modulo 64 never wrap onto the head.
    localparam int BATCH_BITS = $clog2(N + 2);

    logic [N-1:0][BATCH_BITS-1:0] close_batch;
    logic [BATCH_BITS-1:0]        head_batch;
    logic [BATCH_BITS-1:0]        head_after;
    logic [BATCH_BITS-1:0]        next_batch;
    logic                         head_done;
    logic                         joins_head;

    // Flush
    logic                        flush_pending;
    logic                        flush_now;
    logic [9:0]                  unmerged_hits;
    logic [9:0]                  unmerged_next;
    logic [9:0]                  flush_wait;

    // FD, find
    logic [8:0][LB-1:0]          root;
    logic [8:0]                  joinable;
    logic [3:0]                  pair_valid;
    logic [3:0][LB-1:0]          pair_root;

    // MG
    localparam int G  = MERGE_GROUPS;
    localparam int GL = N / G;

    logic [3:0]                  cand_valid;
    logic [3:0][LB-1:0]          cand_root;
    logic [G-1:0][3:0]           group_valid;
    logic [G-1:0][3:0][LB-1:0]   group_root;
    logic [3:0]                  cand_select;
    logic                        any_cand;
    logic [LB-1:0]               join_root;
    logic [N-1:0]                join_select;
    logic                        any_free;
    logic [LB-1:0]               free_label;
    logic [N-1:0]                free_select;
    logic [N-1:0]                released;
    logic [N-1:0]                merged;
    logic [N-1:0]                root_select;
    logic                        replay;

    // Forced close
    typedef enum logic [2:0] {
        FORCE_IDLE,
        FORCE_LOAD,
        FORCE_EVAL,
        FORCE_CLOSE
    } force_state_t;

    force_state_t         force_state;
    logic [11:0]          age_found;
    logic [3:0]           age_bit;
    logic                 age_final;
    logic [12:0]          probe_age;
    logic [TIME_BITS-1:0] probe_threshold;
    logic [N-1:0]         probe_match;
    logic                 forced_found;
    logic [LB-1:0]        forced_label;
    logic [LB-1:0]        forced_target;

    // Compare every last-hit time with the threshold at once
    always_ff @(posedge clk) begin
        threshold <= ex_load ? ex_threshold : probe_threshold;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_probe <= 1'b0;
        end else begin
            threshold_probe <= ~ex_load;
        end
    end

    // Closes take effect in write cycles only, in the same cycle as a hit's aging
    assign flush_now = write_cycle & flush_pending & (flush_wait == 10'd0);

    always_comb begin
        for (int l = 0; l < N; l++) begin
            close_now[l] = open[l] & ((fd_valid & older[l]) | flush_now | forced_now[l]);
        end
    end

    assign joinable_root = open & ~close_now;

    // Find: one parent lookup per neighbour, then one candidate per group of pixels that touch
    // each other (own, NW and N; NE and E; SE and S; SW and W). Open clusters never touch, so a
    // group holds at most one joinable root and four candidates cover every merge.
    always_comb begin
        for (int n = 0; n < 9; n++) begin
            root[n]     = parent[fd_label[n]];
            joinable[n] = fd_occupied[n] & joinable_root[root[n]];
        end
    end

    always_comb begin
        pair_valid[0] = joinable[4] | joinable[0] | joinable[1];
        pair_root[0]  = joinable[4] ? root[4] : (joinable[0] ? root[0] : root[1]);
        pair_valid[1] = joinable[2] | joinable[5];
        pair_root[1]  = joinable[2] ? root[2] : root[5];
        pair_valid[2] = joinable[8] | joinable[7];
        pair_root[2]  = joinable[8] ? root[8] : root[7];
        pair_valid[3] = joinable[6] | joinable[3];
        pair_root[3]  = joinable[6] ? root[6] : root[3];
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid      <= '0;
            mg_own_joinable <= 1'b0;
        end else if (fd_valid) begin
            cand_valid      <= pair_valid;
            mg_own_joinable <= joinable[4];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (fd_valid) begin
            cand_root   <= pair_root;
            mg_own_root <= root[4];
        end
    end

    // One copy of the candidates for each group of labels; keep stops synthesis merging them
    for (genvar g = 0; g < G; g++) begin : g_group
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_valid[g] <= '0;
            end else if (fd_valid) begin
                group_valid[g] <= pair_valid;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (fd_valid) begin
                group_root[g] <= pair_root;
            end
        end
    end

    // Merge: the lowest joinable root survives, else the lowest free label starts a cluster.
    // All pairs of candidates are compared at once and the survivor is selected one-hot, so the
    // parent and time enables follow from the candidate registers without an encoded root between.
    // Each group of GL labels reads its own copy of the candidates, which keeps every copy's load
    // to its group's comparators.

    // Lowest candidate, ties to the lower index
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            cand_select[k] = cand_valid[k];
            for (int j = 0; j < 4; j++) begin
                if (j < k) begin
                    cand_select[k] = cand_select[k] & (~cand_valid[j] | (cand_root[k] < cand_root[j]));
                end else if (j > k) begin
                    cand_select[k] = cand_select[k] & (~cand_valid[j] | (cand_root[k] <= cand_root[j]));
                end
            end
        end
    end

    always_comb begin
        join_root = '0;
        for (int k = 0; k < 4; k++) begin
            join_root = join_root | (cand_select[k] ? cand_root[k] : '0);
        end
    end

    assign any_cand = cand_valid != '0;

    // Lowest free label, as a number and one-hot: first the lowest label free in each group of
    // eight, then the lowest group with one. Synthesis merged the searches of all 48 labels into
    // one 48-gate ripple chain, since it sees no wire load; keep holds the group signals as cut
    // points, so no chain is longer than a group.
    localparam int FREE_GROUPS = N / 8;

    logic [N-1:0]                        free;
    (* keep *) logic [N-1:0]             local_select;
    (* keep *) logic [FREE_GROUPS-1:0]   group_free;
    (* keep *) logic [FREE_GROUPS-1:0]   first_group;

    assign free = ~used;

    for (genvar g = 0; g < FREE_GROUPS; g++) begin : g_free_group
        assign group_free[g] = |free[g * 8 +: 8];

        if (g == 0) begin : g_lowest
            assign first_group[g] = group_free[g];
        end else begin : g_higher
            assign first_group[g] = group_free[g] & ~|group_free[g - 1:0];
        end

        for (genvar i = 0; i < 8; i++) begin : g_label
            if (i == 0) begin : g_lowest
                assign local_select[g * 8 + i] = free[g * 8 + i];
            end else begin : g_higher
                assign local_select[g * 8 + i] = free[g * 8 + i] & ~|free[g * 8 +: i];
            end
        end
    end

    for (genvar l = 0; l < N; l++) begin : g_free
        assign free_select[l] = first_group[l / 8] & local_select[l];
    end

    for (genvar b = 0; b < LB; b++) begin : g_free_label
        logic [N-1:0] with_bit;

        for (genvar l = 0; l < N; l++) begin : g_label
            assign with_bit[l] = ((l >> b) & 1) != 0;
        end

        assign free_label[b] = |(free_select & with_bit);
    end

    assign any_free = group_free != '0;

    assign mg_root     = any_cand ? join_root : free_label;
    assign replay      = (~any_cand & ~any_free) | ~slot_ok | skip_block | (queue_count >= 5'(QUEUE_DEPTH - 1));
    assign commit      = mg_valid & ~replay;
    assign squash      = mg_valid & replay;
    assign alloc_valid = commit & ~any_cand;

    // Merged labels, the survivor one-hot, and labels freed with a released root
    always_comb begin
        for (int l = 0; l < N; l++) begin
            merged[l]      = 1'b0;
            join_select[l] = 1'b0;
            for (int k = 0; k < 4; k++) begin
                merged[l]      = merged[l] | (group_valid[l / GL][k] & (parent[l] == group_root[l / GL][k]));
                join_select[l] = join_select[l] | (cand_select[k] & (group_root[l / GL][k] == LB'(l)));
            end
            root_select[l] = any_cand ? join_select[l] : free_select[l];
            released[l]    = release_valid & (parent[l] == release_label);
        end
    end

    // Parent pointers: every parent equal to a merged root moves to the survivor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parent <= '0;
        end else if (commit) begin
            for (int l = 0; l < N; l++) begin
                if (merged[l] | (~any_cand & free_select[l])) begin
                    parent[l] <= mg_root;
                end
            end
        end
    end

    // Open, closing and used bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open    <= '0;
            closing <= '0;
            used    <= '0;
        end else begin
            for (int l = 0; l < N; l++) begin
                if (commit) begin
                    open[l] <= (open[l] & ~merged[l]) | root_select[l];
                end else begin
                    open[l] <= open[l] & ~close_now[l];
                end
                if (close_now[l]) begin
                    closing[l] <= 1'b1;
                end else if (close_take & (close_label == LB'(l))) begin
                    closing[l] <= 1'b0;
                end
                if (alloc_valid & root_select[l]) begin
                    used[l] <= 1'b1;
                end else if (released[l]) begin
                    used[l] <= 1'b0;
                end
            end
        end
    end

    // Last-hit times, one clock gate per label, each with its window comparator
    for (genvar l = 0; l < N; l++) begin : g_time
        logic                 time_clk;
        logic [TIME_BITS-1:0] last_time;
        logic [TIME_BITS-1:0] gap;

        clock_gate u_time_gate (
            .clk       (clk),
            .enable    (commit & root_select[l]),
            .scan_en   (scan_en),
            .gated_clk (time_clk)
        );

        always_ff @(posedge time_clk) begin
            last_time <= mg_time;
        end

        assign gap      = threshold - last_time - TIME_BITS'(1);
        assign older[l] = ~gap[TIME_BITS-1];
    end

    assign any_open    = open != '0;

    // A cluster stays open through this cycle's flush or forced close
    assign open_kept   = (open & ~({N{flush_now}} | forced_now)) != '0;
    assign any_closing = closing != '0;

    // Oldest close batch, the only one the scanner sees. Batches after the head are never empty,
    // so the head moves on by one once its last root is taken.
    assign head_done  = (oldest_closing & closing) == '0;
    assign head_after = head_batch + BATCH_BITS'(1);
    assign joins_head = head_done & ((head_batch == next_batch) | (head_after == next_batch));

    // Update the head and its mask in write cycles only, after the take of the read cycle before
    // has cleared its closing bit. The scanner takes only in read cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_batch     <= '0;
            head_batch     <= '0;
            oldest_closing <= '0;
        end else begin
            if (close_now != '0) begin
                next_batch <= next_batch + BATCH_BITS'(1);
            end
            if (write_cycle) begin
                if (head_done & (head_batch != next_batch)) begin
                    head_batch <= head_after;
                end
                for (int l = 0; l < N; l++) begin
                    if (head_done) begin
                        oldest_closing[l] <= (closing[l] & (close_batch[l] == head_after))
                                           | (close_now[l] & joins_head);
                    end else begin
                        oldest_closing[l] <= oldest_closing[l] & closing[l];
                    end
                end
            end
        end
    end

    // Every close falls in a write cycle, so one batch number covers each cycle's closes
    a_close_write: assert property (@(posedge clk) disable iff (!rst_n) write_cycle | (close_now == '0));

    // Keep the batch number from the close until the take
    always_ff @(posedge clk) begin
        for (int l = 0; l < N; l++) begin
            if (~closing[l]) begin
                close_batch[l] <= next_batch;
            end
        end
    end

    // Count labels in use
    always_comb begin
        used_labels = '0;
        for (int l = 0; l < N; l++) begin
            used_labels = used_labels + 7'(used[l]);
        end
    end

    // A flush closes the clusters of every hit accepted before it, so it waits until those hits
    // have passed MG, then for the next write cycle
    assign unmerged_next = unmerged_hits + 10'(hit_accepted) - 10'(commit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unmerged_hits <= '0;
            flush_pending <= 1'b0;
            flush_wait    <= '0;
        end else begin
            unmerged_hits <= unmerged_next;
            if (flush_request) begin
                flush_pending <= 1'b1;
                flush_wait    <= unmerged_next;
            end else if (flush_now) begin
                flush_pending <= 1'b0;
            end else if (commit & (flush_wait != 10'd0)) begin
                flush_wait <= flush_wait - 10'd1;
            end
        end
    end

    // Starving: a hit keeps coming back for want of a label or a slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            starving <= 1'b0;
        end else if (squash & ((~any_cand & ~any_free) | ~slot_ok)) begin
            starving <= 1'b1;
        end else if (commit) begin
            starving <= 1'b0;
        end
    end

    // Forced close: find the largest age of an open root bit by bit with the window comparators,
    // in cycles when no hit uses them, then close the lowest label of that age. Every open root is
    // at most WINDOW ticks old once the input has stopped, so twelve bits suffice.

    // Probe for an age above age_found with the current bit set, or at least age_found at the end
    always_comb begin
        if (age_final) begin
            probe_age = {1'b0, age_found} - 13'd1;
        end else begin
            probe_age = {1'b0, age_found | ((12'd1 << age_bit) - 12'd1)};
        end
    end

    assign probe_threshold = reference_time - {{(TIME_BITS-13){probe_age[12]}}, probe_age};
    assign probe_match     = open & older;

    always_comb begin
        forced_found = 1'b0;
        forced_label = '0;
        for (int l = N - 1; l >= 0; l--) begin
            if (probe_match[l]) begin
                forced_found = 1'b1;
                forced_label = LB'(l);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            force_state     <= FORCE_IDLE;
            age_found       <= '0;
            age_bit         <= '0;
            age_final       <= 1'b0;
            forced_target   <= '0;
            ev_forced_close <= 1'b0;
        end else begin
            ev_forced_close <= 1'b0;
            if (~force_enable) begin
                force_state <= FORCE_IDLE;
            end else begin
                case (force_state)
                    FORCE_IDLE: begin
                        age_found   <= '0;
                        age_bit     <= 4'd11;
                        age_final   <= 1'b0;
                        force_state <= FORCE_LOAD;
                    end
                    FORCE_LOAD: begin
                        if (~ex_load) begin
                            force_state <= FORCE_EVAL;
                        end
                    end
                    FORCE_EVAL: begin
                        if (~threshold_probe) begin
                            force_state <= FORCE_LOAD;
                        end else if (age_final) begin
                            forced_target <= forced_label;
                            force_state   <= forced_found ? FORCE_CLOSE : FORCE_IDLE;
                        end else begin
                            if (forced_found) begin
                                age_found[age_bit] <= 1'b1;
                            end
                            if (age_bit == 4'd0) begin
                                age_final <= 1'b1;
                            end else begin
                                age_bit <= age_bit - 4'd1;
                            end
                            force_state <= FORCE_LOAD;
                        end
                    end
                    FORCE_CLOSE: begin
                        if (write_cycle) begin
                            ev_forced_close <= open[forced_target];
                            force_state     <= FORCE_IDLE;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_comb begin
        for (int l = 0; l < N; l++) begin
            forced_now[l] = write_cycle & (force_state == FORCE_CLOSE) & (forced_target == LB'(l));
        end
    end

    // WR stage: queue the table operation of the hit
    logic [3:0]         wr_cand_valid;
    logic [3:0][LB-1:0] wr_cand_root;
    logic               wr_new;
    join_info_t         wr_info;
    table_op_t          push_op;

    always_ff @(posedge clk) begin
        if (commit) begin
            wr_root       <= mg_root;
            wr_new        <= ~any_cand;
            wr_cand_valid <= cand_valid;
            wr_cand_root  <= cand_root;
        end
    end

    // Keep each merged root other than the survivor once, packed into three fields
    always_comb begin
        logic [3:0] other;
        int         field;
        for (int k = 0; k < 4; k++) begin
            other[k] = wr_cand_valid[k] & (wr_cand_root[k] != wr_root);
            for (int j = 0; j < k; j++) begin
                if (wr_cand_valid[j] & (wr_cand_root[j] == wr_cand_root[k])) begin
                    other[k] = 1'b0;
                end
            end
        end
        wr_info          = '0;
        wr_info.no_erase = wr_no_erase;
        field            = 0;
        for (int k = 0; k < 4; k++) begin
            if (other[k] && field < 3) begin
                wr_info.valid[field] = 1'b1;
                wr_info.label[field] = wr_cand_root[k];
                field = field + 1;
            end
        end
    end

    always_comb begin
        push_op.kind = wr_valid ? OP_JOIN : OP_HEADER;
        push_op.root = wr_valid ? wr_root : close_label;
        push_op.slot = wr_slot;
        push_op.info = wr_info;
    end

    // A new cluster writes its entry directly in its own write slot
    entry_t new_entry;

    assign new_entry.head  = wr_slot;
    assign new_entry.tail  = wr_slot;
    assign new_entry.count = COUNT_BITS'(1);
    assign new_entry.first = wr_time;

    // Table controller and its macro
    logic        ctab_men;
    logic        ctab_wen;
    logic        ctab_ren;
    logic [5:0]  ctab_addr;
    logic [63:0] ctab_din;
    logic [63:0] ctab_dout;

    table_ctrl u_ctrl (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .link_slot    (~write_cycle),
        .new_valid    (wr_valid & wr_new),
        .new_root     (wr_root),
        .new_entry    (new_entry),
        .push_valid   ((wr_valid & ~wr_new) | header_request),
        .push_op      (push_op),
        .count        (queue_count),
        .header_valid (header_valid),
        .header_root  (header_root),
        .header_head  (header_head),
        .header_count (header_count),
        .header_first (header_first),
        .link_valid   (link_valid),
        .link_addr    (link_addr),
        .link_data    (link_data),
        .ctab_men     (ctab_men),
        .ctab_wen     (ctab_wen),
        .ctab_ren     (ctab_ren),
        .ctab_addr    (ctab_addr),
        .ctab_din     (ctab_din),
        .ctab_dout    (ctab_dout)
    );

    sram_1p #(.DEPTH(64), .WIDTH(64)) u_ctab (
        .clk        (clk),
        .rst_n      (chip_rst_n),
        .men        (ctab_men),
        .wen        (ctab_wen),
        .ren        (ctab_ren),
        .addr       (ctab_addr),
        .din        (ctab_din),
        .bm         ('1),
        .dout       (ctab_dout),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail)
    );

endmodule
