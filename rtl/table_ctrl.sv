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
    localparam int WAY_BITS = $clog2(WAYS);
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
    logic [WAYS-1:0][WAY_BITS-1:0]   way_age;

    // Read pipeline: address, macro output, capture flops
    logic                  read1_valid;
    logic                  read1_header;
    logic [WAY_BITS-1:0]   read1_way;
    logic [LABEL_BITS-1:0] read1_label;
    logic                  read2_valid;
    logic                  read2_header;
    logic [WAY_BITS-1:0]   read2_way;
    logic [LABEL_BITS-1:0] read2_label;
    logic                  capture_clk;
    entry_t                read_entry;
    logic                  fill_pending;
    logic                  fill_arrive;

    // Cache as seen this cycle, with a filled entry already in its way
    logic [WAYS-1:0]                 arriving;
    logic [WAYS-1:0]                 live_valid;
    logic [WAYS-1:0]                 live_dirty;
    logic [WAYS-1:0][LABEL_BITS-1:0] live_tag;
    entry_t [WAYS-1:0]               live_entry;

    assign fill_pending = read1_valid & ~read1_header;
    assign fill_arrive  = read2_valid & ~read2_header;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            arriving[w]   = fill_arrive & (read2_way == WAY_BITS'(w));
            live_valid[w] = way_valid[w] | arriving[w];
            live_dirty[w] = way_dirty[w] & ~arriving[w];
            live_tag[w]   = arriving[w] ? read2_label : way_tag[w];
            live_entry[w] = arriving[w] ? read_entry : way_entry[w];
        end
    end

    // Look up the roots the head operation needs
    logic [3:0]                  need_valid;
    logic [3:0][LABEL_BITS-1:0]  need_tag;
    logic [3:0][WAYS-1:0]        need_hit;
    logic [3:0]                  need_present;
    logic [WAYS-1:0]             need_ways;
    logic                        missing;
    logic [LABEL_BITS-1:0]       missing_tag;
    logic [WAY_BITS-1:0]         root_way;
    logic                        splicing;
    logic [1:0]                  splice_index;
    logic [WAY_BITS-1:0]         splice_way;

    always_comb begin
        need_valid[0] = op.kind == OP_JOIN;
        need_tag[0]   = op.root;
        for (int k = 0; k < 3; k++) begin
            need_valid[k+1] = (op.kind == OP_JOIN) & info.valid[k] & ~merged_done[k];
            need_tag[k+1]   = info.label[k];
        end
        need_ways = '0;
        for (int k = 0; k < 4; k++) begin
            for (int w = 0; w < WAYS; w++) begin
                need_hit[k][w] = live_valid[w] & (live_tag[w] == need_tag[k]);
            end
            need_present[k] = need_hit[k] != '0;
            if (need_valid[k]) begin
                need_ways = need_ways | need_hit[k];
            end
        end
        missing     = 1'b0;
        missing_tag = need_tag[0];
        for (int k = 3; k >= 0; k--) begin
            if (need_valid[k] & ~need_present[k]) begin
                missing     = 1'b1;
                missing_tag = need_tag[k];
            end
        end
        root_way = '0;
        for (int w = 0; w < WAYS; w++) begin
            if (need_hit[0][w]) begin
                root_way = WAY_BITS'(w);
            end
        end
        splicing     = 1'b0;
        splice_index = '0;
        for (int k = 2; k >= 0; k--) begin
            if (need_valid[k+1]) begin
                splicing     = 1'b1;
                splice_index = 2'(k);
            end
        end
        splice_way = '0;
        for (int w = 0; w < WAYS; w++) begin
            if (need_hit[splice_index + 2'd1][w]) begin
                splice_way = WAY_BITS'(w);
            end
        end
    end

    // Header lookup
    logic [WAYS-1:0]     header_hit;
    logic                header_cached;
    logic [WAY_BITS-1:0] header_way;

    always_comb begin
        header_way = '0;
        for (int w = 0; w < WAYS; w++) begin
            header_hit[w] = live_valid[w] & (live_tag[w] == op.root);
            if (header_hit[w]) begin
                header_way = WAY_BITS'(w);
            end
        end
        header_cached = header_hit != '0;
    end

    // Ways held this cycle: those the head operation reads, the way a fill is on its way to or
    // lands in, and for a new entry the way a write-back has just emptied for a fill. New entries
    // would otherwise take every way that write-backs empty while hits keep starting clusters.
    logic [WAYS-1:0]     held;
    logic                emptied;
    logic [WAY_BITS-1:0] emptied_way;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            held[w] = (op_valid & (need_ways[w] | ((op.kind == OP_HEADER) & header_hit[w])))
                    | arriving[w] | (fill_pending & (read1_way == WAY_BITS'(w)))
                    | (new_valid & emptied & (emptied_way == WAY_BITS'(w)));
        end
    end

    // Victim: a free way, else the least recently used clean way, else the least recently used
    // dirty way, never a held one. Clean ways go first for new entries too, which keeps the few
    // joined roots cached among many single-hit clusters until their header.
    logic [WAY_BITS-1:0] victim;
    logic                victim_found;
    logic                victim_dirty;

    always_comb begin
        logic                found;
        logic                clean;
        logic                oldest;
        logic [WAY_BITS-1:0] best_age;
        victim   = '0;
        found    = 1'b0;
        clean    = 1'b0;
        oldest   = 1'b0;
        best_age = '0;
        for (int w = 0; w < WAYS; w++) begin
            if (~live_valid[w] & ~held[w] & ~found) begin
                victim = WAY_BITS'(w);
                found  = 1'b1;
            end
        end
        for (int w = 0; w < WAYS; w++) begin
            if (~found & ~held[w] & ~live_dirty[w] & (~clean | (way_age[w] > best_age))) begin
                victim   = WAY_BITS'(w);
                clean    = 1'b1;
                best_age = way_age[w];
            end
        end
        for (int w = 0; w < WAYS; w++) begin
            if (~found & ~clean & ~held[w] & (~oldest | (way_age[w] > best_age))) begin
                victim   = WAY_BITS'(w);
                oldest   = 1'b1;
                best_age = way_age[w];
            end
        end
        victim_found = found | clean | oldest;
        victim_dirty = live_valid[victim] & live_dirty[victim];
    end

    // A new entry takes the victim unless every way is held
    logic insert;

    assign insert = new_valid & victim_found;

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
                    if (~new_valid) begin
                        action = victim_dirty ? ACT_WRITE_BACK : ACT_FILL;
                    end
                end else if (~link_slot) begin
                    action = ACT_NONE;
                end else if (splicing) begin
                    action = ACT_SPLICE;
                end else begin
                    action = ACT_APPEND;
                end
            end else if (header_cached) begin
                action = read2_header ? ACT_NONE : ACT_HEADER_CACHED;
            end else if (~new_valid) begin
                action = ACT_HEADER_READ;
            end
        end
    end

    assign pop         = (action == ACT_APPEND) | (action == ACT_HEADER_CACHED) | (action == ACT_HEADER_READ);
    assign splice_mark = (action == ACT_SPLICE) ? 3'(1 << splice_index) : 3'b000;

    // Table macro port
    always_comb begin
        ctab_men  = new_valid;
        ctab_wen  = new_valid;
        ctab_ren  = 1'b0;
        ctab_addr = new_valid ? 6'(new_root) : 6'(op.root);
        ctab_din  = 64'(new_entry);
        if (insert & victim_dirty) begin
            ctab_addr = 6'(live_tag[victim]);
            ctab_din  = 64'(live_entry[victim]);
        end
        case (action)
            ACT_WRITE_BACK: begin
                ctab_men  = 1'b1;
                ctab_wen  = 1'b1;
                ctab_addr = 6'(live_tag[victim]);
                ctab_din  = 64'(live_entry[victim]);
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
            read2_valid  <= 1'b0;
            read2_header <= 1'b0;
            emptied      <= 1'b0;
        end else begin
            read1_valid  <= (action == ACT_FILL) | (action == ACT_HEADER_READ);
            read1_header <= action == ACT_HEADER_READ;
            read2_valid  <= read1_valid;
            read2_header <= read1_header;
            emptied      <= action == ACT_WRITE_BACK;
        end
    end

    always_ff @(posedge clk) begin
        emptied_way <= victim;
        read1_way   <= victim;
        read1_label <= (action == ACT_FILL) ? missing_tag : op.root;
        read2_way   <= read1_way;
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
    assign header_head  = read2_header ? read_entry.head : live_entry[header_way].head;
    assign header_count = read2_header ? read_entry.count : live_entry[header_way].count;
    assign header_first = read2_header ? read_entry.first : live_entry[header_way].first;

    // Splice a merged list behind the root, or append the new member
    entry_t               root_entry;
    entry_t               other_entry;
    entry_t               joined_entry;
    logic [TIME_BITS-1:0] first_gap;

    // First times lie within half the time range of each other, so the sign decides
    assign root_entry  = live_entry[root_way];
    assign other_entry = live_entry[splice_way];
    assign first_gap   = other_entry.first - root_entry.first;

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
            link_valid <= (action == ACT_SPLICE) | (action == ACT_APPEND);
        end
    end

    always_ff @(posedge clk) begin
        link_addr <= root_entry.tail;
        link_data <= (action == ACT_SPLICE) ? {1'b0, other_entry.head} : {info.no_erase, op.slot};
    end

    // Cache update
    logic                joining;
    logic [WAYS-1:0]     push_hit;
    logic                touch;
    logic [WAY_BITS-1:0] touch_way;

    assign joining = (action == ACT_SPLICE) | (action == ACT_APPEND);

    // Age the ways in hit order: a new entry, or the root of a join as the join is queued. Aging
    // a root only when its join leaves the queue would rank it above the new clusters of the hits
    // behind it, which a later merge needs. A join never comes with a new entry.
    always_comb begin
        touch_way = victim;
        for (int w = 0; w < WAYS; w++) begin
            push_hit[w] = live_valid[w] & (live_tag[w] == push_op.root);
            if (~insert & push_hit[w]) begin
                touch_way = WAY_BITS'(w);
            end
        end
        touch = insert | (push_valid & (push_op.kind == OP_JOIN) & (push_hit != '0));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            way_valid <= '0;
            way_dirty <= '0;
            for (int w = 0; w < WAYS; w++) begin
                way_age[w] <= WAY_BITS'(w);
            end
        end else begin
            way_valid <= live_valid;
            way_dirty <= live_dirty;
            case (action)
                ACT_WRITE_BACK: begin
                    way_valid[victim] <= 1'b0;
                end
                ACT_FILL: begin
                    way_valid[victim] <= 1'b0;
                end
                ACT_SPLICE: begin
                    way_valid[splice_way] <= 1'b0;
                    way_dirty[root_way]   <= 1'b1;
                end
                ACT_APPEND: begin
                    way_dirty[root_way] <= 1'b1;
                end
                ACT_HEADER_CACHED: begin
                    way_valid[header_way] <= 1'b0;
                end
                default: begin
                end
            endcase
            if (insert) begin
                way_valid[victim] <= 1'b1;
                way_dirty[victim] <= victim_dirty;
            end
            if (touch) begin
                for (int w = 0; w < WAYS; w++) begin
                    if (way_age[w] < way_age[touch_way]) begin
                        way_age[w] <= way_age[w] + WAY_BITS'(1);
                    end
                end
                way_age[touch_way] <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        way_tag   <= live_tag;
        way_entry <= live_entry;
        if (joining) begin
            way_entry[root_way] <= joined_entry;
        end
        if (insert) begin
            way_tag[victim]   <= new_root;
            way_entry[victim] <= new_entry;
        end
    end

    // A new root never has an entry in the cache already
    logic [WAYS-1:0] new_hit;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            new_hit[w] = live_valid[w] & (live_tag[w] == new_root);
        end
    end

    a_new_entry: assert property (@(posedge clk) disable iff (!rst_n) new_valid |-> (new_hit == '0));

endmodule
