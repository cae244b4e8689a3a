// Pixel map lookup and hit pipeline

module map_lookup
    import hitclust_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       chip_rst_n,
    input  logic                       pad_rst_n,
    input  logic                       scan_en,

    input  logic                       init_active,
    input  logic [10:0]                init_addr,
    output logic                       write_cycle,

    input  logic                       issue_valid,
    input  hit_t                       issue_hit,
    input  logic                       issue_bypass,
    output logic                       issue_take,

    input  logic [11:0]                cfg_window,
    input  logic [12:0]                cfg_late_band,
    input  logic                       any_open,
    input  logic                       open_kept,

    output logic                       ex_load,
    output logic [TIME_BITS-1:0]       ex_threshold,
    output logic [TIME_BITS-1:0]       reference_time,

    output logic                       fd_valid,
    output logic [8:0]                 fd_occupied,
    output logic [8:0][LABEL_BITS-1:0] fd_label,

    output logic                       mg_valid,
    output logic [TIME_BITS-1:0]       mg_time,
    input  logic [LABEL_BITS-1:0]      mg_root,
    input  logic                       mg_own_joinable,
    input  logic [LABEL_BITS-1:0]      mg_own_root,
    input  logic                       commit,
    input  logic                       squash,
    output logic                       skip_block,

    output logic [2:0]                 squash_valid,
    output hit_t [2:0]                 squash_hit,

    output logic                       wr_valid,
    output record_t                    wr_record,
    output logic                       wr_no_erase,
    input  logic [LABEL_BITS-1:0]      wr_root,

    input  logic [3:0]                 erase_valid,
    input  logic [3:0][10:0]           erase_addr,
    input  logic [3:0][2:0]            erase_byte,
    input  logic [3:0][LABEL_BITS-1:0] erase_root,
    output logic [3:0]                 erase_done,

    input  logic                       release_valid,
    input  logic [LABEL_BITS-1:0]      release_label,

    input  logic                       alloc_valid,
    input  logic [LABEL_BITS-1:0]      alloc_label,

    output logic [2:0]                 in_flight,
    output logic [2:0]                 before_merge,
    output logic [3:0]                 skip_count,
    output logic                       busy_pipe,
    output logic                       ev_late_hit,

    input  logic                       bist_en,
    input  logic                       bist_men,
    input  logic                       bist_wen,
    input  logic                       bist_ren,
    input  logic [10:0]                bist_addr,
    input  logic                       bist_data,
    input  logic                       bist_clear,
    output logic [3:0]                 bist_fail
);

    localparam logic [1:0] FROM_MAP  = 2'd0;
    localparam logic [1:0] FROM_NEW  = 2'd1;
    localparam logic [1:0] FROM_OLD  = 2'd2;

    // Place of a pixel in the map: bank, word address and byte
    function automatic logic [15:0] pixel_place(input logic [15:0] pixel);
        logic [7:0] col;
        logic [7:0] row;
        col         = pixel[15:8];
        row         = pixel[7:0];
        pixel_place = {row[1], col[2], row[7:2], col[7:3], row[0], col[1:0]};
    endfunction

    function automatic logic [63:0] byte_mask(input logic [2:0] index);
        byte_mask = 64'hff << {index, 3'b000};
    endfunction

    // Bank addresses
    logic [7:0]       col_left;
    logic [7:0]       row_top;
    logic [5:0]       group_left;
    logic [4:0]       group_right;
    logic [6:0]       group_top;
    logic [5:0]       group_bottom;
    logic [3:0][10:0] read_addr;

    // RD
    logic             rd_valid;
    hit_t             rd_hit;
    logic             rd_bypass;
    logic [3:0]       rd_age;
    logic [3:0][10:0] rd_addr;
    logic [2:0]       rd_select;
    logic [1:0]       rd_parity;
    logic [3:0]       rd_edge;
    logic             read_now;

    // MO and capture flops
    logic             mo_valid;
    hit_t             mo_hit;
    logic             mo_bypass;
    logic [3:0]       mo_age;
    logic [2:0]       mo_select;
    logic [1:0]       mo_parity;
    logic [3:0]       mo_edge;
    logic [3:0][63:0] bank_dout;
    logic [3:0][63:0] bank_word;
    logic             capture_clk;
    logic             mo_erased;

    // EX
    logic             ex_valid;
    hit_t             ex_hit;
    logic             ex_bypass;
    logic [3:0]       ex_age;
    logic [2:0]       ex_select;
    logic [1:0]       ex_parity;
    logic [3:0]       ex_edge;
    logic             ex_erased;
    logic [3:0][63:0] window_word;
    logic [8:0][7:0]  map_pixel;
    logic [8:0]       in_sensor;
    logic [8:0]       match_mg;
    logic [8:0]       match_new;
    logic [8:0][1:0]  source;

    // Forwarding
    logic                  forward_new_valid;
    logic [15:0]           forward_new_pixel;
    logic [LABEL_BITS-1:0] forward_new_label;
    logic [LABEL_BITS-1:0] forward_old_label;

    // Time extension
    logic [TIME_BITS-1:0]  time_prev;
    logic [TIME_BITS-1:0]  time_commit;
    logic [STAMP_BITS-1:0] step;
    logic                  wrapped;
    logic [STAMP_BITS:0]   step_band;
    logic                  late;
    logic [TIME_BITS-1:0]  time_ahead;
    logic [TIME_BITS-1:0]  time_ext;
    logic [TIME_BITS-1:0]  threshold_ahead;
    logic [TIME_BITS-1:0]  threshold_late;

    // FD
    hit_t                       fd_hit;
    logic                       fd_bypass;
    logic [3:0]                 fd_age;
    logic                       fd_late;
    logic [TIME_BITS-1:0]       fd_time;
    logic [TIME_BITS-1:0]       fd_time_ahead;
    logic                       fd_late_cleared;
    logic [8:0][1:0]            fd_source;
    logic [8:0][LABEL_BITS-1:0] fd_map_label;
    logic                       fd_erased;
    logic                       fd_erased_now;

    // MG
    hit_t       mg_hit;
    logic       mg_bypass;
    logic [3:0] mg_age;
    logic       mg_late;
    logic       mg_own_occupied;
    logic       mg_own_forwarded;
    logic       mg_erased;
    logic       skip_needed;
    logic       skip_full;

    // WR
    logic [15:0]          wr_pixel;
    logic [9:0]           wr_tot;
    logic [15:0]          wr_place;
    logic                 wr_bypass;
    logic [3:0]           wr_age;
    logic [TIME_BITS-1:0] wr_time;
    logic [1:0]           wr_bank;
    logic [3:0]           hit_write;

    // Skip list and erases
    logic [SKIP_DEPTH-1:0]                 skip_valid;
    logic [SKIP_DEPTH-1:0][1:0]            skip_bank;
    logic [SKIP_DEPTH-1:0][10:0]           skip_addr;
    logic [SKIP_DEPTH-1:0][2:0]            skip_byte;
    logic [SKIP_DEPTH-1:0][LABEL_BITS-1:0] skip_root;
    logic [SKIP_DEPTH-1:0]                 skip_stale;
    logic [3:0][SKIP_DEPTH-1:0]            skip_match;
    logic [3:0]                            erase_go;
    logic [3:0]                            erase_drop;
    logic [3:0]                            erase_write;
    logic [SKIP_DEPTH-1:0]                 skip_remove;
    logic [SKIP_DEPTH-1:0]                 skip_insert;

    // Bank ports
    logic [3:0]       bank_men;
    logic [3:0]       bank_wen;
    logic [3:0]       bank_ren;
    logic [3:0][10:0] bank_addr;
    logic [3:0][63:0] bank_din;
    logic [3:0][63:0] bank_bm;

    // Assertion state
    logic                  late_write;
    logic                  bypass_squashed;
    logic                  alloc_valid_d1;
    logic                  alloc_valid_d2;
    logic [LABEL_BITS-1:0] alloc_label_d1;
    logic [LABEL_BITS-1:0] alloc_label_d2;
    logic                  label_in_flight;

    // Map phase: read cycles and write cycles alternate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_cycle <= 1'b0;
        end else begin
            write_cycle <= ~write_cycle;
        end
    end

    // RX stage

    // Group the 3x3 window into two group columns and two group rows, one per bank
    assign col_left     = issue_hit.col - 8'd1;
    assign row_top      = issue_hit.row - 8'd1;
    assign group_left   = col_left[7:2];
    assign group_right  = group_left[5:1] + 5'(group_left[0]);
    assign group_top    = row_top[7:1];
    assign group_bottom = group_top[6:1] + 6'(group_top[0]);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [4:0] gx;
            logic [5:0] gy;
            gx = (group_left[0] == b[0]) ? group_left[5:1] : group_right;
            gy = (group_top[0] == b[1]) ? group_top[6:1] : group_bottom;
            read_addr[b] = {gy, gx};
        end
    end

    // RD stage
    assign read_now   = rd_valid & ~write_cycle;
    assign issue_take = (~rd_valid | read_now) & ~squash & ~init_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else if (issue_take) begin
            rd_valid <= issue_valid;
        end else if (read_now | squash) begin
            rd_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_take) begin
            rd_hit    <= issue_hit;
            rd_bypass <= issue_bypass;
            rd_age    <= 4'd2;
            rd_addr   <= read_addr;
            rd_select <= {row_top[0], col_left[1:0]};
            rd_parity <= {group_top[0], group_left[0]};
            rd_edge   <= {issue_hit.row == 8'hff, issue_hit.row == 8'h00,
                          issue_hit.col == 8'hff, issue_hit.col == 8'h00};
        end else begin
            rd_age <= rd_age + 4'd1;
        end
    end

    // MO stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mo_valid <= 1'b0;
        end else begin
            mo_valid <= read_now & ~squash;
        end
    end

    always_ff @(posedge clk) begin
        mo_hit    <= rd_hit;
        mo_bypass <= rd_bypass;
        mo_age    <= rd_age + 4'd1;
        mo_select <= rd_select;
        mo_parity <= rd_parity;
        mo_edge   <= rd_edge;
    end

    // Capture flops at the bank pins, with no logic in between
    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (mo_valid),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        bank_word <= bank_dout;
    end

    // EX stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ex_valid <= 1'b0;
        end else begin
            ex_valid <= mo_valid;
        end
    end

    always_ff @(posedge clk) begin
        ex_hit    <= mo_hit;
        ex_bypass <= mo_bypass;
        ex_age    <= mo_age + 4'd1;
        ex_select <= mo_select;
        ex_parity <= mo_parity;
        ex_edge   <= mo_edge;
        ex_erased <= mo_erased;
    end

    // Put the four words in window order: left/right group, top/bottom group
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            window_word[w] = bank_word[{ex_parity[1] ^ w[1], ex_parity[0] ^ w[0]}];
        end
    end

    // Pick the nine pixels out of the 8x4 pixel window
    always_comb begin
        for (int n = 0; n < 9; n++) begin
            map_pixel[n] = '0;
            for (int s = 0; s < 8; s++) begin
                int gc;
                int gr;
                gc = (s % 4) + (n % 3);
                gr = (s / 4) + (n / 3);
                if (ex_select == 3'(s)) begin
                    map_pixel[n] = window_word[(gr / 2) * 2 + (gc / 4)][((gr % 2) * 4 + (gc % 4)) * 8 +: 8];
                end
            end
        end
    end

    // Mask neighbours outside the sensor
    always_comb begin
        for (int n = 0; n < 9; n++) begin
            in_sensor[n] = ~((n % 3 == 0) & ex_edge[0]) & ~((n % 3 == 2) & ex_edge[1])
                         & ~((n / 3 == 0) & ex_edge[2]) & ~((n / 3 == 2) & ex_edge[3]);
        end
    end

    // Match the pixels against the two hits ahead that have not written the map
    function automatic logic [8:0] neighbour_match(input logic [15:0] pixel, input logic [7:0] col,
                                                   input logic [7:0] row);
        logic [7:0] dc;
        logic [7:0] dr;
        dc = pixel[15:8] - col;
        dr = pixel[7:0] - row;
        for (int n = 0; n < 9; n++) begin
            neighbour_match[n] = (dc == 8'((n % 3) - 1)) & (dr == 8'((n / 3) - 1));
        end
    endfunction

    assign match_mg  = mg_valid ? neighbour_match({mg_hit.col, mg_hit.row}, ex_hit.col, ex_hit.row) : '0;
    assign match_new = forward_new_valid ? neighbour_match(forward_new_pixel, ex_hit.col, ex_hit.row) : '0;

    // The hit now in MG becomes the newer forwarding entry by FD
    always_comb begin
        for (int n = 0; n < 9; n++) begin
            source[n] = match_mg[n] ? FROM_NEW : (match_new[n] ? FROM_OLD : FROM_MAP);
        end
    end

    // Extend the time stamp and classify late hits against the reference time
    assign step            = ex_hit.stamp - time_prev[STAMP_BITS-1:0];
    assign wrapped         = ex_hit.stamp < time_prev[STAMP_BITS-1:0];
    assign step_band       = {1'b0, step} + 15'(cfg_late_band);
    assign late            = (any_open | mg_valid) & step_band[STAMP_BITS];
    assign time_ahead      = {time_prev[TIME_BITS-1:STAMP_BITS] + 8'(wrapped), ex_hit.stamp};
    assign threshold_ahead = time_ahead - TIME_BITS'(cfg_window);
    assign threshold_late  = time_prev - TIME_BITS'(cfg_window);
    assign time_ext        = late ? time_prev : time_ahead;
    assign ex_threshold    = late ? threshold_late : threshold_ahead;
    assign ex_load         = ex_valid & ~squash;
    assign reference_time  = time_commit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_prev   <= '0;
            time_commit <= '0;
        end else begin
            if (squash) begin
                time_prev <= time_commit;
            end else if (ex_valid & ~late) begin
                time_prev <= time_ahead;
            end else if (fd_late_cleared) begin
                time_prev <= fd_time_ahead;
            end
            if (commit & ~mg_late) begin
                time_commit <= mg_time;
            end
        end
    end

    // FD stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fd_valid <= 1'b0;
        end else begin
            fd_valid <= ex_valid & ~squash;
        end
    end

    always_ff @(posedge clk) begin
        fd_hit    <= ex_hit;
        fd_bypass <= ex_bypass;
        fd_age    <= ex_age + 4'd1;
        fd_late       <= late;
        fd_time       <= time_ext;
        fd_time_ahead <= time_ahead;
        fd_erased <= ex_erased;
        for (int n = 0; n < 9; n++) begin
            fd_occupied[n]  <= in_sensor[n] & (map_pixel[n][7] | (source[n] != FROM_MAP));
            fd_source[n]    <= source[n];
            fd_map_label[n] <= map_pixel[n][LABEL_BITS-1:0];
        end
    end

    always_comb begin
        for (int n = 0; n < 9; n++) begin
            case (fd_source[n])
                FROM_NEW: fd_label[n] = forward_new_label;
                FROM_OLD: fd_label[n] = forward_old_label;
                default:  fd_label[n] = fd_map_label[n];
            endcase
        end
    end

    // Classify again in FD when a flush or forced close in this cycle leaves no cluster open, since
    // the hit was classified in EX against clusters that close before it commits
    assign fd_late_cleared = fd_valid & fd_late & ~open_kept;

    // MG stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mg_valid <= 1'b0;
        end else begin
            mg_valid <= fd_valid;
        end
    end

    always_ff @(posedge clk) begin
        mg_hit           <= fd_hit;
        mg_bypass        <= fd_bypass;
        mg_age           <= fd_age + 4'd1;
        mg_late          <= fd_late & ~fd_late_cleared;
        mg_time          <= fd_late_cleared ? fd_time_ahead : fd_time;
        mg_own_occupied  <= fd_occupied[4];
        mg_own_forwarded <= fd_source[4] != FROM_MAP;
        mg_erased        <= fd_erased | fd_erased_now;
    end

    // A pixel of a cluster that can no longer be joined goes to the skip list with that cluster's
    // root, unless its erase was written after this hit read the map. The root is kept because a
    // younger cluster on the same pixel may be streamed first, and its erase must still be written.
    assign skip_needed = mg_own_occupied & ~mg_own_joinable & ~(mg_erased & ~mg_own_forwarded);
    assign skip_block  = skip_needed & skip_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_late_hit <= 1'b0;
        end else begin
            ev_late_hit <= commit & mg_late;
        end
    end

    // Shift the forwarding entries once per read cycle, so each one covers two hits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_new_valid <= 1'b0;
        end else if (~write_cycle) begin
            forward_new_valid <= commit;
        end
    end

    always_ff @(posedge clk) begin
        if (~write_cycle) begin
            forward_new_pixel <= {mg_hit.col, mg_hit.row};
            forward_new_label <= mg_root;
            forward_old_label <= forward_new_label;
        end
    end

    // Squashed hits go back to the input in pipeline order
    assign squash_valid = {rd_valid, ex_valid, mg_valid};
    assign squash_hit   = {rd_hit, ex_hit, mg_hit};

    // WR stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= commit;
        end
    end

    always_ff @(posedge clk) begin
        wr_pixel    <= {mg_hit.col, mg_hit.row};
        wr_tot      <= mg_hit.tot;
        wr_bypass   <= mg_bypass;
        wr_age      <= mg_age + 4'd1;
        wr_time     <= mg_time;
        wr_no_erase <= mg_own_joinable;
    end

    assign wr_record.time_ext = wr_time;
    assign wr_record.tot      = wr_tot;
    assign wr_record.row      = wr_pixel[7:0];
    assign wr_record.col      = wr_pixel[15:8];
    assign wr_place           = pixel_place(wr_pixel);
    assign wr_bank            = wr_place[15:14];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            hit_write[b] = write_cycle & wr_valid & (wr_bank == 2'(b));
        end
    end

    // Skip list and erases

    // A dropped erase writes nothing, so it leaves in any write cycle. An erase that is written
    // waits while the hit writes its bank.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            erase_go[b] = write_cycle & erase_valid[b] & ~init_active;
            for (int e = 0; e < SKIP_DEPTH; e++) begin
                skip_match[b][e] = skip_valid[e] & (skip_bank[e] == 2'(b)) & (skip_addr[e] == erase_addr[b])
                                 & (skip_byte[e] == erase_byte[b]) & (skip_root[e] == erase_root[b]);
            end
            erase_drop[b]  = erase_go[b] & (skip_match[b] != '0);
            erase_write[b] = erase_go[b] & (skip_match[b] == '0) & ~hit_write[b];
        end
    end

    assign erase_done = erase_drop | erase_write;

    // Remove one matching entry per dropped erase
    always_comb begin
        skip_remove = '0;
        for (int b = 0; b < 4; b++) begin
            logic found;
            found = 1'b0;
            for (int e = 0; e < SKIP_DEPTH; e++) begin
                if (erase_drop[b] & skip_match[b][e] & ~found) begin
                    skip_remove[e] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    end

    // Insert into the lowest free entry
    always_comb begin
        logic found;
        found = 1'b0;
        skip_insert = '0;
        for (int e = 0; e < SKIP_DEPTH; e++) begin
            if (commit & skip_needed & ~skip_valid[e] & ~found) begin
                skip_insert[e] = 1'b1;
                found = 1'b1;
            end
        end
    end

    assign skip_full = skip_valid == '1;

    // Drop entries left behind by a released root, whose erases are all done
    always_comb begin
        for (int e = 0; e < SKIP_DEPTH; e++) begin
            skip_stale[e] = release_valid & (skip_root[e] == release_label);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_valid <= '0;
        end else begin
            skip_valid <= (skip_valid & ~skip_remove & ~skip_stale) | skip_insert;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < SKIP_DEPTH; e++) begin
            if (skip_insert[e]) begin
                {skip_bank[e], skip_addr[e], skip_byte[e]} <= pixel_place({mg_hit.col, mg_hit.row});
                skip_root[e] <= mg_own_root;
            end
        end
    end

    // Count the entries held past this cycle, without those whose erase is dropped now
    always_comb begin
        skip_count = '0;
        for (int e = 0; e < SKIP_DEPTH; e++) begin
            skip_count = skip_count + 4'(skip_valid[e] & ~skip_remove[e]);
        end
    end

    // Note every erase written over the own pixel of a hit between its read and MG
    function automatic logic erased_over(input logic [15:0] pixel, input logic [3:0] written,
                                         input logic [3:0][10:0] addr, input logic [3:0][2:0] index);
        logic [15:0] place;
        place       = pixel_place(pixel);
        erased_over = written[place[15:14]] & (addr[place[15:14]] == place[13:3])
                    & (index[place[15:14]] == place[2:0]);
    endfunction

    assign mo_erased     = erased_over({mo_hit.col, mo_hit.row}, erase_write, erase_addr, erase_byte);
    assign fd_erased_now = erased_over({fd_hit.col, fd_hit.row}, erase_write, erase_addr, erase_byte);

    // Map banks
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_men[b]  = 1'b0;
            bank_wen[b]  = 1'b0;
            bank_ren[b]  = 1'b0;
            bank_addr[b] = rd_addr[b];
            bank_din[b]  = '0;
            bank_bm[b]   = '0;
            if (init_active) begin
                bank_men[b]  = 1'b1;
                bank_wen[b]  = 1'b1;
                bank_addr[b] = init_addr;
                bank_bm[b]   = '1;
            end else if (read_now) begin
                bank_men[b]  = 1'b1;
                bank_ren[b]  = 1'b1;
            end else if (hit_write[b]) begin
                bank_men[b]  = 1'b1;
                bank_wen[b]  = 1'b1;
                bank_addr[b] = wr_place[13:3];
                bank_din[b]  = {8{map_byte(wr_root)}};
                bank_bm[b]   = byte_mask(wr_place[2:0]);
            end else if (erase_write[b]) begin
                bank_men[b]  = 1'b1;
                bank_wen[b]  = 1'b1;
                bank_addr[b] = erase_addr[b];
                bank_bm[b]   = byte_mask(erase_byte[b]);
            end
        end
    end

    sram_1p #(.DEPTH(2048), .WIDTH(64)) u_map_bank0 (
        .clk (clk), .rst_n (chip_rst_n),
        .men (bank_men[0]), .wen (bank_wen[0]), .ren (bank_ren[0]), .addr (bank_addr[0]),
        .din (bank_din[0]), .bm (bank_bm[0]), .dout (bank_dout[0]),
        .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_data (bist_data), .bist_clear (bist_clear), .bist_fail (bist_fail[0])
    );

    sram_1p #(.DEPTH(2048), .WIDTH(64)) u_map_bank1 (
        .clk (clk), .rst_n (chip_rst_n),
        .men (bank_men[1]), .wen (bank_wen[1]), .ren (bank_ren[1]), .addr (bank_addr[1]),
        .din (bank_din[1]), .bm (bank_bm[1]), .dout (bank_dout[1]),
        .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_data (bist_data), .bist_clear (bist_clear), .bist_fail (bist_fail[1])
    );

    sram_1p #(.DEPTH(2048), .WIDTH(64)) u_map_bank2 (
        .clk (clk), .rst_n (chip_rst_n),
        .men (bank_men[2]), .wen (bank_wen[2]), .ren (bank_ren[2]), .addr (bank_addr[2]),
        .din (bank_din[2]), .bm (bank_bm[2]), .dout (bank_dout[2]),
        .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_data (bist_data), .bist_clear (bist_clear), .bist_fail (bist_fail[2])
    );

    sram_1p #(.DEPTH(2048), .WIDTH(64)) u_map_bank3 (
        .clk (clk), .rst_n (chip_rst_n),
        .men (bank_men[3]), .wen (bank_wen[3]), .ren (bank_ren[3]), .addr (bank_addr[3]),
        .din (bank_din[3]), .bm (bank_bm[3]), .dout (bank_dout[3]),
        .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_data (bist_data), .bist_clear (bist_clear), .bist_fail (bist_fail[3])
    );

    // Count the hits in flight
    assign before_merge = 3'(rd_valid) + 3'(mo_valid) + 3'(ex_valid) + 3'(fd_valid) + 3'(mg_valid);
    assign in_flight    = before_merge + 3'(wr_valid);
    assign busy_pipe    = rd_valid | mo_valid | ex_valid | fd_valid | mg_valid | wr_valid;

    // The assertions are held off by the pad reset, which is known from time zero, unlike the
    // reset flops.

    // A bypassed hit writes the map by cycle 8 and is never replayed
    assign late_write      = wr_valid & wr_bypass & (wr_age > 4'd8);
    assign bypass_squashed = squash & ((mg_valid & mg_bypass) | (ex_valid & ex_bypass) | (rd_valid & rd_bypass));

    a_map_write_latency: assert property (@(posedge clk) disable iff (!pad_rst_n) ~late_write & ~bypass_squashed);

    // A hit classified again in FD moves the reference while no hit is in EX
    a_late_cleared: assert property (@(posedge clk) disable iff (!pad_rst_n) ~(fd_late_cleared & ex_valid));

    // No label is allocated while a hit that read it from the map is between RD and FD
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_valid_d1 <= 1'b0;
            alloc_valid_d2 <= 1'b0;
        end else begin
            alloc_valid_d1 <= alloc_valid;
            alloc_valid_d2 <= alloc_valid_d1;
        end
    end

    always_ff @(posedge clk) begin
        alloc_label_d1 <= alloc_label;
        alloc_label_d2 <= alloc_label_d1;
    end

    always_comb begin
        label_in_flight = 1'b0;
        for (int n = 0; n < 9; n++) begin
            if (ex_valid & in_sensor[n] & map_pixel[n][7]) begin
                if ((alloc_valid & (map_pixel[n][LABEL_BITS-1:0] == alloc_label))
                    | (alloc_valid_d2 & (map_pixel[n][LABEL_BITS-1:0] == alloc_label_d2))) begin
                    label_in_flight = 1'b1;
                end
            end
        end
    end

    a_label_in_flight: assert property (@(posedge clk) disable iff (!pad_rst_n) ~label_in_flight);

endmodule
