// Level-1 accept decoder and the four-entry accept queue.
module top_accept (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        l1a_valid,
    input  wire [11:0] l1a_bx,
    input  wire [2:0]  crossing,
    input  wire [11:0] bunch,
    input  wire [5:0]  window,
    input  wire [5:0]  window_count,
    input  wire [5:0]  cfg_latency,
    input  wire        pop,
    output wire        head_valid,
    output wire [33:0] head_entry,      // bx, event, window, crossing, out of range, dropped
    output wire        next_valid,      // the entry after the head, which the readout may request ahead
    output wire [33:0] next_entry,
    output reg         drop_inc,
    output reg         out_of_range_inc
);

    localparam [12:0] ORBIT = 13'd3564;

    // LANDING
    // The accept is sampled at the west pins and lands here, in the east
    // strip, before any logic. The frame and the latency of its sampling
    // cycle are taken at the same edge, so the decode is that of the sample.
    reg         landed_valid;
    reg  [11:0] landed_bx;
    reg  [2:0]  landed_crossing;
    reg  [11:0] landed_bunch;
    reg  [5:0]  landed_window;
    reg  [5:0]  landed_window_count;
    reg  [5:0]  landed_oldest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landed_valid        <= 1'b0;
            landed_bx           <= 12'd0;
            landed_crossing     <= 3'd0;
            landed_bunch        <= 12'd0;
            landed_window       <= 6'd0;
            landed_window_count <= 6'd0;
            landed_oldest       <= 6'd0;
        end else begin
            landed_valid        <= l1a_valid;
            landed_bx           <= l1a_bx;
            landed_crossing     <= crossing;
            landed_bunch        <= bunch;
            landed_window       <= window;
            landed_window_count <= window_count;
            landed_oldest       <= cfg_latency + 6'd4;
        end
    end

    // AGE IN CROSSINGS
    // An l1a_bx of 3564 or more can need two orbits added, and still gives
    // the header fields of its out-of-range event.
    wire [12:0] bunch_difference = {1'b0, landed_bunch} - {1'b0, landed_bx};
    wire [12:0] one_orbit        = bunch_difference + ORBIT;
    wire [11:0] two_orbits       = one_orbit[11:0] + ORBIT[11:0];
    reg  [11:0] age_crossings;

    always @* begin
        if (!bunch_difference[12])
            age_crossings = bunch_difference[11:0];
        else if (!one_orbit[12])
            age_crossings = one_orbit[11:0];
        else
            age_crossings = two_orbits[11:0];
    end

    reg         decode_valid;
    reg  [11:0] decode_bx;
    reg         decode_bx_legal;
    reg  [11:0] decode_age;
    reg  [2:0]  decode_crossing;
    reg  [5:0]  decode_window;
    reg  [5:0]  decode_window_count;
    reg  [5:0]  decode_oldest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_valid        <= 1'b0;
            decode_bx           <= 12'd0;
            decode_bx_legal     <= 1'b0;
            decode_age          <= 12'd0;
            decode_crossing     <= 3'd0;
            decode_window       <= 6'd0;
            decode_window_count <= 6'd0;
            decode_oldest       <= 6'd0;
        end else begin
            decode_valid        <= landed_valid;
            decode_bx           <= landed_bx;
            decode_bx_legal     <= (landed_bx < ORBIT[11:0]);
            decode_age          <= age_crossings;
            decode_crossing     <= landed_crossing;
            decode_window       <= landed_window;
            decode_window_count <= landed_window_count;
            decode_oldest       <= landed_oldest;
        end
    end

    // AGE IN WINDOWS
    // ceil((a - x) / 8) is (a - x + 7) / 8, and a - x + 7 is never negative.
    // (x - a) mod 8 is the complement of the low bits of a - x + 7.
    wire [12:0] age_offset      = {1'b0, decode_age} - {10'd0, decode_crossing} + 13'd7;
    wire [9:0]  age_windows     = age_offset[12:3];
    wire [2:0]  target_crossing = ~age_offset[2:0];
    wire [5:0]  target_window   = decode_window - age_windows[5:0];
    wire        served          = decode_bx_legal
                               && (age_windows >= 10'd2)
                               && (age_windows <= {4'd0, decode_oldest})
                               && (age_windows <= {4'd0, decode_window_count});

    // EVENT NUMBER
    reg [10:0] event_number;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            event_number <= 11'd0;
        else if (decode_valid)
            event_number <= event_number + 11'd1;
    end

    // QUEUE
    wire [135:0] entries;       // four entries of 34 bits
    reg  [1:0]   head;
    reg  [1:0]   tail;
    reg  [2:0]   count;
    reg          drop_pending;
    wire         full  = (count == 3'd4);
    wire         push  = decode_valid && !full;
    wire         drop  = decode_valid && full;
    wire         take  = pop && (count != 3'd0);
    wire [33:0]  entry = {decode_bx, event_number, target_window, target_crossing, !served, drop_pending};
    wire [3:0]   entry_clk;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_entry
            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push && tail == position),
                .test_enable (test_enable),
                .gclk        (entry_clk[position])
            );

            reg [33:0] stored;

            always @(posedge entry_clk[position] or negedge rst_n) begin
                if (!rst_n)
                    stored <= 34'd0;
                else
                    stored <= entry;
            end

            assign entries[34*position +: 34] = stored;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head             <= 2'd0;
            tail             <= 2'd0;
            count            <= 3'd0;
            drop_pending     <= 1'b0;
            drop_inc         <= 1'b0;
            out_of_range_inc <= 1'b0;
        end else begin
            drop_inc         <= drop;
            out_of_range_inc <= push && !served;
            if (push) begin
                tail         <= tail + 2'd1;
                drop_pending <= 1'b0;
            end else if (drop) begin
                drop_pending <= 1'b1;
            end
            if (take)
                head <= head + 2'd1;
            if (push && !take)
                count <= count + 3'd1;
            else if (take && !push)
                count <= count - 3'd1;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_entry = entries[34*head +: 34];
    wire [1:0] next_head = head + 2'd1;

    assign next_valid = (count > 3'd1);
    assign next_entry = entries[34*next_head +: 34];

endmodule
