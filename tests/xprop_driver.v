// ======================================================================
// xprop_driver.v    Four-state reset check of the cluster outputs
// ======================================================================

`timescale 1ps/1ps

module xprop_driver;

    localparam PORTS         = 8;
    localparam LANES         = 8;
    localparam RESET_CYCLES  = 3;
    localparam JUDGED_CYCLES = 400;
    localparam REPORT_LIMIT  = 20;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    reg link_clk   = 1'b0;
    reg ring_clk   = 1'b0;
    reg link_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always begin
        #470 link_clk = 1'b1;
        #471 link_clk = 1'b0;
    end

    always begin
        #2500 ring_clk = 1'b1;
        #2500 ring_clk = 1'b0;
    end

    integer link_edge = 0;
    integer ring_edge = 0;

    always @(posedge link_clk) link_edge = link_edge + 1;
    always @(posedge ring_clk) ring_edge = ring_edge + 1;

    // Each reset is sampled low by exactly its minimum number of edges,
    // then released between edges
    always @(negedge link_clk) begin
        if (link_edge == RESET_CYCLES) link_rst_n = 1'b1;
    end

    always @(negedge ring_clk) begin
        if (ring_edge == RESET_CYCLES) ring_rst_n = 1'b1;
    end

    // First edge sampling the link reset high is t, and the partitions
    // raise sw_tx_ready at edge t+5; the ring half is out of reset after
    // its synchronizer, two ring edges after its own first high sample
    localparam LINK_FIRST_HIGH = RESET_CYCLES + 1;
    localparam LINK_JUDGE_EDGE = LINK_FIRST_HIGH + 5;
    localparam RING_JUDGE_EDGE = RESET_CYCLES + 1 + 2;

    wire link_judging = link_edge >= LINK_JUDGE_EDGE;
    wire ring_judging = ring_edge >= RING_JUDGE_EDGE;

    // ==================================================================
    // Cluster
    // ==================================================================

    reg  [PORTS-1:0]       sw_tx_valid        = 0;
    reg  [PORTS*3-1:0]     sw_tx_lane         = 0;
    reg  [PORTS*256-1:0]   sw_tx_data         = 0;
    wire [PORTS-1:0]       sw_tx_ready;
    wire [PORTS-1:0]       sw_tx_credit_valid;
    wire [PORTS*3-1:0]     sw_tx_credit_lane;
    wire [PORTS-1:0]       sw_rx_valid;
    wire [PORTS*3-1:0]     sw_rx_lane;
    wire [PORTS*256-1:0]   sw_rx_data;
    reg  [PORTS-1:0]       sw_rx_ready        = {PORTS{1'b1}};
    reg  [PORTS-1:0]       sw_rx_credit_valid = 0;
    reg  [PORTS*3-1:0]     sw_rx_credit_lane  = 0;
    wire [PORTS-1:0]       line_tx_valid;
    wire [PORTS-1:0]       line_tx_start;
    wire [PORTS*256-1:0]   line_tx_data;
    reg  [PORTS-1:0]       line_tx_ready      = {PORTS{1'b1}};
    reg  [PORTS-1:0]       line_rx_valid      = 0;
    reg  [PORTS-1:0]       line_rx_start      = 0;
    reg  [PORTS*256-1:0]   line_rx_data       = 0;

    reg         ring_in_valid = 1'b0;
    reg  [55:0] ring_in_frame = 56'd0;
    wire        ring_out_valid;
    wire [55:0] ring_out_frame;
    wire [11:0] scan_out;

`define PORT_PINS(k) \
        .sw``k``_tx_valid         (sw_tx_valid[k]), \
        .sw``k``_tx_lane          (sw_tx_lane[3*k +: 3]), \
        .sw``k``_tx_data          (sw_tx_data[256*k +: 256]), \
        .sw``k``_tx_ready         (sw_tx_ready[k]), \
        .sw``k``_tx_credit_valid  (sw_tx_credit_valid[k]), \
        .sw``k``_tx_credit_lane   (sw_tx_credit_lane[3*k +: 3]), \
        .sw``k``_rx_valid         (sw_rx_valid[k]), \
        .sw``k``_rx_lane          (sw_rx_lane[3*k +: 3]), \
        .sw``k``_rx_data          (sw_rx_data[256*k +: 256]), \
        .sw``k``_rx_ready         (sw_rx_ready[k]), \
        .sw``k``_rx_credit_valid  (sw_rx_credit_valid[k]), \
        .sw``k``_rx_credit_lane   (sw_rx_credit_lane[3*k +: 3]), \
        .line``k``_tx_valid       (line_tx_valid[k]), \
        .line``k``_tx_start       (line_tx_start[k]), \
        .line``k``_tx_data        (line_tx_data[256*k +: 256]), \
        .line``k``_tx_ready       (line_tx_ready[k]), \
        .line``k``_rx_valid       (line_rx_valid[k]), \
        .line``k``_rx_start       (line_rx_start[k]), \
        .line``k``_rx_data        (line_rx_data[256*k +: 256])

    link_cluster dut (
        .link_clk       (link_clk),
        .ring_clk       (ring_clk),
        .link_rst_n     (link_rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (12'd0),
        .scan_out       (scan_out),
        .ring_in_valid  (ring_in_valid),
        .ring_in_frame  (ring_in_frame),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame),
        `PORT_PINS(0),
        `PORT_PINS(1),
        `PORT_PINS(2),
        `PORT_PINS(3),
        `PORT_PINS(4),
        `PORT_PINS(5),
        `PORT_PINS(6),
        `PORT_PINS(7)
    );

`undef PORT_PINS

    // ==================================================================
    // Stimulus
    // ==================================================================

    // Each line is looped back to its own port one cycle later, and each
    // switch link starts once the driver sees sw_tx_ready at the pin.
    // Inputs take only 0 or 1, so an unknown output leaves the loop as 0.
    integer port;
    integer switch_beats  [0:PORTS-1];
    integer switch_grants [0:PORTS-1];
    integer line_beats;
    integer credits_seen;
    integer beats_seen;

    initial begin
        for (port = 0; port < PORTS; port = port + 1) begin
            switch_beats[port]  = 0;
            switch_grants[port] = 0;
        end
        line_beats   = 0;
        credits_seen = 0;
        beats_seen   = 0;
    end

    always @(posedge link_clk) begin
        for (port = 0; port < PORTS; port = port + 1) begin
            line_rx_valid[port]              <= link_judging & (line_tx_valid[port] === 1'b1);
            line_rx_start[port]              <= link_judging & (line_tx_start[port] === 1'b1);
            line_rx_data[256*port +: 256]    <= line_tx_valid[port] === 1'b1 ? line_tx_data[256*port +: 256] : 256'd0;

            // Beats, a few per lane, well inside the staging credits
            if (sw_tx_ready[port] === 1'b1 && switch_beats[port] < 4 * LANES && link_edge % 3 == 0) begin
                sw_tx_valid[port]             <= 1'b1;
                sw_tx_lane[3*port +: 3]       <= switch_beats[port] % LANES;
                sw_tx_data[256*port +: 256]   <= {8{port[15:0], switch_beats[port][15:0]}};
                switch_beats[port]            <= switch_beats[port] + 1;
            end else begin
                sw_tx_valid[port]             <= 1'b0;
                sw_tx_lane[3*port +: 3]       <= 3'd0;
            end

            // Switch buffer credits, one a cycle, 16 for each lane
            if (sw_tx_ready[port] === 1'b1 && switch_grants[port] < 16 * LANES) begin
                sw_rx_credit_valid[port]      <= 1'b1;
                sw_rx_credit_lane[3*port +: 3] <= switch_grants[port] % LANES;
                switch_grants[port]           <= switch_grants[port] + 1;
            end else begin
                sw_rx_credit_valid[port]      <= 1'b0;
                sw_rx_credit_lane[3*port +: 3] <= 3'd0;
            end
        end
    end

    // ==================================================================
    // Judging
    // ==================================================================

    integer judged   = 0;
    integer unknowns = 0;

    task judge;
        input [8*24:1] name;
        input integer  index;
        input [2:0]    value;
        begin
            if (^value === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= REPORT_LIMIT) begin
                    $display("unknown  edge %0d  port %0d  %0s  %b", link_edge, index, name, value);
                end
            end
        end
    endtask

    // Outputs are sampled mid-cycle, after every edge from the judged one
    always @(negedge link_clk) begin
        if (ring_judging) begin
            judge("ring_out_valid", 0, {2'b00, ring_out_valid});
        end
        if (link_judging) begin
            for (port = 0; port < PORTS; port = port + 1) begin
                judge("sw_tx_ready",        port, {2'b00, sw_tx_ready[port]});
                judge("sw_tx_credit_valid", port, {2'b00, sw_tx_credit_valid[port]});
                judge("sw_rx_valid",        port, {2'b00, sw_rx_valid[port]});
                judge("line_tx_valid",      port, {2'b00, line_tx_valid[port]});
                judge("line_tx_start",      port, {2'b00, line_tx_start[port]});
                if (sw_tx_credit_valid[port] === 1'b1) begin
                    judge("sw_tx_credit_lane", port, sw_tx_credit_lane[3*port +: 3]);
                    credits_seen = credits_seen + 1;
                end
                if (sw_rx_valid[port] === 1'b1) begin
                    judge("sw_rx_lane", port, sw_rx_lane[3*port +: 3]);
                    beats_seen = beats_seen + 1;
                end
                if (line_tx_valid[port] === 1'b1) begin
                    line_beats = line_beats + 1;
                end
            end
            judged = judged + 1;
        end
        if (judged == JUDGED_CYCLES) begin
            $display("activity  line beats %0d  staging credits %0d  switch beats %0d",
                     line_beats, credits_seen, beats_seen);
            if (unknowns == 0 && ring_judging) begin
                $display("XPROP PASS  %0d cycles from edge %0d, every control output 0 or 1",
                         judged, LINK_JUDGE_EDGE);
            end else begin
                $display("XPROP FAIL  %0d unknown samples in %0d cycles from edge %0d",
                         unknowns, judged, LINK_JUDGE_EDGE);
            end
            $finish;
        end
    end

endmodule
