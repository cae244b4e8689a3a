// Fault-capable SRAM models

`include "tests/cases/sram_fault.svh"

// Port B of the core, unused in a single-port macro
`define SRAM_FAULT_NO_PORT_B \
    .B_CLK (1'b0), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR ('0), .B_DIN ('0), .B_BM ('0), \
    .B_DOUT (), .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0), \
    .B_BIST_REN (1'b0), .B_BIST_ADDR ('0), .B_BIST_DIN ('0), .B_BIST_BM ('0)

// Array with two ports, timed as the kit's functional models. A read loads the
// port's output register at its clock edge, and the register holds the word
// until the next read or write-through.
module sram_fault_core #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 256,
    localparam int AW = $clog2(DEPTH)
) (
    input  logic             A_CLK,
    input  logic             A_MEN,
    input  logic             A_WEN,
    input  logic             A_REN,
    input  logic [AW-1:0]    A_ADDR,
    input  logic [WIDTH-1:0] A_DIN,
    input  logic [WIDTH-1:0] A_BM,
    output logic [WIDTH-1:0] A_DOUT,
    input  logic             A_BIST_CLK,
    input  logic             A_BIST_EN,
    input  logic             A_BIST_MEN,
    input  logic             A_BIST_WEN,
    input  logic             A_BIST_REN,
    input  logic [AW-1:0]    A_BIST_ADDR,
    input  logic [WIDTH-1:0] A_BIST_DIN,
    input  logic [WIDTH-1:0] A_BIST_BM,
    input  logic             B_CLK,
    input  logic             B_MEN,
    input  logic             B_WEN,
    input  logic             B_REN,
    input  logic [AW-1:0]    B_ADDR,
    input  logic [WIDTH-1:0] B_DIN,
    input  logic [WIDTH-1:0] B_BM,
    output logic [WIDTH-1:0] B_DOUT,
    input  logic             B_BIST_CLK,
    input  logic             B_BIST_EN,
    input  logic             B_BIST_MEN,
    input  logic             B_BIST_WEN,
    input  logic             B_BIST_REN,
    input  logic [AW-1:0]    B_BIST_ADDR,
    input  logic [WIDTH-1:0] B_BIST_DIN,
    input  logic [WIDTH-1:0] B_BIST_BM
);

    logic [WIDTH-1:0] memory [DEPTH];
    string            path;

    logic [WIDTH-1:0] a_word;
    logic [WIDTH-1:0] a_fault = '0;
    logic             a_stuck = 1'b0;
    realtime          a_write_time = -1.0;
    logic [AW-1:0]    a_write_address;

    logic [WIDTH-1:0] b_word;
    logic [WIDTH-1:0] b_fault = '0;
    logic             b_stuck = 1'b0;
    realtime          b_write_time = -1.0;
    logic [AW-1:0]    b_write_address;

    // Register with the bench
    initial begin
        path = $sformatf("%m");
        sram_fault::models[path] = 1'b1;
    end

    // Pin muxes
    wire             a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire             a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire             a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire             a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [AW-1:0]    a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [WIDTH-1:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire             b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire             b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire             b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire             b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [AW-1:0]    b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [WIDTH-1:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [WIDTH-1:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

    // Take the planted fault at the start of each BIST
    always @(posedge A_BIST_EN) begin
        a_fault = WIDTH'(sram_fault::mask(path, 1'b0));
        a_stuck = sram_fault::stuck_value;
    end

    always @(posedge B_BIST_EN) begin
        b_fault = WIDTH'(sram_fault::mask(path, 1'b1));
        b_stuck = sram_fault::stuck_value;
    end

    // Flag a write from both ports to one address in one cycle. The datasheet
    // gives the macro no conflict handling, so the word written is undefined.
    task automatic collision(input logic [AW-1:0] address);
        $error("%s: ports A and B write address %0d in the same cycle, which the macro does not resolve",
               path, address);
    endtask

    // Port A
    always @(posedge a_clock) begin
        if (a_enable && a_write) begin
            memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
            if (a_read) a_word <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
            a_write_time = $realtime;
            a_write_address = a_address;
            if (b_write_time == a_write_time && b_write_address == a_address) collision(a_address);
        end else if (a_enable && a_read) begin
            a_word <= memory[a_address];
            if (A_BIST_EN && ((memory[a_address] ^ {WIDTH{a_stuck}}) & a_fault) != '0)
                sram_fault::corrupted_reads++;
        end
    end

    assign A_DOUT = A_BIST_EN ? (a_word & ~a_fault) | ({WIDTH{a_stuck}} & a_fault) : a_word;

    // Port B
    always @(posedge b_clock) begin
        if (b_enable && b_write) begin
            memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
            if (b_read) b_word <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
            b_write_time = $realtime;
            b_write_address = b_address;
            if (a_write_time == b_write_time && a_write_address == b_address) collision(b_address);
        end else if (b_enable && b_read) begin
            b_word <= memory[b_address];
            if (B_BIST_EN && ((memory[b_address] ^ {WIDTH{b_stuck}}) & b_fault) != '0)
                sram_fault::corrupted_reads++;
        end
    end

    assign B_DOUT = B_BIST_EN ? (b_word & ~b_fault) | ({WIDTH{b_stuck}} & b_fault) : b_word;

endmodule

// Kit macros

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input          A_CLK,
    input          A_MEN,
    input          A_WEN,
    input          A_REN,
    input  [7:0]   A_ADDR,
    input  [31:0]  A_DIN,
    input          A_DLY,
    output [31:0]  A_DOUT,
    input  [31:0]  A_BM,
    input          A_BIST_CLK,
    input          A_BIST_EN,
    input          A_BIST_MEN,
    input          A_BIST_WEN,
    input          A_BIST_REN,
    input  [7:0]   A_BIST_ADDR,
    input  [31:0]  A_BIST_DIN,
    input  [31:0]  A_BIST_BM,
    input          B_CLK,
    input          B_MEN,
    input          B_WEN,
    input          B_REN,
    input  [7:0]   B_ADDR,
    input  [31:0]  B_DIN,
    input          B_DLY,
    output [31:0]  B_DOUT,
    input  [31:0]  B_BM,
    input          B_BIST_CLK,
    input          B_BIST_EN,
    input          B_BIST_MEN,
    input          B_BIST_WEN,
    input          B_BIST_REN,
    input  [7:0]   B_BIST_ADDR,
    input  [31:0]  B_BIST_DIN,
    input  [31:0]  B_BIST_BM
);

    sram_fault_core #(.WIDTH (32), .DEPTH (256)) u_core (.*);

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
    input          A_CLK,
    input          A_MEN,
    input          A_WEN,
    input          A_REN,
    input  [7:0]   A_ADDR,
    input  [15:0]  A_DIN,
    input          A_DLY,
    output [15:0]  A_DOUT,
    input  [15:0]  A_BM,
    input          A_BIST_CLK,
    input          A_BIST_EN,
    input          A_BIST_MEN,
    input          A_BIST_WEN,
    input          A_BIST_REN,
    input  [7:0]   A_BIST_ADDR,
    input  [15:0]  A_BIST_DIN,
    input  [15:0]  A_BIST_BM,
    input          B_CLK,
    input          B_MEN,
    input          B_WEN,
    input          B_REN,
    input  [7:0]   B_ADDR,
    input  [15:0]  B_DIN,
    input          B_DLY,
    output [15:0]  B_DOUT,
    input  [15:0]  B_BM,
    input          B_BIST_CLK,
    input          B_BIST_EN,
    input          B_BIST_MEN,
    input          B_BIST_WEN,
    input          B_BIST_REN,
    input  [7:0]   B_BIST_ADDR,
    input  [15:0]  B_BIST_DIN,
    input  [15:0]  B_BIST_BM
);

    sram_fault_core #(.WIDTH (16), .DEPTH (256)) u_core (.*);

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
    input          A_CLK,
    input          A_MEN,
    input          A_WEN,
    input          A_REN,
    input  [10:0]  A_ADDR,
    input  [63:0]  A_DIN,
    input          A_DLY,
    output [63:0]  A_DOUT,
    input  [63:0]  A_BM,
    input          A_BIST_CLK,
    input          A_BIST_EN,
    input          A_BIST_MEN,
    input          A_BIST_WEN,
    input          A_BIST_REN,
    input  [10:0]  A_BIST_ADDR,
    input  [63:0]  A_BIST_DIN,
    input  [63:0]  A_BIST_BM
);

    sram_fault_core #(.WIDTH (64), .DEPTH (2048)) u_core (.*, `SRAM_FAULT_NO_PORT_B);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input          A_CLK,
    input          A_MEN,
    input          A_WEN,
    input          A_REN,
    input  [5:0]   A_ADDR,
    input  [63:0]  A_DIN,
    input          A_DLY,
    output [63:0]  A_DOUT,
    input  [63:0]  A_BM,
    input          A_BIST_CLK,
    input          A_BIST_EN,
    input          A_BIST_MEN,
    input          A_BIST_WEN,
    input          A_BIST_REN,
    input  [5:0]   A_BIST_ADDR,
    input  [63:0]  A_BIST_DIN,
    input  [63:0]  A_BIST_BM
);

    sram_fault_core #(.WIDTH (64), .DEPTH (64)) u_core (.*, `SRAM_FAULT_NO_PORT_B);

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
    input          A_CLK,
    input          A_MEN,
    input          A_WEN,
    input          A_REN,
    input  [9:0]   A_ADDR,
    input  [31:0]  A_DIN,
    input          A_DLY,
    output [31:0]  A_DOUT,
    input  [31:0]  A_BM,
    input          A_BIST_CLK,
    input          A_BIST_EN,
    input          A_BIST_MEN,
    input          A_BIST_WEN,
    input          A_BIST_REN,
    input  [9:0]   A_BIST_ADDR,
    input  [31:0]  A_BIST_DIN,
    input  [31:0]  A_BIST_BM
);

    sram_fault_core #(.WIDTH (32), .DEPTH (1024)) u_core (.*, `SRAM_FAULT_NO_PORT_B);

endmodule

module RM_IHPSG13_1P_1024x16_c2_bm_bist (
    input          A_CLK,
    input          A_MEN,
    input          A_WEN,
    input          A_REN,
    input  [9:0]   A_ADDR,
    input  [15:0]  A_DIN,
    input          A_DLY,
    output [15:0]  A_DOUT,
    input  [15:0]  A_BM,
    input          A_BIST_CLK,
    input          A_BIST_EN,
    input          A_BIST_MEN,
    input          A_BIST_WEN,
    input          A_BIST_REN,
    input  [9:0]   A_BIST_ADDR,
    input  [15:0]  A_BIST_DIN,
    input  [15:0]  A_BIST_BM
);

    sram_fault_core #(.WIDTH (16), .DEPTH (1024)) u_core (.*, `SRAM_FAULT_NO_PORT_B);

endmodule
