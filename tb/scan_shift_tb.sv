// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int MAX_CYCLES = 65536;

    logic        hl_clk    = 1'b0;
    logic [19:0] hl_data   = '0;
    logic        hl_valid  = 1'b0;
    logic        cl_ready  = 1'b0;
    logic        spi_sclk  = 1'b0;
    logic        spi_cs_n  = 1'b1;
    logic        spi_mosi  = 1'b0;
    logic        rst_n     = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en   = 1'b1;
    wire         hl_busy;
    wire         cl_clk;
    wire  [31:0] cl_data;
    wire         cl_valid;
    wire         spi_miso;
    wire         irq;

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

    // Run the shift clock at 50 ns
    always #25 hl_clk = ~hl_clk;

    logic [7:0] pattern [MAX_CYCLES];
    string      pattern_file;
    int         cycles;

    // Change the scan inputs 5 ns after each rising edge, clear of the falling
    // edge that some flops capture on, and report the scan outputs 5 ns before
    // the next rising edge
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "SHIFT ERROR: no +pattern given");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "SHIFT ERROR: no +cycles given");
        if (cycles < 2 || cycles > MAX_CYCLES) $fatal(1, "SHIFT ERROR: +cycles=%0d out of range", cycles);
        $readmemh(pattern_file, pattern, 0, cycles - 1);

        hl_data[7:0] = pattern[0];
        for (int cycle = 1; cycle < cycles; cycle++) begin
            @(posedge hl_clk);
            #5 hl_data[7:0] = pattern[cycle];
            #40 $display("SHIFT %0d %02h", cycle, cl_data[7:0]);
        end
        $display("SHIFT END %0d", cycles);
        $finish;
    end

endmodule
