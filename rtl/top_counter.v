// Saturating 16-bit event counter, cleared by a register write.
module top_counter #(
    parameter INC_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_enable,
    input  wire                 clear,
    input  wire [INC_WIDTH-1:0] increment,
    output reg  [15:0]          value
);

    wire        gclk;
    wire [16:0] sum = {1'b0, value} + {{(17-INC_WIDTH){1'b0}}, increment};

    clock_gate u_gate (
        .clk         (clk),
        .enable      (clear || (|increment)),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    // A clear in the cycle of an increment keeps the increment
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            value <= 16'd0;
        else if (clear)
            value <= {{(16-INC_WIDTH){1'b0}}, increment};
        else if (sum[16])
            value <= 16'hFFFF;
        else
            value <= sum[15:0];
    end

endmodule
