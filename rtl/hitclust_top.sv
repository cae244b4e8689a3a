// Hit clusterer chip top

module hitclust_top (
    input  logic        hl_clk,
    input  logic [19:0] hl_data,
    input  logic        hl_valid,
    output logic        hl_busy,

    output logic        cl_clk,
    output logic [31:0] cl_data,
    output logic        cl_valid,
    input  logic        cl_ready,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    output logic        irq,

    input  logic        test_mode,
    input  logic        scan_en
);

    logic        clk;
    logic [19:0] hl_data_core;
    logic        hl_valid_core;
    logic        hl_busy_core;
    logic [31:0] cl_data_core;
    logic [31:0] cl_data_pin;
    logic        cl_valid_core;
    logic        cl_ready_core;
    logic        sclk_pin;
    logic        spi_clk;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        spi_miso_core;
    logic        spi_miso_pin;
    logic        rst_n_core;
    logic        irq_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic [7:0]  scan_out;

    // Hit link pads
    sg13g2_IOPadIn u_pad_hl_clk (.pad (hl_clk), .p2c (clk));
    sg13g2_IOPadIn u_pad_hl_valid (.pad (hl_valid), .p2c (hl_valid_core));
    sg13g2_IOPadOut30mA u_pad_hl_busy (.pad (hl_busy), .c2p (hl_busy_core));

    for (genvar i = 0; i < 20; i++) begin : g_hl_data
        sg13g2_IOPadIn u_pad (.pad (hl_data[i]), .p2c (hl_data_core[i]));
    end

    // Cluster link pads; cl_clk leaves from the clock root, outside the tree
    sg13g2_IOPadOut30mA u_pad_cl_clk (.pad (cl_clk), .c2p (clk));
    sg13g2_IOPadOut30mA u_pad_cl_valid (.pad (cl_valid), .c2p (cl_valid_core));
    sg13g2_IOPadIn u_pad_cl_ready (.pad (cl_ready), .p2c (cl_ready_core));

    for (genvar i = 0; i < 32; i++) begin : g_cl_data
        sg13g2_IOPadOut30mA u_pad (.pad (cl_data[i]), .c2p (cl_data_pin[i]));
    end

    // Control and test pads
    sg13g2_IOPadIn u_pad_spi_sclk (.pad (spi_sclk), .p2c (sclk_pin));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_core));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_core));
    sg13g2_IOPadOut30mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_pin));
    sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_core));
    sg13g2_IOPadOut30mA u_pad_irq (.pad (irq), .c2p (irq_core));
    sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_core));
    sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_core));

    // Core supply pads: a pair mid-west, a pair mid-east, two pairs north, two south
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();

    // I/O supply pads, one pair a side
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

    // spi_miso stays low in test mode, where the SPI flops shift on the scan clock
    assign spi_miso_pin = spi_miso_core & ~test_mode_core;

    // SPI flops run on the link clock in test mode, so one scan clock serves every chain
    clock_mux u_spi_clk_mux (
        .clk_func    (sclk_pin),
        .clk_test    (clk),
        .select_test (test_mode_core),
        .clk_out     (spi_clk)
    );

    // Scan outputs share the low cluster data pads. The muxes are kit cells, so
    // that they outlive synthesis while scan_out is still tied low; stitching
    // moves each A1 pin to its chain's last flop
    assign cl_data_pin[31:8] = cl_data_core[31:8];

    for (genvar i = 0; i < 8; i++) begin : g_scan_mux
        sg13g2_mux2_1 u_mux (
            .A0 (cl_data_core[i]),
            .A1 (scan_out[i]),
            .S  (test_mode_core),
            .X  (cl_data_pin[i])
        );
    end

    hitclust_core u_core (
        .clk       (clk),
        .rst_n     (rst_n_core),
        .test_mode (test_mode_core),
        .scan_en   (scan_en_core),
        .scan_in   (hl_data_core[7:0]),
        .scan_out  (scan_out),
        .hl_data   (hl_data_core),
        .hl_valid  (hl_valid_core),
        .hl_busy   (hl_busy_core),
        .cl_data   (cl_data_core),
        .cl_valid  (cl_valid_core),
        .cl_ready  (cl_ready_core),
        .spi_clk   (spi_clk),
        .spi_cs_n  (spi_cs_n_core),
        .spi_mosi  (spi_mosi_core),
        .spi_miso  (spi_miso_core),
        .irq       (irq_core)
    );

endmodule
