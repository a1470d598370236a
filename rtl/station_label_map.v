// Double-buffered cell label map, written by the sweep and read by the totals.
module station_label_map #(
    parameter LABEL_BITS = 3
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    write_enable,
    input  wire                    window_done,    // the sweep has written its last pair
    input  wire [4:0]              write_pair,
    input  wire [7:0]              write_valid,
    input  wire [8*LABEL_BITS-1:0] write_label,
    input  wire [3:0]              read_eta,       // lane k at bits 2k+1:2k
    input  wire [11:0]             read_phi,       // lane k at bits 6k+5:6k
    output reg  [1:0]              read_valid,
    output reg  [2*LABEL_BITS-1:0] read_label
);

    localparam CELLS = 144;
    localparam WIDTH = LABEL_BITS + 1;

    wire [WIDTH*CELLS-1:0] write_buffer;    // cell i: valid, then label
    reg  [WIDTH*CELLS-1:0] read_buffer;

    // WRITE BUFFER
    // Each pair of columns has its own clock gate and takes all eight labels
    // of the pair at once, so the entries need no hold multiplexer.
    reg [8*WIDTH-1:0] write_entry;
    integer           position;

    always @(*) begin
        for (position = 0; position < 8; position = position + 1)
            write_entry[WIDTH*position +: WIDTH] = {write_valid[position], write_label[LABEL_BITS*position +: LABEL_BITS]};
    end

    genvar pair;
    generate
        for (pair = 0; pair < 18; pair = pair + 1) begin : g_pair
            wire              pair_clk;
            reg [8*WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable && (write_pair == pair)),
                .test_enable (scan_en),
                .gclk        (pair_clk)
            );

            always @(posedge pair_clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= {(8*WIDTH){1'b0}};
                else
                    entry <= write_entry;
            end

            assign write_buffer[8*WIDTH*pair +: 8*WIDTH] = entry;
        end
    endgenerate

    // READ BUFFER
    // The labels of a window move here once the sweep is done, after the last
    // lookup of the window before and before the first lookup of this one.
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (window_done),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read_buffer <= {(WIDTH*CELLS){1'b0}};
        else
            read_buffer <= write_buffer;
    end

    // LOOKUP
    reg  [4*WIDTH-1:0]     column_entry;
    reg  [WIDTH-1:0]       cell_entry;
    integer                lane;
    integer                column;
    integer                row;

    always @(*) begin
        read_valid = 2'd0;
        read_label = {(2*LABEL_BITS){1'b0}};
        for (lane = 0; lane < 2; lane = lane + 1) begin
            column_entry = {(4*WIDTH){1'b0}};
            for (column = 0; column < 36; column = column + 1)
                if (read_phi[6*lane +: 6] == column[5:0])
                    column_entry = read_buffer[4*WIDTH*column +: 4*WIDTH];
            cell_entry = {WIDTH{1'b0}};
            for (row = 0; row < 4; row = row + 1)
                if (read_eta[2*lane +: 2] == row[1:0])
                    cell_entry = column_entry[WIDTH*row +: WIDTH];
            read_valid[lane] = cell_entry[WIDTH-1];
            read_label[LABEL_BITS*lane +: LABEL_BITS] = cell_entry[LABEL_BITS-1:0];
        end
    end

endmodule
