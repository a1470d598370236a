// Hit list memory, two 512 x 32 macros banked by address bit 9, with registered read data.
module hitlist_ram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write_enable,
    input  wire [9:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [9:0]  read_address,
    output reg  [31:0] read_data
);

    wire [31:0] bank_data [0:1];
    reg         read_bank;

    // BANKS
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire [31:0] unused_port_0_data;

            sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
                .clk0   (clk),
                .csb0   (!(write_enable && (write_address[9] == bank))),
                .web0   (1'b0),
                .wmask0 (4'hf),
                .addr0  (write_address[8:0]),
                .din0   (write_data),
                .dout0  (unused_port_0_data),
                .clk1   (clk),
                .csb1   (!(read_enable && (read_address[9] == bank))),
                .addr1  (read_address[8:0]),
                .dout1  (bank_data[bank])
            );
        end
    endgenerate

    // READ DATA
    // Port 1 drives data after the falling edge that follows its sampling
    // edge, and the next rising edge takes it, as on the IHP macro.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_bank <= 1'b0;
        else if (read_enable)
            read_bank <= read_address[9];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else
            read_data <= bank_data[read_bank];
    end

endmodule
