// Hit list memory, one two-port 1024 x 32 macro with registered read data.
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

    wire [31:0] macro_data;
    wire [31:0] unused_port_a_data;

    // Read data leaves the macro 7.4 to 7.6 ns after the clock at the slow
    // corner, so it goes straight into the capture register with no logic.
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_port_a_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else
            read_data <= macro_data;
    end

endmodule
