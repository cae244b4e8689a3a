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

    // Head of the queue, kept in its own register, so that the operation starts the cycle at a
    // flop rather than behind the 16-way read of the queue
    table_op_t head_op;
    table_op_t next_op;

    assign next_op = queue[head_ptr + 1'b1];

    always_ff @(posedge clk) begin
        if (pop) begin
            head_op <= (push_valid & (count == 5'd1)) ? push_op : next_op;
        end else if (push_valid & (count == 5'd0)) begin
            head_op <= push_op;
        end
    end

    // The head register holds the queue's head entry whenever the queue is not empty
    a_head_op: assert property (@(posedge clk) disable iff (!rst_n) (count != 5'd0) |-> (head_op == queue[head_ptr]));

    assign op       = head_op;
    assign op_valid = count != 5'd0;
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
    logic                  fill_pending;

    // A fill goes from the macro output straight into its way flops and is looked up from the
    // next cycle on. Every operation waits for it, so no decision depends on the macro output.
    assign fill_pending = read1_way != '0;

    // Look up the roots the head operation needs
    logic [3:0]                  need_valid;
    logic [3:0][LABEL_BITS-1:0]  need_tag;
    logic [3:0][WAYS-1:0]        need_hit;
    logic [3:0]                  need_missing;
    logic [WAYS-1:0]             root_hit;
    logic                        root_cached;
    logic                        missing;
    logic [LABEL_BITS-1:0]       missing_tag;
    logic [2:0]                  splice_first;
    logic                        splicing;
    logic [WAYS-1:0]             splice_hit;
    logic [WAYS-1:0]             held;

    always_comb begin
        need_valid[0] = op.kind == OP_JOIN;
        need_tag[0]   = op.root;
        for (int k = 0; k < 3; k++) begin
            need_valid[k+1] = (op.kind == OP_JOIN) & info.valid[k] & ~merged_done[k];
            need_tag[k+1]   = info.label[k];
        end
        for (int k = 0; k < 4; k++) begin
            for (int w = 0; w < WAYS; w++) begin
                need_hit[k][w] = way_valid[w] & (way_tag[w] == need_tag[k]);
            end
            need_missing[k] = need_valid[k] & (need_hit[k] == '0);
        end
        root_hit    = need_hit[0];
        root_cached = root_hit != '0;
        missing     = need_missing != '0;
        missing_tag = need_missing[0] ? need_tag[0]
                    : need_missing[1] ? need_tag[1]
                    : need_missing[2] ? need_tag[2] : need_tag[3];

        splice_first[0] = need_valid[1];
        splice_first[1] = need_valid[2] & ~need_valid[1];
        splice_first[2] = need_valid[3] & ~need_valid[2] & ~need_valid[1];
        splicing        = need_valid[3:1] != '0;
        splice_hit      = '0;
        for (int k = 0; k < 3; k++) begin
            if (splice_first[k]) begin
                splice_hit = splice_hit | need_hit[k+1];
            end
        end

        // Hold every way the head operation reads, a header's root included
        held = '0;
        if (op_valid) begin
            held = root_hit;
            for (int k = 1; k < 4; k++) begin
                if (need_valid[k]) begin
                    held = held | need_hit[k];
                end
            end
        end
    end

    // Spare way, chosen a cycle ahead from registered state: a free way, else the least recently
    // used clean way, else the least recently used dirty way. It is checked again against the head
    // operation when it is used, and a new entry that cannot take it goes to the macro instead.
    logic [WAYS-1:0] spare;
    logic [WAYS-1:0] spare_next;
    logic            spare_ok;
    logic            spare_dirty;
    logic            spare_used;
    logic            emptied;

    assign spare_ok    = (spare & ~held) != '0;
    assign spare_dirty = (spare & way_valid & way_dirty) != '0;

    always_comb begin
        logic [WAYS-1:0] avail;
        logic [WAYS-1:0] free;
        logic [WAYS-1:0] clean;
        logic [WAYS-1:0] first_free;
        logic [WAYS-1:0] oldest_clean;
        logic [WAYS-1:0] oldest_avail;
        avail = ~held & ~read1_way & ~(spare_used ? spare : '0);
        free  = avail & ~way_valid;
        clean = avail & way_valid & ~way_dirty;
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

    // A new entry takes the spare way unless the head operation holds it or a write-back has just
    // emptied it for a fill. New entries would otherwise take every way that write-backs empty
    // while hits keep starting clusters.
    logic insert;

    assign insert = new_valid & spare_ok & ~emptied;

    // One action per cycle on the table macro
    typedef enum logic [2:0] {
        ACT_NONE,
        ACT_WRITE_BACK,
        ACT_FILL,
        ACT_SPLICE,
        ACT_APPEND,
        ACT_HEADER_CACHED,
        ACT_HEADER_READ
    } action_t;

    action_t action;

    // A new entry owns the macro in its cycle. Splices and appends wait for the cycle before a
    // write cycle, so that their link write meets the hit's record write and the streamer keeps
    // every read cycle of u_next.
    always_comb begin
        action = ACT_NONE;
        if (op_valid & ~fill_pending) begin
            if (op.kind == OP_JOIN) begin
                if (missing) begin
                    if (~new_valid & spare_ok) begin
                        action = spare_dirty ? ACT_WRITE_BACK : ACT_FILL;
                    end
                end else if (~link_slot) begin
                    action = ACT_NONE;
                end else if (splicing) begin
                    action = ACT_SPLICE;
                end else begin
                    action = ACT_APPEND;
                end
            end else if (root_cached) begin
                action = read2_header ? ACT_NONE : ACT_HEADER_CACHED;
            end else if (~new_valid) begin
                action = ACT_HEADER_READ;
            end
        end
    end

    assign pop         = (action == ACT_APPEND) | (action == ACT_HEADER_CACHED) | (action == ACT_HEADER_READ);
    assign splice_mark = (action == ACT_SPLICE) ? splice_first : 3'b000;
    assign spare_used  = insert | (action == ACT_FILL);

    // Keep the spare way after a write-back, because the fill goes into it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare   <= '0;
            emptied <= 1'b0;
        end else begin
            if (action != ACT_WRITE_BACK) begin
                spare <= spare_next;
            end
            emptied <= action == ACT_WRITE_BACK;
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

    assign write_back = (action == ACT_WRITE_BACK) | (insert & spare_dirty);

    always_comb begin
        ctab_men  = new_valid;
        ctab_wen  = new_valid;
        ctab_ren  = 1'b0;
        ctab_addr = new_valid ? 6'(new_root) : 6'(op.root);
        ctab_din  = write_back ? 64'(spare_entry) : 64'(new_entry);
        if (write_back) begin
            ctab_addr = 6'(spare_tag);
        end
        case (action)
            ACT_WRITE_BACK: begin
                ctab_men = 1'b1;
                ctab_wen = 1'b1;
            end
            ACT_FILL: begin
                ctab_men  = 1'b1;
                ctab_ren  = 1'b1;
                ctab_addr = 6'(missing_tag);
            end
            ACT_HEADER_READ: begin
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
            read1_valid  <= (action == ACT_FILL) | (action == ACT_HEADER_READ);
            read1_header <= action == ACT_HEADER_READ;
            read1_way    <= (action == ACT_FILL) ? spare : '0;
            read2_valid  <= read1_valid;
            read2_header <= read1_header;
        end
    end

    always_ff @(posedge clk) begin
        read1_label <= (action == ACT_FILL) ? missing_tag : op.root;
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
    assign header_valid = read2_header | (action == ACT_HEADER_CACHED);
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
    assign joining   = (action == ACT_SPLICE) | (action == ACT_APPEND);

    always_comb begin
        joined_entry = root_entry;
        if (action == ACT_SPLICE) begin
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
        link_data <= (action == ACT_SPLICE) ? {1'b0, other_entry.head} : {info.no_erase, op.slot};
    end

    // Ways emptied or dirtied by the action
    logic [WAYS-1:0] emptying;
    logic [WAYS-1:0] dirtying;

    always_comb begin
        emptying = '0;
        dirtying = '0;
        case (action)
            ACT_WRITE_BACK, ACT_FILL: begin
                emptying = spare;
            end
            ACT_SPLICE: begin
                emptying = splice_hit;
                dirtying = root_hit;
            end
            ACT_APPEND: begin
                dirtying = root_hit;
            end
            ACT_HEADER_CACHED: begin
                emptying = root_hit;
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
            push_hit[w] = way_valid[w] & (way_tag[w] == push_op.root);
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
            new_hit[w] = (way_valid[w] | read1_way[w]) & ((read1_way[w] ? read1_label : way_tag[w]) == new_root);
        end
    end

    a_new_entry: assert property (@(posedge clk) disable iff (!rst_n) new_valid |-> (new_hit == '0));

endmodule
