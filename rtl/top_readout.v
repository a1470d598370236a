// Readout merge of the four stations' replay streams into events.
module top_readout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         head_valid,
    input  wire [33:0]  head_entry,
    input  wire         next_valid,       // a second event is queued
    input  wire [33:0]  next_entry,
    output reg          pop,              // head event ends this cycle
    output reg  [3:0]   replay_req,
    output reg  [23:0]  replay_window,
    output reg  [11:0]  replay_crossing,
    output wire [3:0]   replay_credit,
    input  wire [3:0]   replay_valid,
    input  wire [127:0] replay_data,
    input  wire [3:0]   replay_done,
    input  wire [3:0]   replay_truncated,
    input  wire [3:0]   replay_overflow,
    output reg          truncated_inc,
    output reg          ro_valid,
    output reg          ro_last,
    output reg  [31:0]  ro_data
);

    // HEAD ENTRY FIELDS
    wire [11:0] head_bx           = head_entry[33:22];
    wire [10:0] head_event        = head_entry[21:11];
    wire [5:0]  head_window       = head_entry[10:5];
    wire [2:0]  head_crossing     = head_entry[4:2];
    wire        head_out_of_range = head_entry[1];
    wire        head_dropped      = head_entry[0];

    wire [5:0]  next_window       = next_entry[10:5];
    wire [2:0]  next_crossing     = next_entry[4:2];
    wire        next_out_of_range = next_entry[1];

    // STATION BUFFERS
    reg  [3:0]   take;
    wire         event_end;
    wire [3:0]   word_ready;
    wire [127:0] word;
    wire [3:0]   done;
    wire [3:0]   truncated;
    wire [3:0]   overflow;

    genvar station;
    generate
        for (station = 0; station < 4; station = station + 1) begin : g_buffer
            top_replay_buffer u_buffer (
                .clk              (clk),
                .rst_n            (rst_n),
                .test_enable      (test_enable),
                .replay_valid     (replay_valid[station]),
                .replay_data      (replay_data[32*station +: 32]),
                .replay_done      (replay_done[station]),
                .replay_truncated (replay_truncated[station]),
                .replay_overflow  (replay_overflow[station]),
                .take             (take[station]),
                .event_end        (event_end),
                .replay_credit    (replay_credit[station]),
                .word_ready       (word_ready[station]),
                .word             (word[32*station +: 32]),
                .done             (done[station]),
                .truncated        (truncated[station]),
                .overflow         (overflow[station])
            );
        end
    endgenerate

    // ROUND ROBIN CHOICE
    reg  [1:0] turn;
    integer    index;
    reg  [1:0] chosen;
    reg        chosen_valid;
    reg  [1:0] candidate;
    integer    offset;

    always @* begin
        chosen       = 2'd0;
        chosen_valid = 1'b0;
        for (offset = 3; offset >= 0; offset = offset - 1) begin
            candidate = turn + offset[1:0];
            if (word_ready[candidate]) begin
                chosen       = candidate;
                chosen_valid = 1'b1;
            end
        end
    end

    // EVENT STATE
    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] STREAM  = 2'd1;
    localparam [1:0] TRAILER = 2'd2;

    // A station's done pulse closes the streamed event's words in its buffer
    // (word_ready then falls once they are taken). A station that is done may
    // be asked for the next queued event at once, so that its reads overlap
    // the end of the streamed event; a done pulse that arrives while the
    // station's bit of the streamed event is set, or outside STREAM, belongs
    // to that next event and is kept until its header.
    reg  [1:0] state;
    reg  [3:0] stations_done;
    reg  [3:0] stations_truncated;
    reg  [3:0] stations_overflow;
    reg  [3:0] prefetched;
    reg  [3:0] next_done;
    reg  [3:0] next_truncated;
    reg  [3:0] next_overflow;
    reg  [7:0] word_count;
    wire       replay_finished = (&stations_done) && !(|word_ready);
    wire       send_header     = (state == IDLE) && head_valid;
    wire       send_word       = (state == STREAM) && chosen_valid;
    wire       send_trailer    = (state == TRAILER) || ((state == STREAM) && !chosen_valid && replay_finished);
    wire       event_truncated = |stations_truncated;
    wire [3:0] done_streamed   = (state == STREAM) ? (done & ~stations_done) : 4'd0;
    wire [3:0] done_next       = done & ~done_streamed;
    wire [3:0] prefetch        = ((state == STREAM) && next_valid && !next_out_of_range)
                               ? (stations_done & ~prefetched) : 4'd0;

    assign event_end = (state == STREAM) && send_trailer;

    wire [31:0] header  = {head_bx, head_event, head_window, head_crossing};
    wire [31:0] trailer = {head_out_of_range, event_truncated, head_dropped, stations_overflow,
                           head_crossing, head_event, 3'd0, word_count};

    always @* begin
        take = 4'd0;
        if (send_word)
            take[chosen] = 1'b1;
        pop = send_trailer;
    end

    // The replay request has one register per station, so that each copy can
    // be placed at its own partition.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            stations_done      <= 4'd0;
            stations_truncated <= 4'd0;
            stations_overflow  <= 4'd0;
            prefetched         <= 4'd0;
            next_done          <= 4'd0;
            next_truncated     <= 4'd0;
            next_overflow      <= 4'd0;
            word_count         <= 8'd0;
            turn               <= 2'd0;
            replay_req         <= 4'd0;
            replay_window      <= 24'd0;
            replay_crossing    <= 12'd0;
            truncated_inc      <= 1'b0;
            ro_valid           <= 1'b0;
            ro_last            <= 1'b0;
            ro_data            <= 32'd0;
        end else begin
            replay_req    <= 4'd0;
            truncated_inc <= send_trailer && event_truncated;
            ro_valid      <= send_header || send_word || send_trailer;
            ro_last       <= send_trailer;

            if (send_header)
                ro_data <= header;
            else if (send_word)
                ro_data <= word[32*chosen +: 32];
            else if (send_trailer)
                ro_data <= trailer;
            else
                ro_data <= 32'd0;

            if (send_header) begin
                stations_done      <= next_done | done;
                stations_truncated <= next_truncated | truncated;
                stations_overflow  <= next_overflow | overflow;
                next_done          <= 4'd0;
                next_truncated     <= 4'd0;
                next_overflow      <= 4'd0;
                word_count         <= 8'd0;
            end else begin
                stations_done      <= stations_done | done_streamed;
                stations_truncated <= stations_truncated | (truncated & done_streamed);
                stations_overflow  <= stations_overflow | (overflow & done_streamed);
                next_done          <= next_done | done_next;
                next_truncated     <= next_truncated | (truncated & done_next);
                next_overflow      <= next_overflow | (overflow & done_next);
            end

            if (send_word) begin
                word_count <= word_count + 8'd1;
                turn       <= chosen + 2'd1;
            end

            // A station asked ahead is not asked again at the header.
            if (send_header) begin
                prefetched <= 4'd0;
                if (head_out_of_range) begin
                    state <= TRAILER;
                end else begin
                    state      <= STREAM;
                    replay_req <= ~prefetched;
                end
            end else if (send_trailer) begin
                state <= IDLE;
            end else begin
                prefetched <= prefetched | prefetch;
                replay_req <= prefetch;
            end

            for (index = 0; index < 4; index = index + 1) begin
                if (send_header && !head_out_of_range && !prefetched[index]) begin
                    replay_window[6*index +: 6]   <= head_window;
                    replay_crossing[3*index +: 3] <= head_crossing;
                end else if (!send_header && !send_trailer && prefetch[index]) begin
                    replay_window[6*index +: 6]   <= next_window;
                    replay_crossing[3*index +: 3] <= next_crossing;
                end
            end
        end
    end

endmodule
