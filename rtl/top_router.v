// Hit router from the eight input streams to two lanes per station.
module top_router (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         running,
    input  wire [4:0]   slot,
    input  wire [5:0]   window,
    input  wire [7:0]   hit_valid,
    input  wire [255:0] hit_data,
    input  wire [2:0]   cfg_threshold,
    output reg  [7:0]   lane_valid,         // station k owns bits 2k+1:2k
    output wire [255:0] lane_data,          // station k owns bits 64k+63:64k
    output reg  [3:0]   win_start,
    output reg  [23:0]  win_number,
    output reg  [11:0]  station_threshold,
    output reg  [11:0]  excess_inc,         // hits over two, 3 bits per station
    output reg  [3:0]   illegal_inc,
    output reg          window_done,        // the window's last slot has passed
    output reg          window_excess,
    output reg          window_illegal
);

    localparam [5:0] LAST_PHI  = 6'd35;
    localparam [4:0] LAST_SLOT = 5'd19;

    // STREAM DECODE
    reg [7:0] legal;
    reg [7:0] illegal;
    reg [3:0] illegal_count;
    integer   input_stream;

    always @* begin
        illegal_count = 4'd0;
        for (input_stream = 0; input_stream < 8; input_stream = input_stream + 1) begin
            legal[input_stream]   = hit_valid[input_stream] && (hit_data[32*input_stream+22 +: 6] <= LAST_PHI);
            illegal[input_stream] = hit_valid[input_stream] && (hit_data[32*input_stream+22 +: 6] > LAST_PHI);
            illegal_count = illegal_count + {3'd0, illegal[input_stream]};
        end
    end

    // LANE CHOICE
    reg  [3:0]  toggle;
    reg  [3:0]  next_toggle;
    reg  [7:0]  next_lane_valid;
    reg  [255:0] next_lane_data;
    reg  [11:0] next_excess;
    reg  [7:0]  selected;
    reg  [31:0] first_hit;
    reg  [31:0] second_hit;
    reg         first_found;
    reg         second_found;
    reg  [2:0]  excess_count;
    integer     station;
    integer     stream;

    always @* begin
        next_toggle     = toggle;
        next_lane_valid = 8'd0;
        next_lane_data  = 256'd0;
        next_excess     = 12'd0;
        for (station = 0; station < 4; station = station + 1) begin
            first_hit     = 32'd0;
            second_hit    = 32'd0;
            first_found   = 1'b0;
            second_found  = 1'b0;
            excess_count  = 3'd0;
            for (stream = 0; stream < 8; stream = stream + 1) begin
                selected[stream] = legal[stream] && (hit_data[32*stream+30 +: 2] == station[1:0]);
                if (selected[stream]) begin
                    if (!first_found) begin
                        first_found = 1'b1;
                        first_hit   = hit_data[32*stream +: 32];
                    end else if (!second_found) begin
                        second_found = 1'b1;
                        second_hit   = hit_data[32*stream +: 32];
                    end else begin
                        excess_count = excess_count + 3'd1;
                    end
                end
            end

            if (second_found) begin
                next_lane_valid[2*station +: 2] = 2'b11;
                next_lane_data[64*station +: 64] = {second_hit, first_hit};
            end else if (first_found) begin
                next_toggle[station] = ~toggle[station];
                if (toggle[station]) begin
                    next_lane_valid[2*station +: 2] = 2'b10;
                    next_lane_data[64*station +: 64] = {first_hit, 32'd0};
                end else begin
                    next_lane_valid[2*station +: 2] = 2'b01;
                    next_lane_data[64*station +: 64] = {32'd0, first_hit};
                end
            end

            next_excess[3*station +: 3] = excess_count;
        end
    end

    // ROUTER OUTPUT REGISTER
    // The window and threshold signals have one register per station, so
    // that each copy can be placed at its own partition.
    wire start_of_window = running && (slot == 5'd0);
    wire end_of_window   = running && (slot == LAST_SLOT);
    reg  last_slot;
    reg  excess_seen;
    reg  illegal_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle            <= 4'd0;
            lane_valid        <= 8'd0;
            win_start         <= 4'd0;
            win_number        <= 24'd0;
            station_threshold <= {4{3'd2}};
            excess_inc        <= 12'd0;
            illegal_inc       <= 4'd0;
        end else begin
            toggle            <= next_toggle;
            lane_valid        <= next_lane_valid;
            win_start         <= {4{start_of_window}};
            win_number        <= {4{window}};
            station_threshold <= {4{cfg_threshold}};
            excess_inc        <= next_excess;
            illegal_inc       <= illegal_count;
        end
    end

    // LANE DATA
    // The stations take a lane's data only with its valid bit, so each lane's
    // data register loads only with a hit and holds the last one otherwise.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire       data_clk;
            reg [31:0] data;

            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (next_lane_valid[lane]),
                .test_enable (test_enable),
                .gclk        (data_clk)
            );

            always @(posedge data_clk or negedge rst_n) begin
                if (!rst_n)
                    data <= 32'd0;
                else
                    data <= next_lane_data[32*lane +: 32];
            end

            assign lane_data[32*lane +: 32] = data;
        end
    endgenerate

    // WINDOW FLAGS
    // The flags are taken from the registered counts, one cycle after the
    // lanes, to keep the excess count off the path into the flags.
    wire any_excess  = |excess_inc;
    wire any_illegal = |illegal_inc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_slot      <= 1'b0;
            excess_seen    <= 1'b0;
            illegal_seen   <= 1'b0;
            window_done    <= 1'b0;
            window_excess  <= 1'b0;
            window_illegal <= 1'b0;
        end else begin
            last_slot   <= end_of_window;
            window_done <= last_slot;
            if (last_slot) begin
                excess_seen    <= 1'b0;
                illegal_seen   <= 1'b0;
                window_excess  <= excess_seen || any_excess;
                window_illegal <= illegal_seen || any_illegal;
            end else begin
                excess_seen  <= excess_seen || any_excess;
                illegal_seen <= illegal_seen || any_illegal;
            end
        end
    end

endmodule
