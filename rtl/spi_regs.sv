// SPI registers

module spi_regs (
    input  logic        spi_clk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        clk,
    input  logic        chip_rst_n,
    input  logic        core_rst_n,
    input  logic        scan_en,
    output logic [11:0] cfg_window,
    output logic [12:0] cfg_late_band,
    output logic [15:0] cfg_idle_limit,
    output logic        core_reset_req,
    output logic        flush_req,
    output logic        bist_start_req,
    input  logic        core_running,
    input  logic        core_init,
    input  logic        link_busy,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic [10:0] bist_fail,
    input  logic        ev_bist_done,
    input  logic        ev_hit_dropped,
    input  logic        ev_late_hit,
    input  logic        ev_link_error,
    input  logic        ev_cluster_sent,
    input  logic        ev_forced_close,
    input  logic [6:0]  open_labels,
    output logic        irq
);

    localparam logic [6:0] ADDR_ID            = 7'h00;
    localparam logic [6:0] ADDR_CONTROL       = 7'h01;
    localparam logic [6:0] ADDR_WINDOW        = 7'h02;
    localparam logic [6:0] ADDR_LATE_BAND     = 7'h03;
    localparam logic [6:0] ADDR_IDLE_LIMIT    = 7'h04;
    localparam logic [6:0] ADDR_IRQ_ENABLE    = 7'h05;
    localparam logic [6:0] ADDR_IRQ_STATUS    = 7'h06;
    localparam logic [6:0] ADDR_STATUS        = 7'h07;
    localparam logic [6:0] ADDR_BIST_FAIL     = 7'h08;
    localparam logic [6:0] ADDR_DROP_COUNT    = 7'h09;
    localparam logic [6:0] ADDR_LATE_COUNT    = 7'h0A;
    localparam logic [6:0] ADDR_LINK_COUNT    = 7'h0B;
    localparam logic [6:0] ADDR_CLUSTER_COUNT = 7'h0C;
    localparam logic [6:0] ADDR_FORCED_COUNT  = 7'h0D;
    localparam logic [6:0] ADDR_OPEN_LABELS   = 7'h0E;
    localparam logic [6:0] ADDR_REVISION      = 7'h0F;

    localparam logic [15:0] CHIP_ID = 16'h4843;

    // Major and minor revision of the metal layers
    localparam logic [15:0] REVISION = 16'h0201;

    // Counters in address order: drop, late, link error, cluster, forced
    localparam int COUNTERS = 5;

    // Frame state, sclk side
    logic        frame_rst_n;
    logic [5:0]  bit_count;
    logic [15:0] shift;
    logic        frame_write;
    logic        data_phase;

    // Held request, sclk side
    logic [6:0]  held_address;
    logic [15:0] held_write_data;
    logic        write_toggle;
    logic        read_toggle;

    // Request detection, clk side
    logic [1:0]  request_sync;
    logic [1:0]  request_seen;
    logic        write_strobe;
    logic        read_strobe;
    logic [15:0] read_value;
    logic [15:0] read_hold;

    // Registers, clk side
    logic        window_write;
    logic        late_band_write;
    logic        idle_limit_write;
    logic        control_write;
    logic        window_clk;
    logic        late_band_clk;
    logic        idle_limit_clk;
    logic        read_clk;
    logic [4:0]  irq_enable;
    logic [4:0]  irq_status;
    logic [4:0]  irq_events;
    logic [4:0]  irq_clear;
    logic        status_running;
    logic        status_init;
    logic        status_busy;
    logic        bist_passed;

    logic [COUNTERS-1:0] count_event;
    logic [COUNTERS-1:0] count_clear;
    logic [15:0]         count_value [COUNTERS];

    // Reset the frame between frames, and from rst_n alone in test mode
    assign frame_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

    // Shift in the frame and load read data at the start of the data phase
    always_ff @(posedge spi_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count   <= '0;
            shift       <= '0;
            frame_write <= 1'b0;
        end else begin
            if (bit_count != 6'd32) begin
                bit_count <= bit_count + 6'd1;
            end

            if (bit_count == 6'd15 && !frame_write) begin
                shift <= read_hold;
            end else begin
                shift <= {shift[14:0], spi_mosi};
            end

            if (bit_count == 6'd7) begin
                frame_write <= shift[6];
            end
        end
    end

    // Hold the request for the clk side and flag it by a toggle
    always_ff @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_address    <= '0;
            held_write_data <= '0;
            write_toggle    <= 1'b0;
            read_toggle     <= 1'b0;
        end else begin
            if (bit_count == 6'd7) begin
                held_address <= {shift[5:0], spi_mosi};
                if (!shift[6]) begin
                    read_toggle <= !read_toggle;
                end
            end

            if (bit_count == 6'd31 && frame_write) begin
                held_write_data <= {shift[14:0], spi_mosi};
                write_toggle    <= !write_toggle;
            end
        end
    end

    // Drive miso on the falling edge during the data phase of a read
    assign data_phase = (bit_count[5:4] == 2'b01) && !frame_write;

    always_ff @(negedge spi_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= data_phase && shift[15];
        end
    end

    // Detect requests in the clk domain
    sync_2ff #(
        .WIDTH (2)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (chip_rst_n),
        .async_in ({write_toggle, read_toggle}),
        .sync_out (request_sync)
    );

    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            request_seen <= '0;
        end else begin
            request_seen <= request_sync;
        end
    end

    // Use the held address and data unsynchronized, because they settle before the toggle
    // passes the synchronizer and hold for at least 750 ns after it
    assign write_strobe = request_sync[1] ^ request_seen[1];
    assign read_strobe  = request_sync[0] ^ request_seen[0];

    assign window_write     = write_strobe && (held_address == ADDR_WINDOW);
    assign late_band_write  = write_strobe && (held_address == ADDR_LATE_BAND);
    assign idle_limit_write = write_strobe && (held_address == ADDR_IDLE_LIMIT);
    assign control_write    = write_strobe && (held_address == ADDR_CONTROL) && !bist_running;

    // Configuration registers; the gates stay open in reset because a
    // two-state simulation from a random start sees no reset edge
    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (window_write || !chip_rst_n),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    clock_gate u_late_band_gate (
        .clk       (clk),
        .enable    (late_band_write || !chip_rst_n),
        .scan_en   (scan_en),
        .gated_clk (late_band_clk)
    );

    clock_gate u_idle_limit_gate (
        .clk       (clk),
        .enable    (idle_limit_write || !chip_rst_n),
        .scan_en   (scan_en),
        .gated_clk (idle_limit_clk)
    );

    always_ff @(posedge window_clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            cfg_window <= 12'd100;
        end else begin
            cfg_window <= held_write_data[11:0];
        end
    end

    always_ff @(posedge late_band_clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            cfg_late_band <= 13'd256;
        end else begin
            cfg_late_band <= held_write_data[12:0];
        end
    end

    always_ff @(posedge idle_limit_clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            cfg_idle_limit <= 16'd1024;
        end else begin
            cfg_idle_limit <= held_write_data;
        end
    end

    // Make control pulses, with BIST_START ahead of CORE_RESET and both ahead of FLUSH
    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            core_reset_req <= 1'b0;
            flush_req      <= 1'b0;
            bist_start_req <= 1'b0;
        end else begin
            bist_start_req <= control_write && held_write_data[2];
            core_reset_req <= control_write && held_write_data[0] && !held_write_data[2];
            flush_req      <= control_write && held_write_data[1] && !held_write_data[0] && !held_write_data[2];
        end
    end

    // Interrupt
    assign irq_events = {ev_forced_close, ev_link_error, ev_late_hit, ev_hit_dropped, ev_bist_done};
    assign irq_clear  = (write_strobe && (held_address == ADDR_IRQ_STATUS)) ? held_write_data[4:0] : 5'd0;

    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            irq_enable <= '0;
            irq_status <= '0;
            irq        <= 1'b0;
        end else begin
            if (write_strobe && (held_address == ADDR_IRQ_ENABLE)) begin
                irq_enable <= held_write_data[4:0];
            end
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq        <= |(irq_status & irq_enable);
        end
    end

    // Register core status, which reads its reset value while the core is in reset
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_running <= 1'b0;
            status_init    <= 1'b1;
            status_busy    <= 1'b1;
        end else begin
            status_running <= core_running;
            status_init    <= core_init;
            status_busy    <= link_busy;
        end
    end

    assign bist_passed = bist_done && !(|bist_fail);

    // Count events. A write clears the counter, and an event in the same cycle still counts.
    // Every counter stops at 0xFFFF.
    assign count_event = {ev_forced_close, ev_cluster_sent, ev_link_error, ev_late_hit, ev_hit_dropped};

    always_comb begin
        for (int i = 0; i < COUNTERS; i++) begin
            count_clear[i] = write_strobe && (held_address == ADDR_DROP_COUNT + 7'(i));
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int i = 0; i < COUNTERS; i++) begin
                count_value[i] <= '0;
            end
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                if (count_clear[i]) begin
                    count_value[i] <= {15'd0, count_event[i]};
                end else if (count_event[i] && count_value[i] != 16'hFFFF) begin
                    count_value[i] <= count_value[i] + 16'd1;
                end
            end
        end
    end

    // Revision from tie cells
    logic [15:0] revision;

    revision_tie #(.VALUE (REVISION)) u_revision (
        .value (revision)
    );

    // Hold read data for the sclk side until the next read
    always_comb begin
        case (held_address)
            ADDR_ID:            read_value = CHIP_ID;
            ADDR_WINDOW:        read_value = {4'd0, cfg_window};
            ADDR_LATE_BAND:     read_value = {3'd0, cfg_late_band};
            ADDR_IDLE_LIMIT:    read_value = cfg_idle_limit;
            ADDR_IRQ_ENABLE:    read_value = {11'd0, irq_enable};
            ADDR_IRQ_STATUS:    read_value = {11'd0, irq_status};
            ADDR_STATUS:        read_value = {10'd0, status_busy, bist_passed, bist_done, bist_running, status_init, status_running};
            ADDR_BIST_FAIL:     read_value = {5'd0, bist_fail};
            ADDR_DROP_COUNT:    read_value = count_value[0];
            ADDR_LATE_COUNT:    read_value = count_value[1];
            ADDR_LINK_COUNT:    read_value = count_value[2];
            ADDR_CLUSTER_COUNT: read_value = count_value[3];
            ADDR_FORCED_COUNT:  read_value = count_value[4];
            ADDR_OPEN_LABELS:   read_value = {9'd0, open_labels};
            ADDR_REVISION:      read_value = revision;
            default:            read_value = 16'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_strobe || !chip_rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            read_hold <= '0;
        end else begin
            read_hold <= read_value;
        end
    end

endmodule
