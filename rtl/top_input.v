// Input registers for the hit streams and the level-1 accept.
module top_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   hit_valid,
    input  wire [255:0] hit_data,
    input  wire         l1a_valid,
    input  wire [11:0]  l1a_bx,
    output reg  [7:0]   hit_valid_q,
    output reg  [255:0] hit_data_q,
    output reg          l1a_valid_q,
    output reg  [11:0]  l1a_bx_q
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid_q <= 8'd0;
            hit_data_q  <= 256'd0;
            l1a_valid_q <= 1'b0;
            l1a_bx_q    <= 12'd0;
        end else begin
            hit_valid_q <= hit_valid;
            hit_data_q  <= hit_data;
            l1a_valid_q <= l1a_valid;
            l1a_bx_q    <= l1a_bx;
        end
    end

endmodule
