// Window frame timer aligned with the input register.
module top_window_timer #(
    parameter WINDOW_BITS = 16,
    parameter BUNCHES     = 1        // 0 leaves out crossing, bunch and window_count
) (
    input  wire                   clk,
    input  wire                   rst_n,
    output reg                    running,       // slot and window hold valid values
    output reg  [4:0]             slot,
    output wire [2:0]             crossing,
    output reg  [WINDOW_BITS-1:0] window,
    output wire [5:0]             window_count,  // window number, saturating at 63
    output wire [11:0]            bunch
);

    localparam [4:0]  LAST_SLOT  = 5'd19;
    localparam [11:0] LAST_BUNCH = 12'd3563;

    // floor(2s / 5) steps up at slots 3, 5, 8, 10, 13, 15 and 18
    function automatic [2:0] crossing_of;
        input [4:0] slot_number;
        begin
            crossing_of = {2'd0, slot_number >= 5'd3}  + {2'd0, slot_number >= 5'd5}
                        + {2'd0, slot_number >= 5'd8}  + {2'd0, slot_number >= 5'd10}
                        + {2'd0, slot_number >= 5'd13} + {2'd0, slot_number >= 5'd15}
                        + {2'd0, slot_number >= 5'd18};
        end
    endfunction

    // NEXT SLOT
    wire       last_slot = (slot == LAST_SLOT);
    wire [4:0] next_slot = last_slot ? 5'd0 : slot + 5'd1;

    // The first edge out of reset loads slot 0 of window 0 into the input
    // register, so the timer holds its reset state for that edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot    <= 5'd0;
            window  <= {WINDOW_BITS{1'b0}};
        end else begin
            running <= 1'b1;
            if (running) begin
                slot <= next_slot;
                if (last_slot)
                    window <= window + {{(WINDOW_BITS-1){1'b0}}, 1'b1};
            end
        end
    end

    // CROSSINGS AND BUNCHES
    generate
        if (BUNCHES) begin : g_bunches
            reg  [2:0]  crossing_count;
            reg  [5:0]  windows_seen;
            reg  [11:0] bunch_count;
            wire [2:0]  next_crossing = crossing_of(next_slot);
            wire        crossing_step = (next_crossing != crossing_count);
            wire [11:0] next_bunch    = (bunch_count == LAST_BUNCH) ? 12'd0 : bunch_count + 12'd1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    crossing_count <= 3'd0;
                    windows_seen   <= 6'd0;
                    bunch_count    <= 12'd0;
                end else if (running) begin
                    crossing_count <= next_crossing;
                    if (crossing_step)
                        bunch_count <= next_bunch;
                    if (last_slot && windows_seen != 6'd63)
                        windows_seen <= windows_seen + 6'd1;
                end
            end

            assign crossing     = crossing_count;
            assign window_count = windows_seen;
            assign bunch        = bunch_count;
        end else begin : g_frame_only
            assign crossing     = 3'd0;
            assign window_count = 6'd0;
            assign bunch        = 12'd0;
        end
    endgenerate

endmodule
