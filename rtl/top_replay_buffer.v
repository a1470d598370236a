// Landing register and four-word credit buffer for one station's replay words.
module top_replay_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        replay_valid,
    input  wire [31:0] replay_data,
    input  wire        replay_done,
    input  wire        replay_truncated,
    input  wire        replay_overflow,
    input  wire        take,
    input  wire        event_end,         // the readout's event ends this cycle
    output reg         replay_credit,
    output wire        word_ready,        // a word of the streamed event is buffered
    output wire [31:0] word,
    output reg         done,
    output reg         truncated,
    output reg         overflow
);

    // LANDING REGISTER
    reg        landed_valid;
    reg [31:0] landed_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landed_valid <= 1'b0;
            landed_data  <= 32'd0;
            done         <= 1'b0;
            truncated    <= 1'b0;
            overflow     <= 1'b0;
        end else begin
            landed_valid <= replay_valid;
            landed_data  <= replay_data;
            done         <= replay_done;
            truncated    <= replay_done && replay_truncated;
            overflow     <= replay_done && replay_overflow;
        end
    end

    // CREDIT BUFFER
    // The station never holds more than four uncredited words, so a word in
    // the landing register always finds a free entry.
    //
    // EVENT TAGS
    // The readout may request the next event from the station while the last
    // words of the streamed one are still here, so each entry carries the
    // parity of its event. The landing parity turns with the station's done,
    // which lands after the event's last word and before the next event's
    // first; the streamed parity turns at the end of each replayed event.
    // Only words of the streamed event are offered to the readout.
    wire [127:0] entries;
    reg  [1:0]   read_pointer;
    reg  [1:0]   write_pointer;
    reg  [2:0]   count;
    reg  [3:0]   tag;
    reg          land_parity;
    reg          stream_parity;
    wire         pop = take && word_ready;
    wire [3:0]   entry_clk;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_entry
            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (landed_valid && write_pointer == position),
                .test_enable (test_enable),
                .gclk        (entry_clk[position])
            );

            reg [31:0] stored;

            always @(posedge entry_clk[position] or negedge rst_n) begin
                if (!rst_n)
                    stored <= 32'd0;
                else
                    stored <= landed_data;
            end

            assign entries[32*position +: 32] = stored;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            count         <= 3'd0;
            replay_credit <= 1'b0;
            tag           <= 4'd0;
            land_parity   <= 1'b0;
            stream_parity <= 1'b0;
        end else begin
            replay_credit <= pop;
            land_parity   <= land_parity ^ done;
            stream_parity <= stream_parity ^ event_end;
            if (landed_valid) begin
                write_pointer      <= write_pointer + 2'd1;
                tag[write_pointer] <= land_parity;
            end
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            if (landed_valid && !pop)
                count <= count + 3'd1;
            else if (pop && !landed_valid)
                count <= count - 3'd1;
        end
    end

    assign word_ready = (count != 3'd0) && (tag[read_pointer] == stream_parity);
    assign word       = entries[32*read_pointer +: 32];

    // A landing word always finds a free entry. The check starts at the first
    // reset, because a random start state can break it before then. Nothing
    // but the assertion reads checking, so synthesis keeps no flop for it.
    reg checking;

    initial checking = 1'b0;

    always @(negedge rst_n)
        checking <= 1'b1;

    always @(posedge clk) begin
        if (checking && landed_valid)
            assert (count != 3'd4 || pop);
    end

endmodule
