// Readout merge of the four stations' replay streams into events.
module top_readout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         head_valid,
    input  wire [33:0]  head_entry,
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

    // STATION BUFFERS
    reg  [3:0]   take;
    wire [3:0]   word_ready;
    wire [127:0] word;
    wire [3:0]   busy;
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
                .replay_credit    (replay_credit[station]),
                .word_ready       (word_ready[station]),
                .word             (word[32*station +: 32]),
                .busy             (busy[station]),
                .done             (done[station]),
                .truncated        (truncated[station]),
                .overflow         (overflow[station])
            );
        end
    endgenerate

    // ROUND ROBIN CHOICE
    reg  [1:0] turn;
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

    reg  [1:0] state;
    reg  [3:0] stations_done;
    reg  [3:0] stations_truncated;
    reg  [3:0] stations_overflow;
    reg  [7:0] word_count;
    wire       replay_finished = (&stations_done) && !(|busy);
    wire       send_header     = (state == IDLE) && head_valid;
    wire       send_word       = (state == STREAM) && chosen_valid;
    wire       send_trailer    = (state == TRAILER) || ((state == STREAM) && !chosen_valid && replay_finished);
    wire       event_truncated = |stations_truncated;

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
                stations_done      <= 4'd0;
                stations_truncated <= 4'd0;
                stations_overflow  <= 4'd0;
                word_count         <= 8'd0;
            end else begin
                stations_done      <= stations_done | done;
                stations_truncated <= stations_truncated | truncated;
                stations_overflow  <= stations_overflow | overflow;
            end

            if (send_word) begin
                word_count <= word_count + 8'd1;
                turn       <= chosen + 2'd1;
            end

            if (send_header) begin
                if (head_out_of_range) begin
                    state <= TRAILER;
                end else begin
                    state           <= STREAM;
                    replay_req      <= 4'hF;
                    replay_window   <= {4{head_window}};
                    replay_crossing <= {4{head_crossing}};
                end
            end else if (send_trailer) begin
                state <= IDLE;
            end
        end
    end

endmodule
