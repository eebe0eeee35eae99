// ======================================================================
// tx_ingress.v    Switch transmit port flops and staging credits
// ======================================================================

module tx_ingress #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // switch transmit port
    input  wire                 sw_tx_valid,
    input  wire [2:0]           sw_tx_lane,
    input  wire [255:0]         sw_tx_data,
    output reg                  sw_tx_ready,
    output reg                  sw_tx_credit_valid,
    output reg  [2:0]           sw_tx_credit_lane,

    // switch link state and loopback
    input  wire                 switch_ready,
    input  wire                 loopback,
    output wire                 loop_valid,
    output wire [2:0]           loop_lane,
    output wire [255:0]         loop_data,

    // staging
    output wire                 stage_write_valid,
    output wire [2:0]           stage_write_lane,
    output wire [255:0]         stage_write_data,
    input  wire                 slot_pick_valid,
    input  wire [2:0]           slot_pick_lane,
    input  wire [LANES*5-1:0]   stage_occupancy
);

    // ------------------------------------------------------------------
    // Port flops
    // ------------------------------------------------------------------

    reg         port_valid;
    reg [2:0]   port_lane;
    reg [255:0] port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= sw_tx_valid;
        end
    end

    always @(posedge clk) begin
        port_lane <= sw_tx_lane;
        port_data <= sw_tx_data;
    end

    // ------------------------------------------------------------------
    // Switch link state
    // ------------------------------------------------------------------

    reg link_was_up;

    wire link_up    = sw_tx_ready & switch_ready;
    wire link_start = link_up & ~link_was_up;

    always @(posedge clk) begin
        if (!rst_n) begin
            sw_tx_ready <= 1'b0;
            link_was_up <= 1'b0;
        end else begin
            sw_tx_ready <= 1'b1;
            link_was_up <= link_up;
        end
    end

    // ------------------------------------------------------------------
    // Staging writes and loopback
    // ------------------------------------------------------------------

    wire accept = port_valid & link_up & ({29'd0, port_lane} < LANES);

    // Beats are looped from the third cycle in which loopback is set. The
    // drain stops asking the pool for slots in the cycle after it sees
    // loopback, and a slot asked for before reaches sw_rx two cycles
    // after the request, so a looped beat never meets a slot read from
    // the pool. A beat accepted in the first two cycles of the bit is
    // staged, as before the bit was set. Clearing the bit stops the loop
    // in the same cycle, and the drain's first read after it reaches
    // sw_rx two cycles later.
    reg [1:0] loopback_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            loopback_held <= 2'b00;
        end else begin
            loopback_held <= {loopback_held[0], loopback};
        end
    end

    wire loop_on = loopback & loopback_held[0] & loopback_held[1];

    assign stage_write_valid = accept & ~loop_on;
    assign stage_write_lane  = port_lane;
    assign stage_write_data  = port_data;

    assign loop_valid = accept & loop_on;
    assign loop_lane  = port_lane;
    assign loop_data  = port_data;

    // ------------------------------------------------------------------
    // Owed credits
    // ------------------------------------------------------------------

    wire [LANES-1:0] owed_pending;
    wire [LANES-1:0] lower_pending;
    wire [LANES-1:0] grant = owed_pending & ~lower_pending & {LANES{link_up & ~link_start}};

    assign lower_pending[0] = 1'b0;

    genvar lane;

    generate
        for (lane = 1; lane < LANES; lane = lane + 1) begin : g_lower
            assign lower_pending[lane] = lower_pending[lane-1] | owed_pending[lane-1];
        end
    endgenerate

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg  [4:0] owed;

            wire [4:0] occupancy = stage_occupancy[5*lane +: 5];
            wire       lane_hit  = (port_lane == lane);
            wire       write_hit = stage_write_valid & lane_hit;
            wire       loop_hit  = loop_valid & lane_hit;
            wire       free_hit  = slot_pick_valid & (slot_pick_lane == lane);

            assign owed_pending[lane] = (owed != 5'd0);

            // Every entry not held is owed again when the switch link starts
            always @(posedge clk) begin
                if (!rst_n) begin
                    owed <= 5'd0;
                end else if (link_start) begin
                    owed <= 5'd16 - occupancy - {4'd0, write_hit} + {4'd0, free_hit};
                end else if (link_up) begin
                    owed <= owed + {4'd0, free_hit} + {4'd0, loop_hit} - {4'd0, grant[lane]};
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------

    reg [2:0] grant_lane;
    integer   index;

    always @(*) begin
        grant_lane = 3'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            if (grant[index]) begin
                grant_lane = grant_lane | index[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sw_tx_credit_valid <= 1'b0;
        end else begin
            sw_tx_credit_valid <= |grant;
        end
    end

    always @(posedge clk) begin
        sw_tx_credit_lane <= grant_lane;
    end

endmodule
