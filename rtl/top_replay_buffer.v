// Landing register and four-word credit buffer for one station's replay words.
module top_replay_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        replay_valid,
    input  wire [31:0] replay_data,
    input  wire        replay_done,
    input  wire        replay_truncated,
    input  wire        replay_overflow,
    input  wire        take,
    output reg         replay_credit,
    output wire        word_ready,
    output wire [31:0] word,
    output wire        busy,              // a word is landing or buffered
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
    reg [31:0] entry [0:3];
    reg [1:0]  read_pointer;
    reg [1:0]  write_pointer;
    reg [2:0]  count;
    wire       pop = take && (count != 3'd0);
    integer    index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 4; index = index + 1)
                entry[index] <= 32'd0;
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            count         <= 3'd0;
            replay_credit <= 1'b0;
        end else begin
            replay_credit <= pop;
            if (landed_valid) begin
                entry[write_pointer] <= landed_data;
                write_pointer        <= write_pointer + 2'd1;
            end
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            if (landed_valid && !pop)
                count <= count + 3'd1;
            else if (pop && !landed_valid)
                count <= count - 3'd1;
            if (landed_valid)
                assert (count != 3'd4 || pop);
        end
    end

    assign word_ready = (count != 3'd0);
    assign word       = entry[read_pointer];
    assign busy       = landed_valid || word_ready;

endmodule
