// Window frame of the station: slot counter and window numbers of the later stages.
module station_frame (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       win_start,      // input register holds slot 0
    input  wire [5:0] win_number,
    output reg  [4:0] slot,           // slot of the data written last edge
    output reg        sweep_live,     // the window being swept started after reset
    output reg  [5:0] write_window,   // window of the data written last edge
    output reg  [5:0] reread_window
);

    reg       running;
    reg [5:0] done_window;

    // SLOT COUNTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 5'd0;
            running <= 1'b0;
        end else begin
            if (win_start) begin
                slot <= 5'd0;
                running <= 1'b1;
            end else if (slot == 5'd19) begin
                slot <= 5'd0;
            end else begin
                slot <= slot + 5'd1;
            end
        end
    end

    // WINDOW PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_window <= 6'd0;
            done_window <= 6'd0;
            reread_window <= 6'd0;
            sweep_live <= 1'b0;
        end else begin
            write_window <= win_number;
            if (slot == 5'd19) begin
                done_window <= write_window;
                reread_window <= done_window;
                sweep_live <= running;
            end
        end
    end

endmodule
