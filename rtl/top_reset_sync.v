// Reset synchronizer with a scan test bypass.
module top_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    wire released;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (released)
    );

    // The tester owns reset in scan test
    assign rst_sync_n = test_mode ? rst_n : released;

endmodule
