`timescale 1ns / 1ps

// sky130 hit-list SRAM model that samples its inputs as they were before the clock edge.
`ifndef SRAM_INPUT_DELAY
`define SRAM_INPUT_DELAY 1.0
`endif

// The kit's model copies its inputs with blocking assignments at the rising
// edge, so it can take the value that a register loads at that same edge.
// Its inputs are delayed here by 1 ns, well inside the 9.98 ns period, so it
// always sees the value held over the edge.
module sky130_sram_sampled (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output wire [31:0] dout1
);

    wire        csb0_held;
    wire        web0_held;
    wire [3:0]  wmask0_held;
    wire [8:0]  addr0_held;
    wire [31:0] din0_held;
    wire        csb1_held;
    wire [8:0]  addr1_held;

    assign #(`SRAM_INPUT_DELAY) csb0_held = csb0;
    assign #(`SRAM_INPUT_DELAY) web0_held = web0;
    assign #(`SRAM_INPUT_DELAY) wmask0_held = wmask0;
    assign #(`SRAM_INPUT_DELAY) addr0_held = addr0;
    assign #(`SRAM_INPUT_DELAY) din0_held = din0;
    assign #(`SRAM_INPUT_DELAY) csb1_held = csb1;
    assign #(`SRAM_INPUT_DELAY) addr1_held = addr1;

    sky130_sram_2kbyte_1rw1r_32x512_8 #(
        .VERBOSE (0)
    ) u_model (
        .clk0   (clk0),
        .csb0   (csb0_held),
        .web0   (web0_held),
        .wmask0 (wmask0_held),
        .addr0  (addr0_held),
        .din0   (din0_held),
        .dout0  (dout0),
        .clk1   (clk1),
        .csb1   (csb1_held),
        .addr1  (addr1_held),
        .dout1  (dout1)
    );

endmodule
