// Dense flags and in-pair components of one column pair, a cycle ahead of labeling.
module station_pair_links (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,             // pair 0 of a window
    input  wire [4:0]  pair,
    input  wire [2:0]  cfg_threshold,
    input  wire [23:0] cell_count,        // cell i = 4 * (column - 2 * pair) + eta
    input  wire [7:0]  cell_unstored,
    output reg  [7:0]  dense,
    output wire [7:0]  in_second,         // dense cell of the second component
    output reg         first_present,
    output reg         second_present,
    output reg  [3:0]  first_touch,       // rows of the previous column that it touches
    output wire [3:0]  second_touch,
    output reg  [3:0]  first_rows,
    output reg  [3:0]  second_rows,
    output wire [5:0]  first_lo,
    output wire [5:0]  first_hi,
    output wire [5:0]  second_lo,
    output wire [5:0]  second_hi,
    output reg         first_unstored,
    output reg         second_unstored
);

    // THRESHOLD
    // A window uses the threshold held when its sweep starts.
    reg  [2:0] window_threshold;
    wire [2:0] threshold = start ? cfg_threshold : window_threshold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_threshold <= 3'd2;
        else if (start)
            window_threshold <= cfg_threshold;
    end

    // DENSE CELLS AND ROW RUNS
    // Every two dense cells in adjacent or equal rows of a pair touch, so a
    // component is a run of occupied rows and a pair holds at most two.
    reg [7:0] dense_now;
    reg [3:0] used;
    reg [3:0] low_rows;
    reg [3:0] high_rows;
    reg       low_closed;
    integer   position;
    integer   row;

    always @(*) begin
        for (position = 0; position < 8; position = position + 1)
            dense_now[position] = cell_count[3*position +: 3] >= threshold;
        used = dense_now[3:0] | dense_now[7:4];
        low_rows = 4'd0;
        low_closed = 1'b0;
        for (row = 0; row < 4; row = row + 1) begin
            if (used[row] && !low_closed)
                low_rows[row] = 1'b1;
            else if (low_rows != 4'd0)
                low_closed = 1'b1;
        end
        high_rows = used & ~low_rows;
    end

    // COMPONENT ORDER
    // Components are ordered by their lowest cell index, so a high run with a
    // cell in the even column comes first when the low run has none there.
    wire       swap = ((dense_now[3:0] & low_rows) == 4'd0) && ((dense_now[3:0] & high_rows) != 4'd0);
    wire [3:0] rows_a = swap ? high_rows : low_rows;
    wire [3:0] rows_b = swap ? low_rows : high_rows;
    wire [3:0] even_a = dense_now[3:0] & rows_a;
    wire [3:0] even_b = dense_now[3:0] & rows_b;
    wire [3:0] odd_a = dense_now[7:4] & rows_a;
    wire [3:0] odd_b = dense_now[7:4] & rows_b;
    reg  [4:0] links_pair;
    reg        first_lo_odd;
    reg        first_hi_odd;
    reg        second_lo_odd;
    reg        second_hi_odd;

    assign first_lo = {links_pair, first_lo_odd};
    assign first_hi = {links_pair, first_hi_odd};
    assign second_lo = {links_pair, second_lo_odd};
    assign second_hi = {links_pair, second_hi_odd};

    // REGISTERS
    // The second component never holds row 0 or 1 of the even column, so
    // only the bits of the second component that can change are registered.
    reg [7:2] second_cells;
    reg       second_touch_high;            // rows 2 and 3 of the previous column

    assign in_second = {second_cells, 2'b00};
    assign second_touch = {second_touch_high, second_touch_high, second_cells[2], 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dense <= 8'd0;
            second_cells <= 6'd0;
            first_present <= 1'b0;
            second_present <= 1'b0;
            first_touch <= 4'd0;
            second_touch_high <= 1'b0;
            first_rows <= 4'd0;
            second_rows <= 4'd0;
            links_pair <= 5'd0;
            first_lo_odd <= 1'b0;
            first_hi_odd <= 1'b0;
            second_lo_odd <= 1'b0;
            second_hi_odd <= 1'b0;
            first_unstored <= 1'b0;
            second_unstored <= 1'b0;
        end else begin
            dense <= dense_now;
            second_cells <= dense_now[7:2] & {rows_b, rows_b[3:2]};
            first_present <= rows_a != 4'd0;
            second_present <= rows_b != 4'd0;
            first_touch <= even_a | {even_a[2:0], 1'b0} | {1'b0, even_a[3:1]};
            second_touch_high <= even_b[3:2] != 2'b00;
            first_rows <= rows_a;
            second_rows <= rows_b;
            links_pair <= pair;
            first_lo_odd <= even_a == 4'd0;
            first_hi_odd <= odd_a != 4'd0;
            second_lo_odd <= even_b == 4'd0;
            second_hi_odd <= odd_b != 4'd0;
            first_unstored <= ((cell_unstored & dense_now & {rows_a, rows_a}) != 8'd0);
            second_unstored <= ((cell_unstored & dense_now & {rows_b, rows_b}) != 8'd0);
        end
    end

endmodule
