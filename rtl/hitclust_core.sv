// Hit clusterer core

module hitclust_core
    import hitclust_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [19:0] hl_data,
    input  logic        hl_valid,
    output logic        hl_busy,

    output logic [31:0] cl_data,
    output logic        cl_valid,
    input  logic        cl_ready,

    input  logic        spi_clk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq
);

    // Scan chains are stitched after placement
    assign scan_out = 8'h00;

    // Resets

    logic       chip_rst_n;
    logic       core_rst_n;
    logic       core_async_rst_n;
    logic       core_reset_req;
    logic       soft_reset;
    logic [1:0] soft_hold;
    logic       bist_hold_core;

    reset_sync u_chip_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .sync_rst_n  (chip_rst_n)
    );

    // Hold a soft reset request for a few cycles, or for the whole BIST run
    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            soft_hold  <= '0;
            soft_reset <= 1'b0;
        end else begin
            if (core_reset_req) begin
                soft_hold <= 2'd3;
            end else if (soft_hold != 2'd0) begin
                soft_hold <= soft_hold - 2'd1;
            end
            soft_reset <= core_reset_req | (soft_hold != 2'd0) | bist_hold_core;
        end
    end

    // Bypass the soft reset in test mode, or a one shifted into soft_reset
    // would clear the core reset synchronizer in the middle of a scan shift
    assign core_async_rst_n = test_mode ? rst_n : (rst_n & ~soft_reset);

    reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (core_async_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .sync_rst_n  (core_rst_n)
    );

    // Initialization

    logic        init_active;
    logic        core_ready;
    logic [10:0] init_addr;

    // Clear the map banks and fill the free-slot list after every core reset
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            init_addr  <= '0;
            core_ready <= 1'b0;
        end else if (init_active) begin
            init_addr <= init_addr + 11'd1;
            if (init_addr == 11'h7ff) begin
                core_ready <= 1'b1;
            end
        end
    end

    assign init_active = ~core_ready;

    // Configuration and events

    logic [11:0] cfg_window;
    logic [12:0] cfg_late_band;
    logic [15:0] cfg_idle_limit;
    logic        flush_req;
    logic        bist_start_req;
    logic        bist_running;
    logic        bist_done;
    logic        bist_done_event;
    logic [10:0] bist_fail;
    logic        ev_hit_dropped;
    logic        ev_late_hit;
    logic        ev_link_error;
    logic        ev_cluster_sent;
    logic        ev_forced_close;
    logic [6:0]  used_labels;

    // BIST broadcast
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [10:0] bist_addr;
    logic        bist_data;
    logic        bist_port;
    logic        bist_clear;
    logic [10:0] macro_fail;

    // Units

    logic                       write_cycle;

    hit_t                       rx_hit;
    logic                       rx_valid;
    logic                       beat_seen;
    logic                       partial;
    logic                       busy_request;

    logic                       issue_valid;
    hit_t                       issue_hit;
    logic                       issue_bypass;
    logic                       issue_take;
    logic                       fifo_holding;
    logic                       fifo_replaying;
    logic                       fifo_empty;
    logic                       hit_accepted;

    logic                       ex_load;
    logic [TIME_BITS-1:0]       ex_threshold;
    logic [TIME_BITS-1:0]       reference_time;
    logic                       fd_valid;
    logic [8:0]                 fd_occupied;
    logic [8:0][LABEL_BITS-1:0] fd_label;
    logic                       mg_valid;
    logic [TIME_BITS-1:0]       mg_time;
    logic [LABEL_BITS-1:0]      mg_root;
    logic                       mg_own_joinable;
    logic [LABEL_BITS-1:0]      mg_own_root;
    logic                       commit;
    logic                       squash;
    logic                       skip_block;
    logic [2:0]                 squash_valid;
    hit_t [2:0]                 squash_hit;
    logic                       alloc_valid;
    logic                       starving;
    logic                       wr_valid;
    record_t                    wr_record;
    logic                       wr_no_erase;
    logic [LABEL_BITS-1:0]      wr_root;
    logic [SLOT_BITS-1:0]       wr_slot;
    logic [2:0]                 in_flight;
    logic [2:0]                 before_merge;
    logic [4:0]                 queue_load;
    logic                       header_room;
    logic [3:0]                 skip_count;
    logic                       busy_pipe;

    logic                       slot_ok;
    logic                       any_open;
    logic                       open_kept;
    logic                       any_closing;
    logic [N_CLUSTERS-1:0]      oldest_closing;
    logic                       header_request;
    logic [LABEL_BITS-1:0]      header_label;
    logic                       header_valid;
    logic [LABEL_BITS-1:0]      header_root;
    logic [SLOT_BITS-1:0]       header_head;
    logic [COUNT_BITS-1:0]      header_count;
    logic [TIME_BITS-1:0]       header_first;
    logic [4:0]                 queue_count;
    logic                       link_valid;
    logic [SLOT_BITS-1:0]       link_addr;
    logic [SLOT_BITS:0]         link_data;
    logic                       release_valid;
    logic [LABEL_BITS-1:0]      release_label;

    logic                       member_ready;
    logic                       member_read;
    logic                       member_from_head;
    logic [SLOT_BITS-1:0]       member_head;
    logic                       member_no_erase;
    record_t                    member_record;
    logic [10:0]                free_slots;

    logic [3:0]                 erase_valid;
    logic [3:0][10:0]           erase_addr;
    logic [3:0][2:0]            erase_byte;
    logic [3:0][LABEL_BITS-1:0] erase_root;
    logic [3:0]                 erase_done;
    logic                       streaming;

    logic                       flush_request;
    logic                       force_enable;

    link_rx u_link (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .hl_data       (hl_data),
        .hl_valid      (hl_valid),
        .hl_busy       (hl_busy),
        .core_ready    (core_ready),
        .busy_request  (busy_request),
        .hit_valid     (rx_valid),
        .hit           (rx_hit),
        .beat_seen     (beat_seen),
        .partial       (partial),
        .ev_link_error (ev_link_error)
    );

    in_fifo u_fifo (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .chip_rst_n     (chip_rst_n),
        .scan_en        (scan_en),
        .in_valid       (rx_valid),
        .in_hit         (rx_hit),
        .hl_busy        (hl_busy),
        .squash         (squash),
        .squash_valid   (squash_valid),
        .squash_hit     (squash_hit),
        .issue_valid    (issue_valid),
        .issue_hit      (issue_hit),
        .issue_bypass   (issue_bypass),
        .issue_take     (issue_take),
        .holding        (fifo_holding),
        .replaying      (fifo_replaying),
        .empty          (fifo_empty),
        .accepted       (hit_accepted),
        .ev_hit_dropped (ev_hit_dropped),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_port      (bist_port),
        .bist_clear     (bist_clear),
        .bist_fail      (macro_fail[1:0])
    );

    map_lookup u_map (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .chip_rst_n      (chip_rst_n),
        .pad_rst_n       (rst_n),
        .scan_en         (scan_en),
        .init_active     (init_active),
        .init_addr       (init_addr),
        .write_cycle     (write_cycle),
        .issue_valid     (issue_valid),
        .issue_hit       (issue_hit),
        .issue_bypass    (issue_bypass),
        .issue_take      (issue_take),
        .cfg_window      (cfg_window),
        .cfg_late_band   (cfg_late_band),
        .any_open        (any_open),
        .open_kept       (open_kept),
        .ex_load         (ex_load),
        .ex_threshold    (ex_threshold),
        .reference_time  (reference_time),
        .fd_valid        (fd_valid),
        .fd_occupied     (fd_occupied),
        .fd_label        (fd_label),
        .mg_valid        (mg_valid),
        .mg_time         (mg_time),
        .mg_root         (mg_root),
        .mg_own_joinable (mg_own_joinable),
        .mg_own_root     (mg_own_root),
        .commit          (commit),
        .squash          (squash),
        .skip_block      (skip_block),
        .squash_valid    (squash_valid),
        .squash_hit      (squash_hit),
        .wr_valid        (wr_valid),
        .wr_record       (wr_record),
        .wr_no_erase     (wr_no_erase),
        .wr_root         (wr_root),
        .erase_valid     (erase_valid),
        .erase_addr      (erase_addr),
        .erase_byte      (erase_byte),
        .erase_root      (erase_root),
        .erase_done      (erase_done),
        .release_valid   (release_valid),
        .release_label   (release_label),
        .alloc_valid     (alloc_valid),
        .alloc_label     (mg_root),
        .in_flight       (in_flight),
        .before_merge    (before_merge),
        .skip_count      (skip_count),
        .busy_pipe       (busy_pipe),
        .ev_late_hit     (ev_late_hit),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (macro_fail[5:2])
    );

    cluster_table u_table (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .chip_rst_n      (chip_rst_n),
        .scan_en         (scan_en),
        .write_cycle     (write_cycle),
        .ex_load         (ex_load),
        .ex_threshold    (ex_threshold),
        .reference_time  (reference_time),
        .fd_valid        (fd_valid),
        .fd_occupied     (fd_occupied),
        .fd_label        (fd_label),
        .mg_valid        (mg_valid),
        .mg_time         (mg_time),
        .skip_block      (skip_block),
        .slot_ok         (slot_ok),
        .mg_root         (mg_root),
        .mg_own_joinable (mg_own_joinable),
        .mg_own_root     (mg_own_root),
        .commit          (commit),
        .squash          (squash),
        .alloc_valid     (alloc_valid),
        .starving        (starving),
        .wr_valid        (wr_valid),
        .wr_slot         (wr_slot),
        .wr_no_erase     (wr_no_erase),
        .wr_time         (wr_record.time_ext),
        .wr_root         (wr_root),
        .flush_request   (flush_request),
        .hit_accepted    (hit_accepted),
        .force_enable    (force_enable),
        .any_open        (any_open),
        .open_kept       (open_kept),
        .any_closing     (any_closing),
        .oldest_closing  (oldest_closing),
        .close_take      (header_request),
        .close_label     (header_label),
        .header_request  (header_request),
        .header_valid    (header_valid),
        .header_root     (header_root),
        .header_head     (header_head),
        .header_count    (header_count),
        .header_first    (header_first),
        .queue_count     (queue_count),
        .link_valid      (link_valid),
        .link_addr       (link_addr),
        .link_data       (link_data),
        .release_valid   (release_valid),
        .release_label   (release_label),
        .used_labels     (used_labels),
        .ev_forced_close (ev_forced_close),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail       (macro_fail[6])
    );

    hit_store u_store (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .chip_rst_n       (chip_rst_n),
        .scan_en          (scan_en),
        .init_active      (init_active),
        .init_addr        (init_addr),
        .slot_ok          (slot_ok),
        .slot_take        (commit),
        .wr_slot          (wr_slot),
        .wr_valid         (wr_valid),
        .wr_record        (wr_record),
        .link_valid       (link_valid),
        .link_addr        (link_addr),
        .link_data        (link_data),
        .member_ready     (member_ready),
        .member_read      (member_read),
        .member_from_head (member_from_head),
        .member_head      (member_head),
        .member_no_erase  (member_no_erase),
        .member_record    (member_record),
        .free_slots       (free_slots),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[10:7])
    );

    cluster_out u_out (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .write_cycle      (write_cycle),
        .oldest_closing   (oldest_closing),
        .header_room      (header_room),
        .header_request   (header_request),
        .header_label     (header_label),
        .header_valid     (header_valid),
        .header_root      (header_root),
        .header_head      (header_head),
        .header_count     (header_count),
        .header_first     (header_first),
        .member_ready     (member_ready),
        .member_read      (member_read),
        .member_from_head (member_from_head),
        .member_head      (member_head),
        .member_no_erase  (member_no_erase),
        .member_record    (member_record),
        .erase_valid      (erase_valid),
        .erase_addr       (erase_addr),
        .erase_byte       (erase_byte),
        .erase_root       (erase_root),
        .erase_done       (erase_done),
        .release_valid    (release_valid),
        .release_label    (release_label),
        .cl_data          (cl_data),
        .cl_valid         (cl_valid),
        .cl_ready         (cl_ready),
        .streaming        (streaming),
        .ev_cluster_sent  (ev_cluster_sent)
    );

    // Busy, idle flush, forced close

    logic [7:0]  free_labels;
    logic [4:0]  margin;
    logic        resources_low;
    logic        input_idle;
    logic [15:0] idle_count;
    logic        idle_flush;
    logic        idle_done;

    assign free_labels = 8'(N_CLUSTERS) - 8'(used_labels);
    assign margin      = 5'(RESERVE) + 5'(before_merge);

    // Busy also covers the table queue and the skip list, so that no hit accepted while busy is
    // low is ever replayed
    assign queue_load   = 5'(queue_count) + 5'(in_flight);
    assign header_room  = queue_load < 5'(QUEUE_HEADER);
    assign busy_request = ~core_ready | fifo_holding | fifo_replaying
                        | (free_labels < 8'(margin)) | (free_slots < 11'(margin))
                        | (queue_load >= 5'(QUEUE_BUSY))
                        | (5'(skip_count) + 5'(before_merge) >= 5'(SKIP_DEPTH - 2));

    // Idle flush after IDLE_LIMIT cycles with an empty input path and no beat
    assign input_idle = fifo_empty & ~busy_pipe & ~partial & ~beat_seen & ~rx_valid;

    // A new IDLE_LIMIT applies at once, so the count saturates and the flush fires once the count
    // has reached the limit in force, even when a lower limit is written after the count passed it
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            idle_count <= '0;
            idle_done  <= 1'b0;
        end else if (~input_idle) begin
            idle_count <= '0;
            idle_done  <= 1'b0;
        end else begin
            if (~idle_done & (idle_count != 16'hFFFF)) begin
                idle_count <= idle_count + 16'd1;
            end
            if (idle_flush) begin
                idle_done <= 1'b1;
            end
        end
    end

    assign idle_flush    = input_idle & ~idle_done & (cfg_idle_limit != 16'd0) & (idle_count >= cfg_idle_limit - 16'd1);
    assign flush_request = flush_req | idle_flush;

    // Forced close only while nothing can free a label or slot by itself
    assign resources_low = (free_labels < 8'(RESERVE)) | (free_slots < 11'(RESERVE));
    assign force_enable  = core_ready & resources_low & ~any_closing & ~streaming
                         & ((input_idle & ~fifo_replaying) | starving);

    // Registers and BIST

    spi_regs u_spi (
        .spi_clk         (spi_clk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .clk             (clk),
        .chip_rst_n      (chip_rst_n),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .cfg_window      (cfg_window),
        .cfg_late_band   (cfg_late_band),
        .cfg_idle_limit  (cfg_idle_limit),
        .core_reset_req  (core_reset_req),
        .flush_req       (flush_req),
        .bist_start_req  (bist_start_req),
        .core_running    (core_ready),
        .core_init       (~core_ready),
        .link_busy       (hl_busy),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .ev_bist_done    (bist_done_event),
        .ev_hit_dropped  (ev_hit_dropped),
        .ev_late_hit     (ev_late_hit),
        .ev_link_error   (ev_link_error),
        .ev_cluster_sent (ev_cluster_sent),
        .ev_forced_close (ev_forced_close),
        .open_labels     (used_labels),
        .irq             (irq)
    );

    mbist u_bist (
        .clk        (clk),
        .rst_n      (chip_rst_n),
        .scan_en    (scan_en),
        .start      (bist_start_req),
        .running    (bist_running),
        .done       (bist_done),
        .done_event (bist_done_event),
        .hold_core  (bist_hold_core),
        .fail       (bist_fail),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_port  (bist_port),
        .bist_clear (bist_clear),
        .macro_fail (macro_fail)
    );

endmodule
