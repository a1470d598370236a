// Replay of one accepted crossing from both hit lists, with a credited word queue.
module station_replay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // REQUEST
    input  wire        request,
    input  wire [5:0]  request_window,
    input  wire [2:0]  request_crossing,
    input  wire        credit,
    input  wire [5:0]  current_window,
    input  wire [4:0]  lookup_count0,      // count table entries of the requested region
    input  wire [4:0]  lookup_count1,

    // READ PORTS
    input  wire [1:0]  replay_slot,
    output wire [1:0]  issue,
    output wire [9:0]  issue_address0,
    output wire [9:0]  issue_address1,
    input  wire [1:0]  return_valid,
    input  wire [63:0] return_data,

    // OUTPUT
    output reg         replay_valid,
    output reg  [31:0] replay_data,
    output reg         replay_done,
    output reg         replay_truncated,
    output reg         replay_overflow
);

    reg        active;
    reg        truncated;
    reg        overflow;
    reg  [5:0] region;
    reg  [2:0] crossing;
    reg  [4:0] limit0;
    reg  [4:0] limit1;
    reg  [4:0] entry0;
    reg  [4:0] entry1;
    reg  [3:0] reserved;                  // queued words and reads in flight
    reg  [2:0] credits;

    // READ ISSUE
    // A read is issued only while the queue can take its word, so the
    // queue never overflows whatever the credits do.
    wire [5:0] age = current_window - region;
    wire       reads_done = (entry0 == limit0) && (entry1 == limit1);
    wire       guard = active && !truncated && !reads_done && (age == 6'd63);
    wire       reading = active && !truncated && !guard && !reads_done;
    wire       issue0 = reading && replay_slot[0] && (entry0 != limit0) && (reserved < 4'd8);
    wire       issue1 = reading && replay_slot[1] && (entry1 != limit1) && ((reserved + {3'd0, issue0}) < 4'd8);

    assign issue = {issue1, issue0};
    assign issue_address0 = {region, entry0[3:0]};
    assign issue_address1 = {region, entry1[3:0]};

    // WORD FILTER
    wire match0 = return_valid[0] && (return_data[21:19] == crossing);
    wire match1 = return_valid[1] && (return_data[53:51] == crossing);
    wire discard0 = return_valid[0] && !match0;
    wire discard1 = return_valid[1] && !match1;

    // QUEUE
    // Each entry has its own clock gate, so it needs no hold multiplexer.
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   queued;
    wire [255:0] queue;
    wire         dequeue = (queued != 4'd0) && (credits != 3'd0);
    wire [2:0]   second_pointer = write_pointer + {2'd0, match0};
    wire         finished = active && (reads_done || truncated) && (reserved == 4'd0);

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire        take0 = match0 && (write_pointer == entry);
            wire        take1 = match1 && (second_pointer == entry);
            wire        entry_clk;
            reg  [31:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take0 || take1),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    word <= 32'd0;
                else
                    word <= take0 ? return_data[31:0] : return_data[63:32];
            end

            assign queue[32*entry +: 32] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            queued <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, match0} + {2'd0, match1};
            read_pointer <= read_pointer + {2'd0, dequeue};
            queued <= queued + {3'd0, match0} + {3'd0, match1} - {3'd0, dequeue};
        end
    end

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            truncated <= 1'b0;
            overflow <= 1'b0;
            region <= 6'd0;
            crossing <= 3'd0;
            limit0 <= 5'd0;
            limit1 <= 5'd0;
            entry0 <= 5'd0;
            entry1 <= 5'd0;
            reserved <= 4'd0;
            credits <= 3'd4;
        end else begin
            if (request && !active) begin
                active <= 1'b1;
                truncated <= 1'b0;
                overflow <= (lookup_count0 == 5'd17) || (lookup_count1 == 5'd17);
                region <= request_window;
                crossing <= request_crossing;
                limit0 <= (lookup_count0 > 5'd16) ? 5'd16 : lookup_count0;
                limit1 <= (lookup_count1 > 5'd16) ? 5'd16 : lookup_count1;
                entry0 <= 5'd0;
                entry1 <= 5'd0;
            end else begin
                if (finished)
                    active <= 1'b0;
                if (guard)
                    truncated <= 1'b1;
                entry0 <= entry0 + {4'd0, issue0};
                entry1 <= entry1 + {4'd0, issue1};
            end
            reserved <= reserved + {3'd0, issue0} + {3'd0, issue1} - {3'd0, dequeue} - {3'd0, discard0} - {3'd0, discard1};
            credits <= credits - {2'd0, dequeue} + {2'd0, credit};
        end
    end

    // OUTPUT REGISTERS
    // The word is zero except in the cycle after a dequeue, so it loads only
    // for a dequeue and to clear it in the cycle after.
    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (dequeue || replay_valid),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_valid <= 1'b0;
            replay_done <= 1'b0;
            replay_truncated <= 1'b0;
            replay_overflow <= 1'b0;
        end else begin
            replay_valid <= dequeue;
            replay_done <= finished;
            replay_truncated <= finished && truncated;
            replay_overflow <= finished && overflow;
        end
    end

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            replay_data <= 32'd0;
        else
            replay_data <= dequeue ? queue[32*read_pointer +: 32] : 32'd0;
    end

endmodule
