// Reset retime of the station partition.
module station_reset (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_n
);

    reg retimed_n;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            retimed_n <= 1'b0;
        else
            retimed_n <= 1'b1;
    end

    // The tester owns reset in test mode, so no scan flop ever drives it.
    assign rst_n = test_mode ? rst_in_n : retimed_n;

endmodule
