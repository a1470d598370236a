// Eta-phi occupancy map with saturating cell counts, accumulated and then held for the sweep.
module station_occupancy (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        hit_first,       // the input register holds slot 0 of a window
    input  wire [1:0]  hit_valid,
    input  wire [3:0]  hit_eta,         // lane k at bits 2k+1:2k
    input  wire [11:0] hit_phi,         // lane k at bits 6k+5:6k
    input  wire [1:0]  hit_unstored,
    input  wire [4:0]  sweep_pair,
    output reg  [23:0] pair_count,      // cell i of the pair at bits 3i+2:3i
    output reg  [7:0]  pair_unstored
);

    localparam CELLS = 144;

    wire [4*CELLS-1:0] window_state;    // cell i: unstored at 4i+3, count at 4i+2:4i
    reg  [4*CELLS-1:32] sweep_state;    // pairs 1 to 17

    // HIT DECODE
    reg [3:0]  eta_hot [0:1];
    reg [35:0] phi_hot [0:1];
    integer lane;
    integer index;

    always @(*) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            eta_hot[lane] = 4'd0;
            phi_hot[lane] = 36'd0;
            for (index = 0; index < 4; index = index + 1)
                eta_hot[lane][index] = hit_valid[lane] && (hit_eta[2*lane +: 2] == index[1:0]);
            for (index = 0; index < 36; index = index + 1)
                phi_hot[lane][index] = hit_phi[6*lane +: 6] == index[5:0];
        end
    end

    // WINDOW BUFFER
    // Each pair of columns has its own clock gate, opened by a hit in the pair
    // or by the window start that clears it, so untouched cells need no hold logic.
    genvar pair;
    genvar position;
    generate
        for (pair = 0; pair < 18; pair = pair + 1) begin : g_pair
            wire pair_hit = (hit_valid[0] && (hit_phi[5:1] == pair)) || (hit_valid[1] && (hit_phi[11:7] == pair));
            wire pair_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (pair_hit || hit_first),
                .test_enable (scan_en),
                .gclk        (pair_clk)
            );

            for (position = 0; position < 8; position = position + 1) begin : g_cell
                localparam integer CELL = 8 * pair + position;
                reg  [2:0] count;
                reg        unstored;
                wire       hit0 = eta_hot[0][CELL % 4] && phi_hot[0][CELL / 4];
                wire       hit1 = eta_hot[1][CELL % 4] && phi_hot[1][CELL / 4];
                wire [2:0] base = hit_first ? 3'd0 : count;
                wire [3:0] sum = {1'b0, base} + {3'b000, hit0} + {3'b000, hit1};

                always @(posedge pair_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        count <= 3'd0;
                        unstored <= 1'b0;
                    end else begin
                        count <= sum[3] ? 3'd7 : sum[2:0];
                        unstored <= (unstored && !hit_first) || (hit0 && hit_unstored[0]) || (hit1 && hit_unstored[1]);
                    end
                end

                assign window_state[4*CELL +: 4] = {unstored, count};
            end
        end
    endgenerate

    // SWEEP BUFFER
    // The finished window moves here at the start of the next one, while the
    // window buffer restarts from the new window's first hits.
    wire sweep_clk;

    clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (hit_first),
        .test_enable (scan_en),
        .gclk        (sweep_clk)
    );

    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n)
            sweep_state <= {(4*CELLS-32){1'b0}};
        else
            sweep_state <= window_state[4*CELLS-1:32];
    end

    // SWEEP READ
    // Pair 0 is read in the cycle of the move, so it comes from the window buffer.
    reg [31:0] pair_state;
    integer read_pair;
    integer read_cell;

    always @(*) begin
        pair_state = 32'd0;
        if (hit_first)
            pair_state = window_state[31:0];
        else
            for (read_pair = 1; read_pair < 18; read_pair = read_pair + 1)
                if (sweep_pair == read_pair[4:0])
                    pair_state = sweep_state[32*read_pair +: 32];
        for (read_cell = 0; read_cell < 8; read_cell = read_cell + 1) begin
            pair_count[3*read_cell +: 3] = pair_state[4*read_cell +: 3];
            pair_unstored[read_cell] = pair_state[4*read_cell + 3];
        end
    end

endmodule
