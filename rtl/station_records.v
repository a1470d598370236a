// Record beats of the station, two per window.
module station_records #(
    parameter N_SLOTS = 7
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,
    input  wire [4:0]                    slot,
    input  wire [38*N_SLOTS-1:0]         records,
    input  wire                          records_overflow,
    input  wire                          records_live,
    output reg                           rec_valid,
    output reg                           rec_first,
    output reg  [38*((N_SLOTS+1)/2):0]   rec_data
);

    localparam HALF = (N_SLOTS + 1) / 2;
    localparam BEAT = 38 * HALF;

    // An odd slot count leaves the last record of the second beat at 0.
    reg [2*BEAT-1:0] padded;

    always @(*) begin
        padded = {(2*BEAT){1'b0}};
        padded[38*N_SLOTS-1:0] = records;
    end

    // Beats leave in slots 1 and 2, when the last re-read hit has been added.
    wire first_beat = records_live && (slot == 5'd1);
    wire second_beat = records_live && (slot == 5'd2);

    // The data is zero except in the cycle after a beat, so it loads only for
    // a beat and to clear it in the cycle after.
    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (first_beat || second_beat || rec_valid),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            rec_first <= 1'b0;
        end else begin
            rec_valid <= first_beat || second_beat;
            rec_first <= first_beat;
        end
    end

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            rec_data <= {(BEAT+1){1'b0}};
        else if (first_beat)
            rec_data <= {1'b0, padded[BEAT-1:0]};
        else if (second_beat)
            rec_data <= {records_overflow, padded[2*BEAT-1:BEAT]};
        else
            rec_data <= {(BEAT+1){1'b0}};
    end

endmodule
