// Reset simulation testbench

`timescale 1ns / 10ps

module reset_x_tb;

    reg         hl_clk    = 1'b0;
    reg  [19:0] hl_data   = 20'd0;
    reg         hl_valid  = 1'b0;
    reg         cl_ready  = 1'b1;
    reg         spi_sclk  = 1'b0;
    reg         spi_cs_n  = 1'b1;
    reg         spi_mosi  = 1'b0;
    reg         rst_n     = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en   = 1'b0;
    wire        hl_busy;
    wire        cl_clk;
    wire [31:0] cl_data;
    wire        cl_valid;
    wire        spi_miso;
    wire        irq;

    hitclust_top dut (
        .hl_clk    (hl_clk),
        .hl_data   (hl_data),
        .hl_valid  (hl_valid),
        .hl_busy   (hl_busy),
        .cl_clk    (cl_clk),
        .cl_data   (cl_data),
        .cl_valid  (cl_valid),
        .cl_ready  (cl_ready),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .rst_n     (rst_n),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    // Run hl_clk at 85 MHz and spi_sclk at 10 MHz while sclk_running is set
    reg sclk_running = 1'b1;

    always #5.882 hl_clk = ~hl_clk;

    always begin
        #50;
        if (sclk_running) spi_sclk = ~spi_sclk;
        else spi_sclk = 1'b0;
    end

    // Flag every output that is unknown while it matters
    reg         checking = 1'b0;
    integer     samples  = 0;
    integer     unknown  = 0;
    reg  [5:0]  reported = 6'd0;

    task check;
        input integer   index;
        input [8*10-1:0] name;
        input           is_unknown;
        begin
            samples = samples + 1;
            if (is_unknown) begin
                unknown = unknown + 1;
                if (!reported[index]) begin
                    reported[index] = 1'b1;
                    $display("RESET-X unknown output %0s at %0t", name, $realtime);
                end
            end
        end
    endtask

    always @(negedge hl_clk) begin
        if (checking) begin
            check(0, "hl_busy", ^hl_busy === 1'bx);
            check(1, "cl_valid", ^cl_valid === 1'bx);
            check(2, "cl_clk", ^cl_clk === 1'bx);
            check(3, "irq", ^irq === 1'bx);
            if (spi_cs_n === 1'b0) check(4, "spi_miso", ^spi_miso === 1'bx);
            if (cl_valid === 1'b1) check(5, "cl_data", ^cl_data === 1'bx);
        end
    end

    // Send one SPI frame in mode 0 and keep the data bits seen on spi_miso
    reg [15:0] read_data;

    task spi_frame;
        input        write;
        input [6:0]  address;
        input [15:0] data;
        reg   [31:0] frame;
        integer      position;
        begin
            frame = {write, address, 8'd0, data};
            read_data = 16'd0;
            spi_cs_n = 1'b0;
            #60;
            for (position = 31; position >= 0; position = position - 1) begin
                spi_mosi = frame[position];
                #50 spi_sclk = 1'b1;
                if (position < 16) read_data[position] = spi_miso;
                check(4, "spi_miso", ^spi_miso === 1'bx);
                #50 spi_sclk = 1'b0;
            end
            #50 spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #150;
        end
    endtask

    // Send one hit as two beats: column, row and time stamp, then time stamp and ToT
    task send_hit;
        input [7:0]  column;
        input [7:0]  row;
        input [13:0] stamp;
        input [9:0]  tot;
        begin
            @(negedge hl_clk);
            hl_valid = 1'b1;
            hl_data  = {column, row, stamp[13:10]};
            @(negedge hl_clk);
            hl_data  = {stamp[9:0], tot};
        end
    endtask

    integer words = 0;

    always @(negedge hl_clk) begin
        if (checking && cl_valid === 1'b1) words = words + 1;
    end

    integer after_cycles;
    integer cycle;
    integer busy_cycles = -1;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("after_cycles=%d", after_cycles)) after_cycles = 3000;

        // Hold reset with both clocks running
        $display("RESET-X rst_n low for 24 hl_clk cycles, hl_clk and spi_sclk running");
        repeat (4) @(negedge hl_clk);
        checking = 1'b1;
        repeat (20) @(negedge hl_clk);
        sclk_running = 1'b0;
        #2 rst_n = 1'b1;
        $display("RESET-X rst_n released at %0t", $realtime);

        // Run after the release, then read two registers
        for (cycle = 0; cycle < after_cycles; cycle = cycle + 1) begin
            @(negedge hl_clk);
            if (hl_busy === 1'b0 && busy_cycles < 0) busy_cycles = cycle;
            if (cycle % 500 == 499) $display("RESET-X %0d cycles after release, hl_busy %b", cycle + 1, hl_busy);
        end
        if (busy_cycles >= 0) $display("RESET-X hl_busy fell %0d cycles after release", busy_cycles);
        else $display("RESET-X hl_busy still high %0d cycles after release", after_cycles);
        spi_frame(1'b0, 7'h00, 16'd0);
        $display("RESET-X read ID as %h", read_data);
        spi_frame(1'b0, 7'h07, 16'd0);
        $display("RESET-X read STATUS as %h", read_data);

        // Stream two clusters back to back, so that cl_data is checked while cl_valid is high
        send_hit(8'd10, 8'd20, 14'd5, 10'd100);
        send_hit(8'd11, 8'd20, 14'd6, 10'd101);
        send_hit(8'd90, 8'd40, 14'd7, 10'd102);
        @(negedge hl_clk);
        hl_valid = 1'b0;
        hl_data  = 20'd0;
        repeat (20) @(negedge hl_clk);
        spi_frame(1'b1, 7'h01, 16'h0002);
        repeat (300) @(negedge hl_clk);
        $display("RESET-X %0d words on the cluster link after three hits and a flush", words);
        $display("RESET-X %0d samples, %0d unknown", samples, unknown);
        if (words == 0) $display("RESET-X no word on the cluster link, so cl_data was not checked");
        if (unknown == 0 && words > 0) $display("RESET-X PASS");
        else $display("RESET-X FAIL");
        $finish;
    end

endmodule
