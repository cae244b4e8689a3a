// Cluster streamer and output link

module cluster_out
    import hitclust_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       write_cycle,

    input  logic [N_CLUSTERS-1:0]      oldest_closing,
    input  logic                       header_room,
    output logic                       header_request,
    output logic [LABEL_BITS-1:0]      header_label,

    input  logic                       header_valid,
    input  logic [LABEL_BITS-1:0]      header_root,
    input  logic [SLOT_BITS-1:0]       header_head,
    input  logic [COUNT_BITS-1:0]      header_count,
    input  logic [TIME_BITS-1:0]       header_first,

    input  logic                       member_ready,
    output logic                       member_read,
    output logic                       member_from_head,
    output logic [SLOT_BITS-1:0]       member_head,
    input  logic                       member_no_erase,
    input  record_t                    member_record,

    output logic [3:0]                 erase_valid,
    output logic [3:0][10:0]           erase_addr,
    output logic [3:0][2:0]            erase_byte,
    output logic [3:0][LABEL_BITS-1:0] erase_root,
    input  logic [3:0]                 erase_done,

    output logic                       release_valid,
    output logic [LABEL_BITS-1:0]      release_label,

    output logic [31:0]                cl_data,
    output logic                       cl_valid,
    input  logic                       cl_ready,

    output logic                       streaming,
    output logic                       ev_cluster_sent
);

    localparam int LB = LABEL_BITS;
    localparam int HEADER_DEPTH = 8;
    localparam int OUT_DEPTH = 10;
    localparam int ERASE_DEPTH = 6;
    localparam int RELEASE_DEPTH = 10;

    // The walker needs no tail
    typedef struct packed {
        logic [LB-1:0]         label;
        logic [SLOT_BITS-1:0]  head;
        logic [COUNT_BITS-1:0] count;
        logic [TIME_BITS-1:0]  first;
    } header_t;

    typedef struct packed {
        logic                  header;
        logic                  no_erase;
        logic                  last;
        logic [LB-1:0]         label;
        logic [COUNT_BITS-1:0] count;
        logic [TIME_BITS-1:0]  first;
    } item_t;

    typedef struct packed {
        logic        last;
        logic [31:0] word;
    } word_t;

    // Header FIFO
    header_t [HEADER_DEPTH-1:0] header_fifo;
    logic [3:0]                 header_fill;
    logic [3:0]                 header_outstanding;
    logic                       header_pop;

    // Walker
    logic                  walking;
    logic [COUNT_BITS-1:0] remaining;
    logic [LB-1:0]         walk_label;
    logic                  start;
    logic                  last_member;
    logic                  issue_member;
    logic                  space_ok;
    logic                  erase_ok;
    logic                  release_ok;

    // Item pipeline
    logic                  s1_valid;
    item_t                 s1_item;
    logic                  s2_valid;
    item_t                 s2_item;
    logic [TIME_BITS-1:0]  cluster_first;

    // Output FIFO
    word_t [OUT_DEPTH-1:0] out_fifo;
    logic [3:0]            out_count;
    logic [2:0]            out_flight;
    logic                  out_push;
    word_t                 header_word;
    word_t                 member_word;
    logic                  out_pop;
    logic                  ready_q;

    // Erase queues
    logic [3:0][ERASE_DEPTH-1:0][LB+13:0] erase_fifo;
    logic [3:0][2:0]                   erase_count;
    logic [3:0]                        erase_push;
    logic [LB+13:0]                    erase_entry;
    logic [1:0]                        erase_bank;
    logic [3:0][2:0]                   erase_after;

    // Release FIFO
    logic [RELEASE_DEPTH-1:0][LB-1:0]      release_fifo_label;
    logic [RELEASE_DEPTH-1:0][3:0][2:0]    release_fifo_wait;
    logic [RELEASE_DEPTH-1:0][1:0]         release_fifo_age;
    logic [RELEASE_DEPTH-1:0][3:0][2:0]    release_wait_next;
    logic [3:0]                            release_count;
    logic                                  release_push;
    logic                                  release_pop;

    // Close scanner: the next root of the oldest close batch after the last one taken, in label
    // order
    logic          any_closing;
    logic [LB-1:0] next_closing;
    logic [LB-1:0] last_taken;

    always_comb begin
        logic          found_above;
        logic [LB-1:0] lowest_above;
        logic [LB-1:0] lowest_any;
        any_closing  = 1'b0;
        found_above  = 1'b0;
        lowest_above = '0;
        lowest_any   = '0;
        for (int l = N_CLUSTERS - 1; l >= 0; l--) begin
            if (oldest_closing[l]) begin
                any_closing = 1'b1;
                lowest_any  = LB'(l);
                if (LB'(l) > last_taken) begin
                    found_above  = 1'b1;
                    lowest_above = LB'(l);
                end
            end
        end
        next_closing = found_above ? lowest_above : lowest_any;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_taken <= '1;
        end else if (header_request) begin
            last_taken <= next_closing;
        end
    end

    assign header_label   = next_closing;
    assign header_request = ~write_cycle & any_closing & header_room
                          & (header_outstanding + header_fill < 4'(HEADER_DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_outstanding <= '0;
            header_fill        <= '0;
        end else begin
            header_outstanding <= header_outstanding + 4'(header_request) - 4'(header_valid);
            header_fill        <= header_fill + 4'(header_valid) - 4'(header_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (header_pop) begin
            for (int i = 0; i < HEADER_DEPTH - 1; i++) begin
                header_fifo[i] <= header_fifo[i+1];
            end
        end
        if (header_valid) begin
            header_fifo[header_fill - 4'(header_pop)] <= {header_root, header_head, header_count, header_first};
        end
    end

    // Walker: the first member read of a cluster carries its header word along, so that a
    // cluster of one member takes a single read cycle of the store
    assign out_flight = 3'(s1_valid) + 3'(s1_valid & s1_item.header) + 3'(s2_valid) + 3'(s2_valid & s2_item.header);
    assign space_ok   = 5'(out_count) + 5'(out_flight) + 5'd2 <= 5'(OUT_DEPTH);
    assign release_ok = release_count + 4'(s1_valid & s1_item.last) + 4'(s2_valid & s2_item.last)
                      < 4'(RELEASE_DEPTH);

    always_comb begin
        logic s1_erase;
        logic s2_erase;
        s1_erase = s1_valid & ~s1_item.no_erase;
        s2_erase = s2_valid & ~s2_item.no_erase;
        erase_ok = 1'b1;
        for (int b = 0; b < 4; b++) begin
            if (4'(erase_count[b]) + 4'(s1_erase) + 4'(s2_erase) >= 4'(ERASE_DEPTH)) begin
                erase_ok = 1'b0;
            end
        end
    end

    assign start        = ~walking & (header_fill != 4'd0);
    assign last_member  = start ? (header_fifo[0].count == COUNT_BITS'(1)) : (remaining == COUNT_BITS'(1));
    assign issue_member = (start | walking) & member_ready & space_ok & erase_ok & (release_ok | ~last_member);
    assign header_pop   = start & issue_member;

    assign member_read      = issue_member;
    assign member_from_head = start;
    assign member_head      = header_fifo[0].head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
        end else if (issue_member) begin
            walking <= ~last_member;
        end
    end

    always_ff @(posedge clk) begin
        if (header_pop) begin
            remaining  <= header_fifo[0].count - COUNT_BITS'(1);
            walk_label <= header_fifo[0].label;
        end else if (issue_member) begin
            remaining <= remaining - COUNT_BITS'(1);
        end
    end

    // Item pipeline: S1 while the store reads, S2 with the record in its capture flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= issue_member;
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_item.header   <= start;
        s1_item.no_erase <= member_no_erase;
        s1_item.last     <= last_member;
        s1_item.label    <= start ? header_fifo[0].label : walk_label;
        s1_item.count    <= header_fifo[0].count;
        s1_item.first    <= header_fifo[0].first;
        s2_item          <= s1_item;
        if (s2_valid & s2_item.header) begin
            cluster_first <= s2_item.first;
        end
    end

    // Format the words
    logic [TIME_BITS-1:0] offset;
    logic [4:0]           offset_word;

    assign offset      = member_record.time_ext - (s2_item.header ? s2_item.first : cluster_first);
    assign offset_word = (offset > TIME_BITS'(31)) ? 5'd31 : offset[4:0];

    assign header_word.last = 1'b0;
    assign header_word.word = {1'b1, 6'b000000, s2_item.count, s2_item.first[STAMP_BITS-1:0]};
    assign member_word.last = s2_item.last;
    assign member_word.word = {1'b0, member_record.col, member_record.row, member_record.tot, offset_word};

    assign out_push = s2_valid;

    // Output FIFO and link; a word leaves only after cl_ready was seen high at the previous edge
    assign out_pop = ready_q & (out_count != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count       <= '0;
            ready_q         <= 1'b0;
            cl_valid        <= 1'b0;
            ev_cluster_sent <= 1'b0;
        end else begin
            out_count       <= out_count + 4'(out_push) + 4'(out_push & s2_item.header) - 4'(out_pop);
            ready_q         <= cl_ready;
            cl_valid        <= out_pop;
            ev_cluster_sent <= out_pop & out_fifo[0].last;
        end
    end

    always_ff @(posedge clk) begin
        logic [3:0] base;
        base = out_count - 4'(out_pop);
        if (out_pop) begin
            for (int i = 0; i < OUT_DEPTH - 1; i++) begin
                out_fifo[i] <= out_fifo[i+1];
            end
            cl_data <= out_fifo[0].word;
        end
        if (out_push & s2_item.header) begin
            out_fifo[base]        <= header_word;
            out_fifo[base + 4'd1] <= member_word;
        end else if (out_push) begin
            out_fifo[base] <= member_word;
        end
    end

    // Erase queues, one per bank
    assign erase_bank  = {member_record.row[1], member_record.col[2]};
    assign erase_entry = {s2_item.label, member_record.row[7:2], member_record.col[7:3], member_record.row[0],
                          member_record.col[1:0]};

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            erase_push[b]  = s2_valid & ~s2_item.no_erase & (erase_bank == 2'(b));
            erase_after[b] = erase_count[b] + 3'(erase_push[b]) - 3'(erase_done[b]);
            erase_valid[b] = erase_count[b] != 3'd0;
            erase_addr[b]  = erase_fifo[b][0][13:3];
            erase_byte[b]  = erase_fifo[b][0][2:0];
            erase_root[b]  = erase_fifo[b][0][LB+13:14];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            erase_count <= '0;
        end else begin
            erase_count <= erase_after;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (erase_done[b]) begin
                for (int i = 0; i < ERASE_DEPTH - 1; i++) begin
                    erase_fifo[b][i] <= erase_fifo[b][i+1];
                end
            end
            if (erase_push[b]) begin
                erase_fifo[b][erase_count[b] - 3'(erase_done[b])] <= erase_entry;
            end
        end
    end

    // Release FIFO: a cluster's labels are freed once every erase queued before its end is done,
    // and then two more cycles have passed, so that every hit that read the map before the last
    // erase has left FD
    assign release_push = s2_valid & s2_item.last;
    assign release_pop  = (release_count != 4'd0) & (release_fifo_wait[0] == '0) & (release_fifo_age[0] == 2'd2);

    always_comb begin
        for (int i = 0; i < RELEASE_DEPTH; i++) begin
            for (int b = 0; b < 4; b++) begin
                release_wait_next[i][b] = release_fifo_wait[i][b] - 3'(erase_done[b] & (release_fifo_wait[i][b] != 3'd0));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_count <= '0;
        end else begin
            release_count <= release_count + 4'(release_push) - 4'(release_pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < RELEASE_DEPTH; i++) begin
            logic [1:0] age;
            age = ((release_fifo_wait[i] == '0) & (release_fifo_age[i] != 2'd2)) ? release_fifo_age[i] + 2'd1
                                                                                 : release_fifo_age[i];
            if (release_pop) begin
                if (i < RELEASE_DEPTH - 1) begin
                    release_fifo_label[i] <= release_fifo_label[i+1];
                    release_fifo_wait[i]  <= release_wait_next[i+1];
                    release_fifo_age[i]   <= ((release_fifo_wait[i+1] == '0) & (release_fifo_age[i+1] != 2'd2))
                                           ? release_fifo_age[i+1] + 2'd1 : release_fifo_age[i+1];
                end
            end else begin
                release_fifo_wait[i] <= release_wait_next[i];
                release_fifo_age[i]  <= age;
            end
        end
        if (release_push) begin
            release_fifo_label[release_count - 4'(release_pop)] <= s2_item.label;
            release_fifo_wait[release_count - 4'(release_pop)]  <= erase_after;
            release_fifo_age[release_count - 4'(release_pop)]   <= '0;
        end
    end

    assign release_valid = release_pop;
    assign release_label = release_fifo_label[0];

    assign streaming = (header_outstanding != 4'd0) | (header_fill != 4'd0) | walking | s1_valid | s2_valid
                     | (out_count != 4'd0) | (erase_count != '0) | (release_count != 4'd0);

endmodule
