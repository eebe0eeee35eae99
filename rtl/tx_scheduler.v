// ======================================================================
// tx_scheduler.v    Slot scheduler with per-lane credit check
// ======================================================================

module tx_scheduler #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // far credits
    input  wire [LANES*12-1:0]  far_credit,
    input  wire                 credit_reset,

    // staging writes
    input  wire                 stage_write_valid,
    input  wire [2:0]           stage_write_lane,

    // slot requests from the flit builder
    input  wire                 slot_request,
    output wire                 slot_available,

    // pick, one cycle after the request
    output reg                  slot_pick_valid,
    output reg  [2:0]           slot_pick_lane
);

    // Lanes holding a staged beat and a far credit
    reg  [LANES-1:0] eligible;

    assign slot_available = |eligible;

    // ------------------------------------------------------------------
    // Priority pick
    // ------------------------------------------------------------------

    wire [LANES-1:0] request_mask = eligible & {LANES{slot_request}};
    wire [LANES-1:0] lower_pending;
    wire [LANES-1:0] pick = request_mask & ~lower_pending;

    assign lower_pending[0] = 1'b0;

    genvar lane;

    generate
        for (lane = 1; lane < LANES; lane = lane + 1) begin : g_lower
            assign lower_pending[lane] = lower_pending[lane-1] | request_mask[lane-1];
        end
    endgenerate

    reg [2:0] pick_lane;
    integer   index;

    always @(*) begin
        pick_lane = 3'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            if (pick[index]) begin
                pick_lane = pick_lane | index[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_pick_valid <= 1'b0;
        end else begin
            slot_pick_valid <= |request_mask;
        end
    end

    always @(posedge clk) begin
        slot_pick_lane <= pick_lane;
    end

    // ------------------------------------------------------------------
    // Per-lane counts
    // ------------------------------------------------------------------

    // Both outcomes of every lane are computed before the pick is known,
    // so that the pick only selects between them.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg  [4:0]  staged_count;
            reg  [11:0] sent_count;

            wire        write_hit  = stage_write_valid & (stage_write_lane == lane);
            wire [4:0]  count_idle = staged_count + {4'd0, write_hit};
            wire [4:0]  count_pick = count_idle - 5'd1;
            wire        beat_idle  = (count_idle != 5'd0);
            wire        beat_pick  = (count_pick != 5'd0);

            // Far count minus sent count, and the same less one
            wire [11:0] far_count   = far_credit[12*lane +: 12];
            wire [11:0] credit_idle = far_count - sent_count;
            wire [11:0] credit_pick = far_count + ~sent_count;
            wire        usable_idle = (credit_idle != 12'd0) & ~credit_idle[11];
            wire        usable_pick = (credit_pick != 12'd0) & ~credit_pick[11];

            always @(posedge clk) begin
                if (!rst_n) begin
                    staged_count <= 5'd0;
                end else if (pick[lane]) begin
                    staged_count <= count_pick;
                end else begin
                    staged_count <= count_idle;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || credit_reset) begin
                    sent_count <= 12'd0;
                end else if (pick[lane]) begin
                    sent_count <= sent_count + 12'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || credit_reset) begin
                    eligible[lane] <= 1'b0;
                end else if (pick[lane]) begin
                    eligible[lane] <= beat_pick & usable_pick;
                end else begin
                    eligible[lane] <= beat_idle & usable_idle;
                end
            end
        end
    endgenerate

endmodule
