// ======================================================================
// rx_drain.v    Lane arbiter towards the switch, relayed credits
// ======================================================================

module rx_drain #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // switch receive port
    output reg                  sw_rx_valid,
    output reg  [2:0]           sw_rx_lane,
    output reg  [255:0]         sw_rx_data,
    input  wire                 sw_rx_ready,
    input  wire                 sw_rx_credit_valid,
    input  wire [2:0]           sw_rx_credit_lane,
    output wire                 switch_ready,
    output reg                  switch_down,

    // pool
    input  wire [LANES-1:0]     lane_ready,
    output wire                 drain_request,
    output wire [2:0]           drain_lane,
    input  wire [255:0]         read_data,
    input  wire                 link_valid,
    input  wire [2:0]           link_lane,

    // switch-side loopback
    input  wire                 loopback,
    input  wire                 loop_valid,
    input  wire [2:0]           loop_lane,
    input  wire [255:0]         loop_data,

    // relayed credits
    input  wire                 link_restart,
    output reg  [LANES*12-1:0]  relay_count
);

    // ------------------------------------------------------------------
    // Port flops
    // ------------------------------------------------------------------

    reg       ready_port;
    reg       ready_previous;
    reg       credit_port_valid;
    reg [2:0] credit_port_lane;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_port        <= 1'b0;
            ready_previous    <= 1'b0;
            credit_port_valid <= 1'b0;
            switch_down       <= 1'b0;
        end else begin
            ready_port        <= sw_rx_ready;
            ready_previous    <= ready_port;
            credit_port_valid <= sw_rx_credit_valid;
            switch_down       <= ready_previous & ~ready_port;
        end
    end

    always @(posedge clk) begin
        credit_port_lane <= sw_rx_credit_lane;
    end

    assign switch_ready = ready_port;

    // ------------------------------------------------------------------
    // Lane arbiter
    // ------------------------------------------------------------------

    reg [2:0] lowest_lane;

    integer i;

    always @(*) begin
        lowest_lane = 3'd0;
        for (i = LANES - 1; i >= 0; i = i - 1) begin
            if (lane_ready[i]) begin
                lowest_lane = i[2:0];
            end
        end
    end

    // The choice is registered before the pool acts on it, so that the
    // list walk starts from a flop. The pool reports a lane with one slot
    // left and a removal under way as empty.
    reg       request_pending;
    reg [2:0] request_lane;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
        end else begin
            request_pending <= ready_port & ~switch_down & ~loopback & (|lane_ready);
        end
    end

    always @(posedge clk) begin
        request_lane <= lowest_lane;
    end

    assign drain_request = request_pending & ~switch_down;
    assign drain_lane    = request_lane;

    // ------------------------------------------------------------------
    // Partition output flop
    // ------------------------------------------------------------------

    reg       read_pending;
    reg [2:0] read_lane;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= drain_request;
        end
    end

    always @(posedge clk) begin
        read_lane <= request_lane;
    end

    // A looped beat and a slot read from the pool never meet: the ingress
    // loops a beat only from the third cycle of loopback, and a read in
    // flight here was asked for before the drain saw loopback.
    always @(posedge clk) begin
        if (!rst_n) begin
            sw_rx_valid <= 1'b0;
        end else begin
            sw_rx_valid <= read_pending | loop_valid;
        end
    end

    always @(posedge clk) begin
        if (loop_valid) begin
            sw_rx_lane <= loop_lane;
            sw_rx_data <= loop_data;
        end else begin
            sw_rx_lane <= read_lane;
            sw_rx_data <= read_data;
        end
    end

    // ------------------------------------------------------------------
    // Relayed and accepted counts
    // ------------------------------------------------------------------

    // The accepted count A is kept as R - A, which a restart loads into R
    // directly, so no subtraction follows the grant. R - A itself moves by
    // the grant and the link alike in every cycle, restart or not.
    reg [LANES*12-1:0] relay_free;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        grant = ready_port & credit_port_valid & (credit_port_lane == lane);
            wire        taken = link_valid & (link_lane == lane);
            wire [11:0] relay = relay_count[12*lane +: 12];
            wire [11:0] free  = relay_free[12*lane +: 12];
            wire [11:0] base  = link_restart ? free : relay;
            wire [11:0] step  = {{11{taken & ~grant}}, taken ^ grant};

            always @(posedge clk) begin
                if (!rst_n || switch_down) begin
                    relay_count[12*lane +: 12] <= 12'd0;
                    relay_free[12*lane +: 12]  <= 12'd0;
                end else begin
                    relay_count[12*lane +: 12] <= base + {11'd0, grant};
                    relay_free[12*lane +: 12]  <= free + step;
                end
            end
        end
    endgenerate

endmodule
