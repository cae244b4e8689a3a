// Cluster table controller

module table_ctrl
    import hitclust_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  link_slot,

    input  logic                  new_valid,
    input  logic [LABEL_BITS-1:0] new_root,
    input  entry_t                new_entry,

    input  logic                  push_valid,
    input  table_op_t             push_op,
    output logic [4:0]            count,

    output logic                  header_valid,
    output logic [LABEL_BITS-1:0] header_root,
    output logic [SLOT_BITS-1:0]  header_head,
    output logic [COUNT_BITS-1:0] header_count,
    output logic [TIME_BITS-1:0]  header_first,

    output logic                  link_valid,
    output logic [SLOT_BITS-1:0]  link_addr,
    output logic [SLOT_BITS:0]    link_data,

    output logic                  ctab_men,
    output logic                  ctab_wen,
    output logic                  ctab_ren,
    output logic [5:0]            ctab_addr,
    output logic [63:0]           ctab_din,
    input  logic [63:0]           ctab_dout
);

    localparam int WAYS = 5;
    localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
    localparam int ENTRY_BITS = $bits(entry_t);

    // Queue
    table_op_t [QUEUE_DEPTH-1:0] queue;
    logic [QUEUE_BITS-1:0]       head_ptr;
    logic [QUEUE_BITS-1:0]       tail_ptr;
    table_op_t                   op;
    logic                        op_valid;
    logic                        pop;
    join_info_t                  info;
    logic [2:0]                  merged_done;
    logic [2:0]                  splice_mark;

    always_ff @(posedge clk) begin
        if (push_valid) begin
            queue[tail_ptr] <= push_op;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_ptr    <= '0;
            tail_ptr    <= '0;
            count       <= '0;
            merged_done <= '0;
        end else begin
            if (push_valid) begin
                tail_ptr <= tail_ptr + 1'b1;
            end
            if (pop) begin
                head_ptr    <= head_ptr + 1'b1;
                merged_done <= '0;
            end else begin
                merged_done <= merged_done | splice_mark;
            end
            count <= count + 5'(push_valid) - 5'(pop);
        end
    end

    // First four entries of the queue, kept in their own registers, so that the lookups start the
    // cycle at a flop rather than behind the 16-way read of the queue
    localparam int LOOK = 4;

    table_op_t [LOOK-1:0] window;
    logic [LOOK-1:0]      window_valid;
    table_op_t            behind_window;

    assign behind_window = queue[head_ptr + QUEUE_BITS'(LOOK)];

    always_ff @(posedge clk) begin
        if (pop) begin
            for (int k = 0; k < LOOK; k++) begin
                if (k < LOOK - 1) begin
                    window[k] <= (count > 5'(k + 1)) ? window[k+1] : push_op;
                end else begin
                    window[k] <= (count > 5'(k + 1)) ? behind_window : push_op;
                end
            end
        end else if (push_valid) begin
            for (int k = 0; k < LOOK; k++) begin
                if (count == 5'(k)) begin
                    window[k] <= push_op;
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < LOOK; k++) begin
            window_valid[k] = count > 5'(k);
        end
    end

    // The window registers hold the queue's first entries whenever the queue holds them
    logic window_match;

    always_comb begin
        window_match = 1'b1;
        for (int k = 0; k < LOOK; k++) begin
            if ((count > 5'(k)) && (window[k] != queue[head_ptr + QUEUE_BITS'(k)])) begin
                window_match = 1'b0;
            end
        end
    end

    a_head_op: assert property (@(posedge clk) disable iff (!rst_n) window_match);

    assign op       = window[0];
    assign op_valid = window_valid[0];
    assign info     = op.info;

    // Cache of the last roots created or touched by joins. A new cluster's entry goes straight into
    // the cache and never passes the queue. In the hit's own write slot the macro takes the entry
    // itself, which leaves the cached copy clean, or the write-back of a dirty way that the entry
    // displaces, which leaves the copy dirty.
    logic [WAYS-1:0]                 way_valid;
    logic [WAYS-1:0]                 way_dirty;
    logic [WAYS-1:0][LABEL_BITS-1:0] way_tag;
    entry_t [WAYS-1:0]               way_entry;

    // Use order of the ways, one bit per pair: order[i][j] for i < j is set when way i was used
    // before way j
    logic [WAYS-1:0][WAYS-1:0] order;
    logic [WAYS-1:0][WAYS-1:0] older;

    always_comb begin
        for (int i = 0; i < WAYS; i++) begin
            for (int j = 0; j < WAYS; j++) begin
                if (i < j) begin
                    older[i][j] = order[i][j];
                end else if (i > j) begin
                    older[i][j] = ~order[j][i];
                end else begin
                    older[i][j] = 1'b1;
                end
            end
        end
    end

    // Read pipeline: address, macro output, capture flops. The fill way is one-hot and set for
    // fills only.
    logic                  read1_valid;
    logic                  read1_header;
    logic [WAYS-1:0]       read1_way;
    logic [LABEL_BITS-1:0] read1_label;
    logic                  read2_valid;
    logic                  read2_header;
    logic [LABEL_BITS-1:0] read2_label;
    logic                  capture_clk;
    entry_t                read_entry;

    // A fill goes from the macro output straight into its way flops and is looked up from the
    // next cycle on. While it is in flight its way already answers to its root, so no second fill
    // starts for that root, and every operation that needs the root waits for it.
    logic [WAYS-1:0]                 way_present;
    logic [WAYS-1:0][LABEL_BITS-1:0] way_label;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            way_present[w] = way_valid[w] | read1_way[w];
            way_label[w]   = read1_way[w] ? read1_label : way_tag[w];
        end
    end

    // Look up the roots of the first four operations: the root of each, and the merged roots of
    // each join, less those the head has already spliced
    logic [LOOK-1:0][3:0]                 need_valid;
    logic [LOOK-1:0][3:0][LABEL_BITS-1:0] need_tag;
    logic [LOOK-1:0][3:0][WAYS-1:0]       need_hit;
    logic [LOOK-1:0][3:0]                 need_missing;
    logic [LOOK-1:0]                      op_missing;
    logic [LOOK-1:0]                      op_waiting;
    logic [LOOK-1:0][WAYS-1:0]            op_held;

    always_comb begin
        for (int k = 0; k < LOOK; k++) begin
            need_valid[k][0] = window_valid[k];
            need_tag[k][0]   = window[k].root;
            for (int j = 0; j < 3; j++) begin
                need_valid[k][j+1] = window_valid[k] & (window[k].kind == OP_JOIN) & window[k].info.valid[j]
                                   & ~((k == 0) & merged_done[j]);
                need_tag[k][j+1]   = window[k].info.label[j];
            end
            op_missing[k] = 1'b0;
            op_waiting[k] = 1'b0;
            op_held[k]    = '0;
            for (int j = 0; j < 4; j++) begin
                for (int w = 0; w < WAYS; w++) begin
                    need_hit[k][j][w] = way_present[w] & (way_label[w] == need_tag[k][j]);
                end
                need_missing[k][j] = need_valid[k][j] & (need_hit[k][j] == '0);
                if (need_valid[k][j]) begin
                    op_held[k]    = op_held[k] | need_hit[k][j];
                    op_waiting[k] = op_waiting[k] | ((need_hit[k][j] & read1_way) != '0);
                end
            end

            // Only joins fill; a header of a root that is not cached is read instead
            op_missing[k] = (window[k].kind == OP_JOIN) & (need_missing[k] != '0);
        end
    end

    // The head operation
    logic [WAYS-1:0] root_hit;
    logic            root_cached;
    logic            head_ready;
    logic [2:0]      splice_first;
    logic            splicing;
    logic [WAYS-1:0] splice_hit;

    always_comb begin
        root_hit    = need_hit[0][0];
        root_cached = root_hit != '0;
        head_ready  = op_valid & ~op_missing[0] & ~op_waiting[0];

        splice_first[0] = need_valid[0][1];
        splice_first[1] = need_valid[0][2] & ~need_valid[0][1];
        splice_first[2] = need_valid[0][3] & ~need_valid[0][2] & ~need_valid[0][1];
        splicing        = need_valid[0][3:1] != '0;
        splice_hit      = '0;
        for (int k = 0; k < 3; k++) begin
            if (splice_first[k]) begin
                splice_hit = splice_hit | need_hit[0][k+1];
            end
        end
    end

    // Fill target: the first of the four operations with a missing root, and its first missing
    // root. Filling for the operations behind the head lets the fills and write-backs of a run of
    // joins outside the cache follow each other on the macro while the head waits for its fill or
    // its link slot.
    logic [LOOK-1:0]       target;
    logic [LOOK-1:0]       target_reach;
    logic [LABEL_BITS-1:0] missing_tag;

    always_comb begin
        for (int k = 0; k < LOOK; k++) begin
            target[k] = op_missing[k];
            for (int j = 0; j < k; j++) begin
                target[k] = target[k] & ~op_missing[j];
            end
        end
        for (int k = 0; k < LOOK; k++) begin
            target_reach[k] = 1'b0;
            for (int j = k; j < LOOK; j++) begin
                target_reach[k] = target_reach[k] | target[j];
            end
        end
        missing_tag = '0;
        for (int k = LOOK - 1; k >= 0; k--) begin
            if (target[k]) begin
                for (int j = 3; j >= 0; j--) begin
                    if (need_missing[k][j]) begin
                        missing_tag = need_tag[k][j];
                    end
                end
            end
        end
    end

    // Ways held: those of the head and of every operation up to the fill target are never the
    // spare, and the spare avoids those of all four while it can
    logic [WAYS-1:0] held;
    logic [WAYS-1:0] held_window;

    always_comb begin
        held        = op_held[0];
        held_window = op_held[0];
        for (int k = 1; k < LOOK; k++) begin
            if (target_reach[k]) begin
                held = held | op_held[k];
            end
            held_window = held_window | op_held[k];
        end
    end

    // Spare way, chosen a cycle ahead from registered state: a free way, else the least recently
    // used clean way, else the least recently used dirty way, among the ways that none of the four
    // operations needs, else among those the head does not need. It is checked again against the
    // held ways when it is used, and a new entry that cannot take it goes to the macro instead.
    logic [WAYS-1:0] spare;
    logic [WAYS-1:0] spare_next;
    logic            spare_ok;
    logic            spare_dirty;
    logic            spare_used;
    logic            emptied;

    assign spare_ok    = (spare & ~held) != '0;
    assign spare_dirty = (spare & way_valid & way_dirty) != '0;

    always_comb begin
        logic [WAYS-1:0] unused;
        logic [WAYS-1:0] avail;
        logic [WAYS-1:0] free;
        logic [WAYS-1:0] clean;
        logic [WAYS-1:0] first_free;
        logic [WAYS-1:0] oldest_clean;
        logic [WAYS-1:0] oldest_avail;
        unused = ~read1_way & ~(spare_used ? spare : '0);
        avail  = ((unused & ~held_window) != '0) ? (unused & ~held_window) : (unused & ~op_held[0]);
        free   = avail & ~way_valid;
        clean  = avail & way_valid & ~way_dirty;
        for (int i = 0; i < WAYS; i++) begin
            first_free[i]   = free[i];
            oldest_clean[i] = clean[i];
            oldest_avail[i] = avail[i];
            for (int j = 0; j < WAYS; j++) begin
                if (j < i) begin
                    first_free[i] = first_free[i] & ~free[j];
                end
                oldest_clean[i] = oldest_clean[i] & (~clean[j] | older[i][j]);
                oldest_avail[i] = oldest_avail[i] & (~avail[j] | older[i][j]);
            end
        end
        spare_next = (free != '0) ? first_free : (clean != '0) ? oldest_clean : oldest_avail;
    end

    // A new entry takes the spare way unless the head operation or one up to the fill target needs
    // it, or a write-back has just emptied it for a fill. New entries would otherwise take every way that write-backs
    // empty while hits keep starting clusters.
    logic insert;

    assign insert = new_valid & spare_ok & ~emptied;

    // Two actions per cycle: one access to the table macro, and one step of the head operation.
    // The macro serves a new entry first, then the header read of an uncached root at the head,
    // then the write-back or fill of the fill target.
    typedef enum logic [1:0] {
        MEM_NONE,
        MEM_WRITE_BACK,
        MEM_FILL,
        MEM_HEADER_READ
    } mem_action_t;

    typedef enum logic [1:0] {
        STEP_NONE,
        STEP_SPLICE,
        STEP_APPEND,
        STEP_HEADER_CACHED
    } step_t;

    mem_action_t mem_action;
    step_t       step;

    always_comb begin
        mem_action = MEM_NONE;
        if (~new_valid) begin
            if (op_valid & (op.kind == OP_HEADER) & ~root_cached) begin
                mem_action = MEM_HEADER_READ;
            end else if ((target != '0) & spare_ok) begin
                mem_action = spare_dirty ? MEM_WRITE_BACK : MEM_FILL;
            end
        end
    end

    // Splices and appends wait for the cycle before a write cycle, so that their link write meets
    // the hit's record write and the streamer keeps every read cycle of u_next. A cached header
    // waits until no header read is in flight, so that headers leave in the order asked.
    always_comb begin
        step = STEP_NONE;
        if (head_ready) begin
            if (op.kind == OP_JOIN) begin
                if (link_slot) begin
                    step = splicing ? STEP_SPLICE : STEP_APPEND;
                end
            end else if (root_cached & ~read1_header & ~read2_header) begin
                step = STEP_HEADER_CACHED;
            end
        end
    end

    assign pop         = (step == STEP_APPEND) | (step == STEP_HEADER_CACHED) | (mem_action == MEM_HEADER_READ);
    assign splice_mark = (step == STEP_SPLICE) ? splice_first : 3'b000;
    assign spare_used  = insert | (mem_action == MEM_FILL);

    // Keep the spare way after a write-back, because the fill goes into it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare   <= '0;
            emptied <= 1'b0;
        end else begin
            if (mem_action != MEM_WRITE_BACK) begin
                spare <= spare_next;
            end
            emptied <= mem_action == MEM_WRITE_BACK;
        end
    end

    // Cached entries by one-hot select
    entry_t                spare_entry;
    logic [LABEL_BITS-1:0] spare_tag;
    entry_t                root_entry;
    entry_t                other_entry;

    always_comb begin
        spare_entry = '0;
        spare_tag   = '0;
        root_entry  = '0;
        other_entry = '0;
        for (int w = 0; w < WAYS; w++) begin
            spare_entry = spare_entry | (spare[w] ? way_entry[w] : '0);
            spare_tag   = spare_tag | (spare[w] ? way_tag[w] : '0);
            root_entry  = root_entry | (root_hit[w] ? way_entry[w] : '0);
            other_entry = other_entry | (splice_hit[w] ? way_entry[w] : '0);
        end
    end

    // Table macro port
    logic write_back;

    assign write_back = (mem_action == MEM_WRITE_BACK) | (insert & spare_dirty);

    always_comb begin
        ctab_men  = new_valid;
        ctab_wen  = new_valid;
        ctab_ren  = 1'b0;
        ctab_addr = new_valid ? 6'(new_root) : 6'(op.root);
        ctab_din  = write_back ? 64'(spare_entry) : 64'(new_entry);
        if (write_back) begin
            ctab_addr = 6'(spare_tag);
        end
        case (mem_action)
            MEM_WRITE_BACK: begin
                ctab_men = 1'b1;
                ctab_wen = 1'b1;
            end
            MEM_FILL: begin
                ctab_men  = 1'b1;
                ctab_ren  = 1'b1;
                ctab_addr = 6'(missing_tag);
            end
            MEM_HEADER_READ: begin
                ctab_men = 1'b1;
                ctab_ren = 1'b1;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid  <= 1'b0;
            read1_header <= 1'b0;
            read1_way    <= '0;
            read2_valid  <= 1'b0;
            read2_header <= 1'b0;
        end else begin
            read1_valid  <= (mem_action == MEM_FILL) | (mem_action == MEM_HEADER_READ);
            read1_header <= mem_action == MEM_HEADER_READ;
            read1_way    <= (mem_action == MEM_FILL) ? spare : '0;
            read2_valid  <= read1_valid;
            read2_header <= read1_header;
        end
    end

    always_ff @(posedge clk) begin
        read1_label <= (mem_action == MEM_FILL) ? missing_tag : op.root;
        read2_label <= read1_label;
    end

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read1_valid),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_entry <= entry_t'(ctab_dout[ENTRY_BITS-1:0]);
    end

    // Header responses, from the macro or from the cache
    assign header_valid = read2_header | (step == STEP_HEADER_CACHED);
    assign header_root  = read2_header ? read2_label : op.root;
    assign header_head  = read2_header ? read_entry.head : root_entry.head;
    assign header_count = read2_header ? read_entry.count : root_entry.count;
    assign header_first = read2_header ? read_entry.first : root_entry.first;

    // Splice a merged list behind the root, or append the new member
    entry_t               joined_entry;
    logic [TIME_BITS-1:0] first_gap;
    logic                 joining;

    // First times lie within half the time range of each other, so the sign decides
    assign first_gap = other_entry.first - root_entry.first;
    assign joining   = (step == STEP_SPLICE) | (step == STEP_APPEND);

    always_comb begin
        joined_entry = root_entry;
        if (step == STEP_SPLICE) begin
            joined_entry.tail  = other_entry.tail;
            joined_entry.count = root_entry.count + other_entry.count;
            if (first_gap[TIME_BITS-1]) begin
                joined_entry.first = other_entry.first;
            end
        end else begin
            joined_entry.tail  = op.slot;
            joined_entry.count = root_entry.count + COUNT_BITS'(1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
        end else begin
            link_valid <= joining;
        end
    end

    always_ff @(posedge clk) begin
        link_addr <= root_entry.tail;
        link_data <= (step == STEP_SPLICE) ? {1'b0, other_entry.head} : {info.no_erase, op.slot};
    end

    // Ways emptied or dirtied by the macro access and the step
    logic [WAYS-1:0] emptying;
    logic [WAYS-1:0] dirtying;

    always_comb begin
        emptying = '0;
        dirtying = '0;
        if ((mem_action == MEM_WRITE_BACK) | (mem_action == MEM_FILL)) begin
            emptying = spare;
        end
        case (step)
            STEP_SPLICE: begin
                emptying = emptying | splice_hit;
                dirtying = root_hit;
            end
            STEP_APPEND: begin
                dirtying = root_hit;
            end
            STEP_HEADER_CACHED: begin
                emptying = emptying | root_hit;
            end
            default: begin
            end
        endcase
    end

    // Age the ways in hit order: a new entry, or the root of a join as the join is queued. Aging
    // a root only when its join leaves the queue would rank it above the new clusters of the hits
    // behind it, which a later merge needs. A join never comes with a new entry.
    logic [WAYS-1:0] push_hit;
    logic [WAYS-1:0] touch;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            push_hit[w] = way_present[w] & (way_label[w] == push_op.root);
        end
        if (insert) begin
            touch = spare;
        end else if (push_valid & (push_op.kind == OP_JOIN)) begin
            touch = push_hit;
        end else begin
            touch = '0;
        end
    end

    // Update the cache
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            way_valid <= '0;
            way_dirty <= '0;
            order     <= '0;
        end else begin
            for (int w = 0; w < WAYS; w++) begin
                if (read1_way[w]) begin
                    way_valid[w] <= 1'b1;
                    way_dirty[w] <= 1'b0;
                end
                if (emptying[w]) begin
                    way_valid[w] <= 1'b0;
                end
                if (dirtying[w]) begin
                    way_dirty[w] <= 1'b1;
                end
                if (insert & spare[w]) begin
                    way_valid[w] <= 1'b1;
                    way_dirty[w] <= spare_dirty;
                end
            end
            for (int i = 0; i < WAYS; i++) begin
                for (int j = i + 1; j < WAYS; j++) begin
                    if (touch[i]) begin
                        order[i][j] <= 1'b0;
                    end else if (touch[j]) begin
                        order[i][j] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int w = 0; w < WAYS; w++) begin
            if (read1_way[w]) begin
                way_tag[w]   <= read1_label;
                way_entry[w] <= entry_t'(ctab_dout[ENTRY_BITS-1:0]);
            end
            if (joining & root_hit[w]) begin
                way_entry[w] <= joined_entry;
            end
            if (insert & spare[w]) begin
                way_tag[w]   <= new_root;
                way_entry[w] <= new_entry;
            end
        end
    end

    // A new root never has an entry in the cache already
    logic [WAYS-1:0] new_hit;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            new_hit[w] = way_present[w] & (way_label[w] == new_root);
        end
    end

    a_new_entry: assert property (@(posedge clk) disable iff (!rst_n) new_valid |-> (new_hit == '0));

endmodule
