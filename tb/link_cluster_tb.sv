// ======================================================================
// link_cluster_tb.sv    Self-checking testbench of link_cluster
// ======================================================================

`timescale 1ns / 1ps

module link_cluster_tb;

    import bench_pkg::*;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    localparam real RING_PERIOD_NS = 5.0;

    real         period_ns       = 0.941;
    logic        link_clk        = 1'b0;
    logic        ring_clk        = 1'b0;
    logic        link_rst_n      = 1'b0;
    logic        ring_rst_n      = 1'b0;
    string       test_name       = "workload";
    int unsigned watchdog_cycles = 0;
    bit          run_done        = 1'b0;

    // Halves split on whole picoseconds, so that they add up to the period
    initial begin
        real high_ns;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        forever begin
            #(period_ns - high_ns) link_clk = 1'b1;
            #(high_ns) link_clk = 1'b0;
        end
    end

    // The ring clock starts off the link clock's phase and drifts against it
    initial begin
        #1.3;
        forever begin
            #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
        end
    end

    always @(negedge link_clk) begin
        cycle++;
    end

    // Where the partitions are surely held in reset, as the specification
    // times port_rst_n from the sampled link_rst_n
    int unsigned low_cycles    = 0;
    int unsigned release_cycle = 0;
    bit          long_low      = 1'b0;

    always @(posedge link_clk) begin
        link_reset_low = !link_rst_n;
        if (!link_rst_n) begin
            low_cycles++;
            long_low = low_cycles >= 8;
        end
        else begin
            if (low_cycles != 0) begin
                release_cycle = cycle;
            end
            low_cycles = 0;
        end
        partition_held = (!link_rst_n && low_cycles >= 8) ||
                         (link_rst_n && long_low && cycle <= release_cycle + 4);
    end

    // Assertions in the design start once the first reset holds every
    // partition. Before that the top's reset pipeline can still pass a
    // high port_rst_n from the start state, and the partitions' registers
    // hold whatever the start left there (the all-ones start of the gate
    // level simulation fired the pool's occupancy check at time 0).
    bit assertions_armed = 1'b0;

    initial $assertoff;

    always @(posedge link_clk) begin
        if (!assertions_armed && partition_held) begin
            assertions_armed = 1'b1;
            $asserton;
        end
    end

    // ==================================================================
    // Design
    // ==================================================================

    logic         sw_tx_valid        [PORTS];
    logic [2:0]   sw_tx_lane         [PORTS];
    logic [255:0] sw_tx_data         [PORTS];
    logic         sw_tx_ready        [PORTS];
    logic         sw_tx_credit_valid [PORTS];
    logic [2:0]   sw_tx_credit_lane  [PORTS];
    logic         sw_rx_valid        [PORTS];
    logic [2:0]   sw_rx_lane         [PORTS];
    logic [255:0] sw_rx_data         [PORTS];
    logic         sw_rx_ready        [PORTS];
    logic         sw_rx_credit_valid [PORTS];
    logic [2:0]   sw_rx_credit_lane  [PORTS];
    logic         line_tx_valid      [PORTS];
    logic         line_tx_start      [PORTS];
    logic [255:0] line_tx_data       [PORTS];
    logic         line_tx_ready      [PORTS];
    logic         line_rx_valid      [PORTS];
    logic         line_rx_start      [PORTS];
    logic [255:0] line_rx_data       [PORTS];

    logic         ring_in_valid;
    logic [55:0]  ring_in_frame;
    logic         ring_out_valid;
    logic [55:0]  ring_out_frame;
    logic [11:0]  scan_out;

`define PORT_PINS(k) \
        .sw``k``_tx_valid        (sw_tx_valid[k]), \
        .sw``k``_tx_lane         (sw_tx_lane[k]), \
        .sw``k``_tx_data         (sw_tx_data[k]), \
        .sw``k``_tx_ready        (sw_tx_ready[k]), \
        .sw``k``_tx_credit_valid (sw_tx_credit_valid[k]), \
        .sw``k``_tx_credit_lane  (sw_tx_credit_lane[k]), \
        .sw``k``_rx_valid        (sw_rx_valid[k]), \
        .sw``k``_rx_lane         (sw_rx_lane[k]), \
        .sw``k``_rx_data         (sw_rx_data[k]), \
        .sw``k``_rx_ready        (sw_rx_ready[k]), \
        .sw``k``_rx_credit_valid (sw_rx_credit_valid[k]), \
        .sw``k``_rx_credit_lane  (sw_rx_credit_lane[k]), \
        .line``k``_tx_valid      (line_tx_valid[k]), \
        .line``k``_tx_start      (line_tx_start[k]), \
        .line``k``_tx_data       (line_tx_data[k]), \
        .line``k``_tx_ready      (line_tx_ready[k]), \
        .line``k``_rx_valid      (line_rx_valid[k]), \
        .line``k``_rx_start      (line_rx_start[k]), \
        .line``k``_rx_data       (line_rx_data[k]),

    link_cluster dut (
        `PORT_PINS(0)
        `PORT_PINS(1)
        `PORT_PINS(2)
        `PORT_PINS(3)
        `PORT_PINS(4)
        `PORT_PINS(5)
        `PORT_PINS(6)
        `PORT_PINS(7)
        .ring_in_valid  (ring_in_valid),
        .ring_in_frame  (ring_in_frame),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame),
        .link_clk       (link_clk),
        .ring_clk       (ring_clk),
        .link_rst_n     (link_rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (12'd0),
        .scan_out       (scan_out)
    );

`undef PORT_PINS

    // ==================================================================
    // Switch cores, channels and ring master
    // ==================================================================

    for (genvar k = 0; k < PORTS; k++) begin : g_port
        switch_model #(.PORT(k)) u_switch (
            .clk             (link_clk),
            .tx_valid        (sw_tx_valid[k]),
            .tx_lane         (sw_tx_lane[k]),
            .tx_data         (sw_tx_data[k]),
            .tx_ready        (sw_tx_ready[k]),
            .tx_credit_valid (sw_tx_credit_valid[k]),
            .tx_credit_lane  (sw_tx_credit_lane[k]),
            .rx_valid        (sw_rx_valid[k]),
            .rx_lane         (sw_rx_lane[k]),
            .rx_data         (sw_rx_data[k]),
            .rx_ready        (sw_rx_ready[k]),
            .rx_credit_valid (sw_rx_credit_valid[k]),
            .rx_credit_lane  (sw_rx_credit_lane[k])
        );

        line_channel #(.SOURCE(k)) u_channel (
            .clk      (link_clk),
            .tx_valid (line_tx_valid[k]),
            .tx_start (line_tx_start[k]),
            .tx_data  (line_tx_data[k]),
            .tx_ready (line_tx_ready[k]),
            .rx_valid (line_rx_valid[k ^ 1]),
            .rx_start (line_rx_start[k ^ 1]),
            .rx_data  (line_rx_data[k ^ 1])
        );
    end

    ring_master u_ring (
        .clk       (ring_clk),
        .in_valid  (ring_in_valid),
        .in_frame  (ring_in_frame),
        .out_valid (ring_out_valid),
        .out_frame (ring_out_frame)
    );

    // ==================================================================
    // Register map
    // ==================================================================

    localparam int CONTROL        = 7'h00;
    localparam int REPLAY_TIMEOUT = 7'h01;
    localparam int LINK_STATUS    = 7'h02;
    localparam int RX_STATUS      = 7'h03;
    localparam int TX_FLITS       = 7'h04;
    localparam int TX_REPLAYED    = 7'h05;
    localparam int RX_FLITS       = 7'h06;
    localparam int RX_ERRORS      = 7'h07;
    localparam int NAKS_SENT      = 7'h08;
    localparam int RESTARTS       = 7'h09;
    localparam int SCRATCH        = 7'h0A;

    localparam int POOL_BOUND     = 64;

    // Reset value of REPLAY_TIMEOUT, which is also the quiet time
    localparam int QUIET_TIME     = 1024;

    // ==================================================================
    // Watchdog and verdict
    // ==================================================================

    always @(posedge link_clk) begin
        if (cycle == watchdog_cycles && !run_done) begin
            mismatch($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
            finish_run();
        end
    end

    function automatic void finish_run();
        run_done = 1'b1;
        $display("FIGURE cycles %0d", cycle);
        if (mismatches == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("%0d mismatches, the first: %s", mismatches, first_mismatch);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    final begin
        if (!run_done) begin
            $display("BENCH FAIL");
        end
    end

    // ==================================================================
    // Common steps
    // ==================================================================

    task automatic wait_cycles(int unsigned count);
        repeat (count) @(posedge link_clk);
    endtask

    // +one_way_delay=N replaces the run's own channel delay
    task automatic configure(int unsigned delay, bit pace, int unsigned depth, bit [7:0] lanes);
        one_way_delay = delay;
        void'($value$plusargs("one_way_delay=%d", one_way_delay));
        for (int port = 0; port < PORTS; port++) begin
            paced[port]          = pace;
            tx_lanes[port]       = lanes;
            replay_timeout[port] = 1024;
            for (int lane = 0; lane < LANES; lane++) begin
                rx_depth[port][lane] = depth;
            end
        end
    endtask

    task automatic set_traffic(bit enable);
        for (int port = 0; port < PORTS; port++) begin
            tx_enable[port] = enable;
        end
    endtask

    task automatic wait_links_up(int unsigned limit);
        int unsigned start;
        bit          all_up;
        start = cycle;
        do begin
            @(posedge link_clk);
            all_up = 1'b1;
            for (int port = 0; port < PORTS; port++) begin
                all_up = all_up && line_up[port];
            end
        end while (!all_up && cycle - start < limit);
        if (!all_up) begin
            for (int port = 0; port < PORTS; port++) begin
                if (!line_up[port]) begin
                    mismatch($sformatf("port %0d: link not up %0d cycles after reset or restart", port, limit));
                end
            end
        end
    endtask

    // Reset pins change a quarter period after the edge
    task automatic set_link_reset(logic value);
        @(posedge link_clk);
        #(period_ns / 4.0);
        link_rst_n = value;
    endtask

    task automatic set_ring_reset(logic value);
        u_ring.next_slot();
        ring_rst_n = value;
    endtask

    // Quiet time, then two round trips of init flits
    function automatic int unsigned start_limit();
        return QUIET_TIME + 4 * one_way_delay + 400;
    endfunction

    // Both resets from time zero, long enough to pass the two-stage
    // synchronizers from any state; the ring is released first
    task automatic release_resets();
        u_ring.idle(8);
        set_ring_reset(1'b1);
        wait_cycles(8);
        judging = 1'b1;
        set_link_reset(1'b1);
    endtask

    task automatic bring_up();
        release_resets();
        wait_links_up(start_limit());
    endtask

    // A later part of a run starts as a run of its own does at time zero.
    // Both resets are held, and the bench and its models are cleared at an
    // instant where both clocks have their edges of time zero, so that every
    // access and write lands on the cycle it would in a run of its own. The
    // part gets the whole watchdog count again.
    task automatic start_afresh();
        real    edge_ns;
        longint period_ps;
        longint common_ps;
        longint now_ps;

        if (u_ring.pending() != 0) begin
            mismatch($sformatf("ring: %0d frames arrived that no access asked for", u_ring.pending()));
        end
        set_link_reset(1'b0);
        set_ring_reset(1'b0);
        wait_cycles(64);

        // Link period as the clock runs it, in whole picoseconds
        @(posedge link_clk);
        edge_ns = $realtime;
        @(posedge link_clk);
        period_ps = longint'(($realtime - edge_ns) * 1000.0);
        common_ps = period_ps;
        while (common_ps % longint'(RING_PERIOD_NS * 1000.0) != 0) begin
            common_ps += period_ps;
        end
        now_ps = longint'($realtime * 1000.0);
        #((common_ps - now_ps % common_ps) / 1000.0);

        -> clear_models;
        clear_state();
        watchdog_cycles = cycle + watchdog_cycles;
        $display("fresh start at %0.3f ns (cycle %0d), both clocks in their phase of time zero", $realtime, cycle);
    endtask

    task automatic measure(int unsigned window, output real slowest_rate, output int slowest_port);
        int unsigned start_count [PORTS];
        real         rate;
        for (int port = 0; port < PORTS; port++) begin
            start_count[port] = delivered[port];
        end
        wait_cycles(window);
        slowest_rate = 1.0e9;
        slowest_port = 0;
        for (int port = 0; port < PORTS; port++) begin
            rate = 1000.0 * (delivered[port] - start_count[port]) / window;
            $display("port %0d: %0d slots from port %0d in %0d cycles, %0.1f per 1000 cycles",
                     port, delivered[port] - start_count[port], port ^ 1, window, rate);
            if (rate < slowest_rate) begin
                slowest_rate = rate;
                slowest_port = port;
            end
        end
    endtask

    // Stop the switches, let the links drain, then settle the books
    task automatic finish_traffic();
        set_traffic(1'b0);
        wait_cycles(4 * one_way_delay + 800);
        check_all_delivered();
        for (int port = 0; port < PORTS; port++) begin
            if (flits_bad_sent[port] != 0) begin
                mismatch($sformatf("line %0d: %0d malformed flits sent", port, flits_bad_sent[port]));
            end
        end
        if (u_ring.pending() != 0) begin
            mismatch($sformatf("ring: %0d frames arrived that no access asked for", u_ring.pending()));
        end
        for (int port = 0; port < PORTS; port++) begin
            $display("line %0d: %0d new data flits, %0d replayed, %0d idle, %0d init, %0d NAKs sent",
                     port, flits_new[port], flits_replayed[port], flits_idle[port], flits_init[port],
                     naks_flagged[port]);
        end
    endtask

    function automatic void expect_no_restarts();
        for (int port = 0; port < PORTS; port++) begin
            if (restarts_seen[port] != 0) begin
                mismatch($sformatf("port %0d: %0d link restarts, expected none", port, restarts_seen[port]));
            end
        end
    endfunction

    // ==================================================================
    // Model vectors: the bench's CRC and trailer checks against the model
    // ==================================================================

    logic [255:0] vectors       [0:2047];
    logic [31:0]  model_figures [0:1];

    task automatic check_vectors();
        logic [255:0] beats [BEATS];
        logic [255:0] expect_word;
        int           count;
        int           verdict;
        vectors[0] = 'x;
        $readmemh("tests/cases/flit_vectors.hex", vectors);
        $readmemh("tests/cases/model_figures.hex", model_figures);
        if ($isunknown(vectors[0]) || vectors[0] == 0 || $isunknown(model_figures[1])) begin
            mismatch("model vectors in tests/cases could not be read");
            return;
        end
        count = vectors[0];
        if (count > 120) begin
            mismatch($sformatf("model vector count %0d is beyond the bench's table", count));
            return;
        end
        for (int v = 0; v < count; v++) begin
            for (int i = 0; i < BEATS; i++) begin
                beats[i] = vectors[1 + 17 * v + i];
            end
            expect_word = vectors[1 + 17 * v + 16];
            verdict     = flit_verdict(beats);
            if (flit_crc(beats) != expect_word[31:0] || verdict != int'(expect_word[39:32])) begin
                mismatch($sformatf("model vector %0d: bench gives CRC %h verdict %0d, model %h verdict %0d",
                                   v, flit_crc(beats), verdict, expect_word[31:0], expect_word[39:32]));
            end
        end
        $display("checked %0d model flit vectors", count);
    endtask

    // ==================================================================
    // Runs
    // ==================================================================

    // Pool use read over the ring on every port in turn, within the bound
    task automatic sample_pool(output int unsigned peak);
        logic [31:0] value;
        peak = 0;
        for (int round = 0; round < 4; round++) begin
            for (int k = 0; k < PORTS; k++) begin
                u_ring.must_read(k, RX_STATUS, value);
                peak = (value[23:16] > peak) ? value[23:16] : peak;
                if (value[23:16] > POOL_BOUND) begin
                    mismatch($sformatf("port %0d: %0d pool slots in use, the bound is %0d", k, value[23:16], POOL_BOUND));
                end
            end
        end
    endtask

    // Full rate: one flit of SLOTS payload slots every BEATS cycles, 937.5
    // slots per 1000 cycles. A 4,096-cycle window holds 256 flit times,
    // so a port at full rate gives exactly this figure there.
    localparam real FULL_RATE = 1000.0 * SLOTS / BEATS;

    task automatic run_workload();
        real         slowest;
        int          port;
        int unsigned pool_peak;
        configure(128, 1'b0, 128, 8'hFF);
        bring_up();
        set_traffic(1'b1);
        wait_cycles(2000);
        $display("FIGURE workload_from_ns %0d", int'($realtime));
        fork
            measure(4096, slowest, port);
            sample_pool(pool_peak);
        join
        $display("FIGURE workload_to_ns %0d", int'($realtime));
        $display("FIGURE pool_slots_peak %0d", pool_peak);
        $display("slowest port %0d", port);
        $display("FIGURE slots_per_kcycle %0.1f", slowest);
        if (slowest < FULL_RATE) begin
            mismatch($sformatf("port %0d: %0.1f slots per 1000 cycles, the specification asks %0.1f",
                               port, slowest, FULL_RATE));
        end

        // A beat every third cycle leaves most slots of every flit empty.
        // Bursts of 8 beats every 32 cycles then fill only the first slots
        // of every other flit, for long enough that a pool which lost the
        // empty slots of accepted flits would run dry.
        tx_interval = 3;
        wait_cycles(1500);
        tx_interval = 32;
        tx_burst    = 8;
        wait_cycles(4200);
        finish_traffic();
        expect_no_restarts();
    endtask

    // Port k sends lane k, then lane k + 4, so every lane number runs
    // alone on two ports. The second window is shorter and allows one
    // flit less than full rate.
    localparam int SECOND_WINDOW = 2048;

    task automatic run_one_lane();
        real slowest;
        int  port;
        configure(128, 1'b0, 16, 8'h00);
        for (int k = 0; k < PORTS; k++) begin
            tx_lanes[k]                  = 8'(1 << k);
            rx_depth[k ^ 1][k]           = 512;
            rx_depth[k ^ 1][(k + 4) % 8] = 512;
        end
        bring_up();
        set_traffic(1'b1);
        wait_cycles(2000);
        measure(4096, slowest, port);
        $display("FIGURE one_lane_slots_per_kcycle %0.1f", slowest);
        if (slowest < FULL_RATE) begin
            mismatch($sformatf("port %0d: one lane alone gives %0.1f slots per 1000 cycles, expected %0.1f",
                               port, slowest, FULL_RATE));
        end

        for (int k = 0; k < PORTS; k++) begin
            tx_lanes[k] = 8'(1 << ((k + 4) % 8));
        end
        wait_cycles(400);
        measure(SECOND_WINDOW, slowest, port);
        if (slowest < 1000.0 * (SECOND_WINDOW * SLOTS / BEATS - SLOTS) / SECOND_WINDOW) begin
            mismatch($sformatf("port %0d: lane %0d alone gives %0.1f slots per 1000 cycles, expected 937.5",
                               port, ((port ^ 1) + 4) % 8, slowest));
        end
        finish_traffic();
        expect_no_restarts();
    endtask

    task automatic run_paced();
        real slowest;
        int  port;
        real predicted;
        configure(255, 1'b1, 128, 8'hFF);
        bring_up();
        set_traffic(1'b1);
        wait_cycles(3000);
        measure_stall = 1'b1;
        measure(4096, slowest, port);
        measure_stall = 1'b0;
        predicted = model_figures[1] / 10.0;
        $display("FIGURE paced_slots_per_kcycle %0.1f", slowest);
        $display("model predicts %0.1f", predicted);
        for (int k = 0; k < PORTS; k++) begin
            if (stall_flits[k] != 0) begin
                mismatch($sformatf("line %0d: %0d idle or part-filled flits while the switch had data and credits",
                                   k, stall_flits[k]));
            end
        end
        if (slowest < predicted - 0.5) begin
            mismatch($sformatf("port %0d: paced rate %0.1f below the model's %0.1f", port, slowest, predicted));
        end
        finish_traffic();
        expect_no_restarts();
    endtask

    task automatic run_crc_error();
        int unsigned round_trip;
        int unsigned error_cycle;
        int unsigned recovery;
        int unsigned start_count [PORTS];
        int unsigned count;
        configure(128, 1'b0, 128, 8'hFF);
        round_trip = 2 * one_way_delay;
        bring_up();
        set_traffic(1'b1);
        wait_cycles(2000);

        inject_mode[0]  = INJECT_DATA;
        inject_beat[0]  = 3;
        inject_bit[0]   = 77;
        inject_after[0] = cycle;
        inject_left[0]  = 1;
        watch_port      = -1;
        wait (injected[0] == 1);
        error_cycle = inject_cycle[0];
        $display("flit seq %0d on line 0 corrupted at cycle %0d", inject_seq[0], error_cycle);

        // Port 3 abandons a flit whose trailer is lost, and only the flit
        // after it, which is ahead, can ask for the replay
        inject_mode[2]  = INJECT_TRAILER;
        inject_after[2] = cycle;
        inject_left[2]  = 1;
        wait (injected[2] == 1);
        $display("trailer of flit seq %0d on line 2 lost at cycle %0d", inject_seq[2], inject_cycle[2]);

        wait_cycles(2 * round_trip - (cycle - error_cycle));
        start_count = delivered;
        wait_cycles(1024);

        recovery = watch_cycle - error_cycle;
        $display("FIGURE crc_recovery_cycles %0d", recovery);
        $display("model predicts %0d", model_figures[0]);
        if (watch_cycle == 0 || recovery > 2 * round_trip) begin
            mismatch($sformatf("port 1: corrupted flit not delivered within two round trips (%0d cycles)",
                               2 * round_trip));
        end
        else if (recovery > model_figures[0] + 64) begin
            mismatch($sformatf("port 1: recovery took %0d cycles, the model %0d", recovery, model_figures[0]));
        end
        for (int k = 1; k < 4; k += 2) begin
            count = delivered[k] - start_count[k];
            $display("port %0d: %0d slots in the 1024 cycles from two round trips after the error", k, count);
            if (count < 1024 * SLOTS / BEATS - SLOTS) begin
                mismatch($sformatf("port %0d: %0d slots in 1024 cycles after two round trips, full rate is %0d",
                                   k, count, 1024 * SLOTS / BEATS));
            end
        end
        if (naks_flagged[1] != 1 || replays_started[0] != 1) begin
            mismatch($sformatf("one error gave %0d NAKs from port 1 and %0d replays from port 0, expected 1 and 1",
                               naks_flagged[1], replays_started[0]));
        end
        if (naks_flagged[3] != 1 || replays_started[2] != 1 || timeout_replays[2] != 0) begin
            mismatch($sformatf("one lost trailer gave %0d NAKs from port 3 and %0d replays from port 2 (%0d by timeout), expected 1 and 1 (none)",
                               naks_flagged[3], replays_started[2], timeout_replays[2]));
        end
        finish_traffic();
        stale_naks();
        expect_no_restarts();
    endtask

    // Lines 0, 3, 4 and 7 each lose one idle flit to a bad CRC while the
    // partner's own line is held, and one data flit follows it. The
    // partner accepts that flit before its NAK can leave, and the NAK must
    // still ask for the number expected at the error. Its acknowledge
    // retires that flit, so no replay starts.
    task automatic stale_naks();
        int          sources        [4];
        logic [7:0]  wanted         [PORTS];
        int unsigned naks_before    [PORTS];
        int unsigned replays_before [PORTS];
        int unsigned start;
        bit          done;

        sources = '{0, 3, 4, 7};
        foreach (sources[i]) begin
            automatic int s = sources[i];
            line_stop[s ^ 1]   = 1'b1;
            wanted[s ^ 1]      = next_new_seq[s];
            naks_before[s ^ 1] = naks_flagged[s ^ 1];
            replays_before[s]  = replays_started[s];
            inject_mode[s]     = INJECT_IDLE;
            inject_beat[s]     = 5;
            inject_bit[s]      = 100;
            inject_after[s]    = cycle;
            inject_left[s]     = 1;
        end
        start = cycle;
        do begin
            @(posedge link_clk);
            done = 1'b1;
            foreach (sources[i]) begin
                done = done && inject_left[sources[i]] == 0;
            end
        end while (!done && cycle - start < 100);
        if (!done) begin
            mismatch("no idle flit to damage on lines 0, 3, 4 and 7");
        end

        // One beat on lane 0 behind the damaged flit
        foreach (sources[i]) begin
            automatic int s = sources[i];
            tx_stop[s]    = tx_seq[s];
            tx_stop[s][0] = tx_seq[s][0] + 1;
            tx_enable[s]  = 1'b1;
        end
        foreach (sources[i]) begin
            wait_until_delivered(sources[i] ^ 1, sources[i], 2 * one_way_delay + 200);
        end
        foreach (sources[i]) begin
            line_stop[sources[i] ^ 1] = 1'b0;
        end
        wait_cycles(one_way_delay + 100);

        foreach (sources[i]) begin
            automatic int s = sources[i];
            automatic int d = s ^ 1;
            $display("port %0d: %0d NAKs after the damaged idle flit, for seq %0d, expected one for seq %0d",
                     d, naks_flagged[d] - naks_before[d], nak_seq_sent[d], wanted[d]);
            if (naks_flagged[d] - naks_before[d] != 1 || nak_seq_sent[d] != wanted[d]) begin
                mismatch($sformatf("port %0d: %0d NAKs after a bad idle flit, the last for seq %0d, expected one for seq %0d",
                                   d, naks_flagged[d] - naks_before[d], nak_seq_sent[d], wanted[d]));
            end
            if (replays_started[s] != replays_before[s]) begin
                mismatch($sformatf("line %0d: %0d replays on a NAK whose acknowledge retired its flit",
                                   s, replays_started[s] - replays_before[s]));
            end
            tx_enable[s] = 1'b0;
            tx_stop[s]   = '{default: 32'hFFFF_FFFF};
        end
    endtask

    task automatic expect_counter(int port, int address, int unsigned expected, string name);
        logic [31:0] value;
        u_ring.must_read(port, address, value);
        if (value != expected) begin
            mismatch($sformatf("port %0d: %s reads %0d, the bench counted %0d", port, name, value, expected));
        end
    endtask

    // Lines 2 and 3 are paced, so that a replay of the whole window lasts
    // longer than the round trip and a NAK can arrive during it
    task automatic run_replay_errors();
        configure(255, 1'b0, 256, 8'hFF);
        paced[2] = 1'b1;
        paced[3] = 1'b1;
        bring_up();
        set_traffic(1'b1);
        wait_cycles(2000);

        // Ports 2 and 3: errors in the original and inside the replays
        inject_mode[2] = INJECT_DATA;
        inject_beat[2] = 7;
        inject_bit[2]  = 5;
        inject_after[2] = cycle;
        inject_left[2] = 1;

        // Ports 4 and 5: the NAK is lost on the way back
        inject_mode[4] = INJECT_DATA;
        inject_beat[4] = 15;
        inject_bit[4]  = 140;
        inject_after[4] = cycle;
        inject_left[4] = 1;
        inject_mode[5] = INJECT_NAK;
        inject_beat[5] = 15;
        inject_bit[5]  = 75;
        inject_after[5] = cycle;
        inject_left[5] = 1;

        // Ports 6 and 7: every flit from 7 lost for a while, so 6 hears no acknowledge
        inject_mode[7]  = INJECT_ALL;
        inject_beat[7]  = 0;
        inject_bit[7]   = 200;
        inject_after[7] = cycle;
        inject_until[7] = cycle + 1400;
        inject_left[7]  = 1;

        wait (injected[2] == 1);
        inject_mode[2] = INJECT_REPLAYED;
        inject_skip[2] = 1;
        inject_left[2] = 1;
        wait (injected[2] == 2);
        inject_skip[2] = 0;
        inject_left[2] = 1;
        wait (injected[2] == 3);
        $display("line 2: errors in seq %0d and in two of its replays", inject_seq[2]);

        wait_cycles(3000);
        $display("injected: line 2 %0d, line 4 %0d, line 5 %0d, line 7 %0d",
                 injected[2], injected[4], injected[5], injected[7]);
        if (injected[5] != 1) begin
            mismatch("line 5: no NAK came back to lose");
        end
        for (int k = 2; k < PORTS; k++) begin
            $display("line %0d: %0d replays started, %0d by timeout, %0d during another replay, %0d flits replayed",
                     k, replays_started[k], timeout_replays[k], replays_in_replay[k], flits_replayed[k]);
        end
        for (int k = 2; k < PORTS; k += 2) begin
            if (timeout_replays[k] == 0) begin
                mismatch($sformatf("line %0d: no timeout replay", k));
            end
        end
        $display("FIGURE replay_timeout_cycles %0d", timeout_gap_max);
        finish_traffic();
        expect_no_restarts();

        for (int k = 2; k < PORTS; k++) begin
            expect_counter(k, TX_REPLAYED, flits_replayed[k], "TX_REPLAYED");
            expect_counter(k, RX_ERRORS, injected[k ^ 1], "RX_ERRORS");
            expect_counter(k, NAKS_SENT, naks_flagged[k], "NAKS_SENT");
        end
    endtask

    task automatic run_link_reset();
        int unsigned released;
        int unsigned up_before [PORTS];
        int unsigned progress  [PORTS][LANES];
        logic [31:0] value;
        bit          ok;
        configure(128, 1'b0, 128, 8'hFF);
        bring_up();
        for (int k = 0; k < PORTS; k++) begin
            u_ring.must_write(k, SCRATCH, 32'h5CA7_0000 | k);
        end
        u_ring.must_write(5, REPLAY_TIMEOUT, 32'h0321);
        set_traffic(1'b1);
        wait_cycles(1500);

        // Reset in mid-traffic, flits in both directions of every channel
        for (int k = 0; k < PORTS; k++) begin
            up_before[k] = switch_up_count[k];
            note_event(k);
        end
        set_link_reset(1'b0);
        set_traffic(1'b0);

        wait_cycles(12);
        set_link_reset(1'b1);
        probe_cycle = cycle + 1;
        released    = cycle;

        // The first init flit on lines 0 and 5 to land after the quiet time
        // arrives with a bad CRC and init_rx set, which must not bring the
        // link up
        for (int k = 0; k < PORTS; k += 5) begin
            inject_mode[k]  = INJECT_INIT;
            inject_beat[k]  = 15;
            inject_bit[k]   = 2;
            inject_after[k] = cycle + QUIET_TIME + 32 - one_way_delay;
            inject_left[k]  = 1;
        end

        // Ring access in the first ring cycle after the reset ends. The link
        // half may find it pending as it leaves reset and refuse it.
        u_ring.read(5, REPLAY_TIMEOUT, value, ok);
        $display("ring: first access after the link reset: %s 0x%08h", ok ? "data " : "error", value);
        if (ok && value != 1024) begin
            mismatch($sformatf("ring: first access after the link reset read 0x%08h, expected REPLAY_TIMEOUT 1024",
                               value));
        end
        u_ring.expect_read(5, REPLAY_TIMEOUT, 32'd1024);

        wait_cycles(300);
        for (int k = 0; k < PORTS; k++) begin
            if (switch_up_count[k] == up_before[k]) begin
                mismatch($sformatf("port %0d: switch link did not restart across the link reset", k));
            end
            check_fresh_credits(k);
        end

        set_traffic(1'b1);
        wait_links_up(start_limit());
        wait_cycles(600);
        for (int k = 0; k < PORTS; k++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                progress[k][lane] = delivered_lane[k][lane];
            end
        end
        wait_cycles(1500);
        finish_traffic();
        expect_no_lane_dead(progress);
        report_losses();
        expect_no_restarts();
        if (injected[0] != 1 || injected[5] != 1) begin
            mismatch("no init flit to damage after the link reset");
        end
        for (int k = 0; k < PORTS; k += 5) begin
            $display("line %0d: damaged init flit lands at cycle %0d, quiet time ends at cycle %0d",
                     k, inject_cycle[k] + one_way_delay, released + QUIET_TIME);
            if (inject_cycle[k] + one_way_delay < released + QUIET_TIME) begin
                mismatch($sformatf("line %0d: the damaged init flit landed within the quiet time", k));
            end
        end

        for (int k = 0; k < PORTS; k++) begin
            u_ring.expect_read(k, SCRATCH, 32'h0);
        end
    endtask

    task automatic run_ring_reset();
        configure(128, 1'b0, 128, 8'hFF);
        bring_up();
        for (int k = 0; k < PORTS; k++) begin
            u_ring.must_write(k, SCRATCH, 32'h5CA7_0000 | k);
        end
        set_traffic(1'b1);
        wait_cycles(800);

        // Once after an even and once after an odd number of accesses
        ring_reset_during_access(7, 2, 0);
        u_ring.expect_read(0, SCRATCH, 32'h5CA7_0000);
        ring_reset_during_access(6, 3, 1);

        u_ring.expect_read(4, SCRATCH, 32'h5CA7_0004);
        u_ring.expect_read(1, SCRATCH, 32'h5CA7_0001);
        finish_traffic();
        expect_no_restarts();
    endtask

    // Longer than the bridge's own 64-cycle timeout, counted in ring cycles
    localparam int RETRY_WAIT = 20;

    task automatic burst_after_ring_reset(logic first_tag, logic [31:0] old_value, int port);
        logic [55:0] answer;
        int unsigned sent [4];
        int unsigned answer_cycle;
        bit          found;
        bit          own_slot;
        string       seen;

        for (int i = 0; i < 4; i++) begin
            u_ring.put(u_ring.frame(2'd0, first_tag ^ i[0], 0, port, SCRATCH, '0), sent[i]);
        end
        u_ring.idle(RETRY_WAIT);
        do begin
            u_ring.next_frame(found, answer, answer_cycle);
            if (found) begin
                own_slot = 1'b0;
                for (int i = 0; i < 4; i++) begin
                    own_slot = own_slot || (answer_cycle == sent[i] + 2 && answer[53] == (first_tag ^ i[0]));
                end
                seen = u_ring.outcome(found, answer, own_slot);
                $display("ring: burst after the ring reset: %s", seen);
                if (answer[55:54] == 2'd2 && answer[31:0] == old_value) begin
                    mismatch($sformatf("ring: the response of the read before the ring reset came back as a new access's (%s)",
                                       seen));
                end
                else if (!(answer[55:54] == 2'd3 && own_slot) &&
                         !(answer[55:54] == 2'd2 && answer[31:0] == (32'h5CA7_0000 | port))) begin
                    mismatch($sformatf("ring: burst after the ring reset answered %s", seen));
                end
            end
        end while (found);
    endtask

    task automatic ring_reset_during_access(int first_port, int second_port, int parity);
        logic [55:0] answer;
        int unsigned sent;
        logic        first_tag;
        bit          found;
        bit          own_slot;
        int          attempts;

        if (u_ring.link_accesses % 2 != parity) begin
            u_ring.expect_read(1, SCRATCH, 32'h5CA7_0001);
        end
        $display("ring: reset during an access after %0d earlier accesses", u_ring.link_accesses);

        // Read A goes out, and the ring domain resets while A is on the inner ring
        first_tag = !u_ring.tag;
        u_ring.tag = first_tag;
        u_ring.put(u_ring.frame(2'd0, first_tag, 0, first_port, SCRATCH, '0), sent);
        u_ring.idle(1);
        set_ring_reset(1'b0);
        u_ring.idle(4);
        set_ring_reset(1'b1);

        // Access B in the first ring cycle after the reset with A's tag, and
        // three more in the next ring slots, before the bridge can open
        burst_after_ring_reset(first_tag, 32'h5CA7_0000 | first_port, second_port);

        // Then every few cycles until the bridge answers with data
        u_ring.tag = !first_tag;
        attempts = 0;
        do begin
            u_ring.access(2'd0, second_port, SCRATCH, '0, answer, own_slot, found, RETRY_WAIT);
            attempts++;
            $display("ring: access %0d after the burst: %s", attempts, u_ring.outcome(found, answer, own_slot));
            if (found && answer[31:0] == (32'h5CA7_0000 | first_port)) begin
                mismatch($sformatf("ring: the response of the read before the ring reset came back as a new access's (%s)",
                                   u_ring.describe(answer)));
            end
            else if (found && answer[55:54] == 2'd2 && answer[31:0] != (32'h5CA7_0000 | second_port)) begin
                mismatch($sformatf("ring: read after the ring reset returned %s, expected data 0x%08h",
                                   u_ring.describe(answer), 32'h5CA7_0000 | second_port));
            end
            u_ring.tag = first_tag;
        end while (!(found && answer[55:54] == 2'd2) && attempts < 60);
        u_ring.idle(RETRY_WAIT);
        if (u_ring.pending() != 0) begin
            mismatch($sformatf("ring: %0d late answers after the ring reset", u_ring.pending()));
        end
        if (attempts >= 60) begin
            mismatch("ring: bridge did not open after the ring reset");
        end
    endtask

    // A restart with init_rx clear: the port comes up again no sooner than
    // the quiet time, and then on the far end's next init flits
    task automatic check_quiet_time(int k, int unsigned quiet);
        int unsigned start;
        int unsigned seen;
        int unsigned up;
        start = cycle;
        seen  = restarts_seen[k];
        while ((restarts_seen[k] == seen || !line_up[k]) && cycle - start < quiet + start_limit()) begin
            @(posedge link_clk);
        end
        up = cycle - start;
        $display("port %0d: link up %0d cycles after its switch reset, quiet time %0d", k, up, quiet);
        if (up < quiet || up > quiet + 128) begin
            mismatch($sformatf("port %0d: link up %0d cycles after its switch reset, expected %0d to %0d",
                               k, up, quiet, quiet + 128));
        end
    endtask

    // Quiet time of port 2 lowered to the round trip and a margin
    localparam int SHORT_QUIET = 448;

    // Falls of sw_rx_ready timed against LINK_STATUS reads
    localparam int READ_FALLS = 16;
    localparam int FIRST_FALL = 8;

    // Port k's switch resets once, then again during each of a string of
    // LINK_STATUS reads, the fall one cycle later each time against the
    // ring cycle in which the bridge took the read. With the link down and
    // its window emptied by every restart, each read must give 0, so no
    // replay shows as in progress around a restart.
    task automatic restarts_under_reads(int k);
        logic [31:0] value;
        note_event(k);
        note_event(k ^ 1);
        switch_reset[k] = 1'b1;
        wait_cycles(20);
        switch_reset[k] = 1'b0;
        wait_cycles(60);

        for (int fall = FIRST_FALL; fall < FIRST_FALL + READ_FALLS; fall++) begin
            fork
                u_ring.must_read(k, LINK_STATUS, value);
                begin
                    do begin
                        @(posedge ring_clk);
                    end while (!ring_in_valid);
                    wait_cycles(fall);
                    switch_reset[k] = 1'b1;
                    wait_cycles(20);
                    switch_reset[k] = 1'b0;
                end
            join
            if (value != 32'h0) begin
                mismatch($sformatf("port %0d: LINK_STATUS read 0x%08h with sw_rx_ready falling %0d cycles after the bridge took the read, expected 0 while the link is down",
                                   k, value, fall));
            end
        end
        $display("port %0d: %0d LINK_STATUS reads across switch resets, the falls %0d to %0d cycles after the bridge took each",
                 k, READ_FALLS, FIRST_FALL, FIRST_FALL + READ_FALLS - 1);
    endtask

    // Small switch buffers keep the far transmitters short of credits, so a
    // wrong relayed count after the restart shows as an overrun or a dead lane
    task automatic run_switch_reset();
        int unsigned progress [PORTS][LANES];
        configure(128, 1'b0, 16, 8'hFF);
        bring_up();
        u_ring.must_write(2, REPLAY_TIMEOUT, SHORT_QUIET);
        replay_timeout[2] = SHORT_QUIET;
        set_traffic(1'b1);
        wait_cycles(1500);

        // Switch 2 resets as a NAK reaches port 2, so that the restart meets
        // a replay about to start, and only briefly, so that its switch link
        // is back while the line link is still down and staging holds beats
        inject_mode[2]  = INJECT_DATA;
        inject_beat[2]  = 11;
        inject_bit[2]   = 250;
        inject_after[2] = cycle;
        inject_left[2]  = 1;
        wait (naks_delivered[2] == 1);
        note_event(2);
        note_event(3);
        switch_reset[2] = 1'b1;
        fork
            check_quiet_time(2, SHORT_QUIET);
        join_none
        $display("port 2: switch reset at cycle %0d, as the NAK for seq %0d arrives", cycle, inject_seq[2]);
        wait_cycles(40);
        switch_reset[2] = 1'b0;

        // Switch 6 stays in reset long after its link has come up again
        note_event(6);
        note_event(7);
        switch_reset[6] = 1'b1;
        fork
            check_quiet_time(6, QUIET_TIME);
        join_none
        $display("port 6: switch reset at cycle %0d", cycle);
        fork
            wait_cycles(QUIET_TIME + 600);
            restarts_under_reads(4);
        join
        switch_reset[6] = 1'b0;

        wait_links_up(start_limit());
        wait_cycles(800);
        for (int k = 0; k < PORTS; k++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                progress[k][lane] = delivered_lane[k][lane];
            end
        end
        wait_cycles(1500);
        finish_traffic();
        expect_no_lane_dead(progress);
        report_losses();

        for (int k = 0; k < PORTS; k++) begin
            automatic int expected = (k >= 2) ? 1 : 0;
            if (restarts_seen[k] != expected) begin
                mismatch($sformatf("port %0d: %0d link restarts, expected %0d", k, restarts_seen[k], expected));
            end
            expect_counter(k, RESTARTS, (k == 4) ? READ_FALLS + 1 : expected, "RESTARTS");
        end
        for (int k = 2; k < PORTS; k += 4) begin
            if (restart_init_rx[k] != 1'b0 || restart_init_rx[k + 1] != 1'b1) begin
                mismatch($sformatf("restart init flits carried init_rx %0d from port %0d and %0d from port %0d, expected 0 and 1",
                                   restart_init_rx[k], k, restart_init_rx[k + 1], k + 1));
            end
        end
    endtask

    task automatic run_latency();
        int unsigned worst;
        int unsigned best;
        configure(128, 1'b0, 128, 8'hFF);
        bring_up();
        for (int k = 0; k < PORTS; k++) begin
            u_ring.must_write(k, CONTROL, 32'h1);
            u_ring.expect_read(k, CONTROL, 32'h1, 32'h1);
            loopback[k] = 1'b1;
        end
        set_traffic(1'b1);
        wait_cycles(300);
        set_traffic(1'b0);
        wait_cycles(60);

        worst = 0;
        best  = 32'hFFFF_FFFF;
        for (int k = 0; k < PORTS; k++) begin
            $display("port %0d: %0d loopback beats, %0d to %0d cycles", k, latency_count[k],
                     latency_min[k], latency_max[k]);
            if (latency_count[k] == 0 || latency_min[k] != 7 || latency_max[k] != 7 || probes_left[k] != 0) begin
                mismatch($sformatf("port %0d: switch-side latency %0d to %0d cycles over %0d beats (%0d lost), expected 7",
                                   k, latency_min[k], latency_max[k], latency_count[k], probes_left[k]));
            end
            worst = (latency_max[k] > worst) ? latency_max[k] : worst;
            best  = (latency_min[k] < best) ? latency_min[k] : best;
        end
        $display("FIGURE switch_latency_cycles %0d", worst);
        if (worst != best) begin
            mismatch($sformatf("switch-side latency differs between ports: %0d to %0d cycles", best, worst));
        end

        // Back to normal traffic through the line
        for (int k = 0; k < PORTS; k++) begin
            u_ring.must_write(k, CONTROL, 32'h0);
            loopback[k] = 1'b0;
        end
        set_traffic(1'b1);
        wait_cycles(1500);
        finish_traffic();
        expect_no_restarts();
    endtask

    // ------------------------------------------------------------------
    // Loopback set and cleared while the drain sends
    // ------------------------------------------------------------------

    // Each round the far switch sends a burst on lanes 0 and 5, as many
    // slots as the near switch has entries there, and stops. CONTROL bit 0
    // of the near port is set while the burst drains and cleared again,
    // while the near switch sends a slot in every cycle that it has a
    // credit for. A looped slot comes back to the switch that sent it, and
    // every other one must cross the line.
    localparam int DRAIN_ROUNDS   = 32;
    localparam int DRAIN_BURST    = 24;
    localparam int DRAIN_SEED     = 25;
    localparam int near_ports [2] = '{0, 7};

    int unsigned drain_met [PORTS];

    task automatic loopback_drain();
        int          near;
        int unsigned unfilled;

        configure(128, 1'b0, 128, 8'h00);
        foreach (near_ports[i]) begin
            near = near_ports[i];
            tx_lanes[near]     = 8'hFF;
            tx_lanes[near ^ 1] = 8'h21;
            tx_stop[near ^ 1]  = '{default: 0};
            for (int lane = 0; lane < LANES; lane++) begin
                rx_depth[near][lane] = (lane == 0 || lane == 5) ? DRAIN_BURST : 4;
            end
        end
        drain_met = '{default: 0};
        bring_up();
        set_traffic(1'b1);

        for (int round = 0; round < DRAIN_ROUNDS; round++) begin
            loopback_round(near_ports[round % 2], round);
        end

        // A write that meets the drain is one whose first looped slot
        // follows a slot from the pool by at most two cycles, with slots
        // of the burst still to drain after it
        foreach (near_ports[i]) begin
            near = near_ports[i];
            $display("port %0d: %0d of %0d writes met the drain, %0d slots looped back",
                     near, drain_met[near], DRAIN_ROUNDS / 2, looped_count[near]);
            if (drain_met[near] < DRAIN_ROUNDS * 3 / 8) begin
                mismatch($sformatf("port %0d: only %0d of %0d writes of CONTROL bit 0 met the drain",
                                   near, drain_met[near], DRAIN_ROUNDS / 2));
            end
        end

        // Staging credits all back once the near switches stop
        foreach (near_ports[i]) begin
            tx_enable[near_ports[i]] = 1'b0;
        end
        wait_cycles(4 * one_way_delay + 800);
        foreach (near_ports[i]) begin
            near = near_ports[i];
            for (int lane = 0; lane < LANES; lane++) begin
                if (credits_held[near][lane] != STAGING_DEPTH) begin
                    mismatch($sformatf("port %0d lane %0d: the switch holds %0d staging credits, expected %0d",
                                       near, lane, credits_held[near][lane], STAGING_DEPTH));
                end
            end
        end

        // With grants stopped the far port spends every credit it holds,
        // which must fill every entry that the near switch has granted
        foreach (near_ports[i]) begin
            near = near_ports[i];
            grants_held[near]  = 1'b1;
            tx_lanes[near ^ 1] = 8'hFF;
            tx_stop[near ^ 1]  = '{default: 32'hFFFF_FFFF};
        end
        wait_cycles(4 * one_way_delay + 800);
        foreach (near_ports[i]) begin
            near     = near_ports[i];
            unfilled = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (entries_outstanding[near][lane] != 0) begin
                    mismatch($sformatf("port %0d lane %0d: %0d switch entries granted and never filled",
                                       near, lane, entries_outstanding[near][lane]));
                end
                unfilled += entries_outstanding[near][lane];
            end
            $display("port %0d: %0d switch entries left unfilled with grants stopped", near, unfilled);
            tx_enable[near ^ 1] = 1'b0;
            grants_held[near]   = 1'b0;
        end

        // Slots still staged in the far ports go out as grants resume
        foreach (near_ports[i]) begin
            wait_until_delivered(near_ports[i], near_ports[i] ^ 1, 4000);
        end
        finish_traffic();
        expect_no_restarts();
    endtask

    task automatic loopback_round(int near, int round);
        int          far;
        int unsigned slots_before;
        int unsigned landed_before;
        int unsigned looped_before;
        int unsigned start;
        int unsigned delay;
        int unsigned hold;

        far = near ^ 1;
        wait_until_delivered(near, far, 4 * one_way_delay + 800);

        // Relayed credits back at the far port before the next burst
        wait_cycles(one_way_delay + 100);
        slots_before    = slots_new[far];
        landed_before   = data_landed[near];
        looped_before   = looped_count[near];
        tx_stop[far][0] = tx_seq[far][0] + DRAIN_BURST;
        tx_stop[far][5] = tx_seq[far][5] + DRAIN_BURST;
        start           = cycle;
        while (slots_new[far] != slots_before + 2 * DRAIN_BURST && cycle - start < 1000) begin
            @(posedge link_clk);
        end
        if (slots_new[far] != slots_before + 2 * DRAIN_BURST || data_landed[near] != landed_before) begin
            mismatch($sformatf("port %0d: burst of round %0d not sent in full before it landed", far, round));
        end

        // Set at a random point of the drain, hold, clear
        while (data_landed[near] == landed_before && cycle - start < 2000) begin
            @(posedge link_clk);
        end
        delay = scramble(DRAIN_SEED ^ (round << 8)) % 24;
        hold  = scramble(DRAIN_SEED ^ (round << 8) ^ 1) % 120;
        wait_cycles(delay);
        loop_armed[near] = 1'b1;
        u_ring.must_write(near, CONTROL, 32'h1);
        wait_cycles(hold);
        u_ring.must_write(near, CONTROL, 32'h0);
        wait_until_delivered(near, far, 1000);

        if (loop_armed[near] || looped_count[near] == looped_before) begin
            mismatch($sformatf("port %0d: no slot looped back in round %0d", near, round));
            return;
        end
        if (loop_first_gap[near] <= 2 && delivered[near] > loop_first_drained[near]) begin
            drain_met[near]++;
        end
        $display("round %2d port %0d: write %3d cycles after landing, first looped slot %0d cycles after a drained one, %2d slots drained after it, %3d looped",
                 round, near, delay, loop_first_gap[near], delivered[near] - loop_first_drained[near],
                 looped_count[near] - looped_before);
    endtask

    // Each marker beat flips every bit that the one before it set, and its
    // first toggle is timed at both ends of each direction
    task automatic run_latency_ports();
        localparam int MARKERS       = 4;
        localparam int WINDOW_CYCLES = 24;
        localparam int LIMIT         = 3;
        int unsigned shortest [PORTS][2];
        int unsigned longest  [PORTS][2];
        int unsigned measured [PORTS][2];
        bit          sampled  [PORTS][2][TAP_BITS];
        int          start;
        int          finish;
        int unsigned latency;
        int unsigned reference;
        int unsigned worst [2];
        string       cells [2];

        configure(128, 1'b0, 128, 8'hFF);
        bring_up();
        for (int k = 0; k < PORTS; k++) begin
            u_ring.must_write(k, CONTROL, 32'h1);
            u_ring.expect_read(k, CONTROL, 32'h1, 32'h1);
            loopback[k] = 1'b1;
        end
        for (int k = 0; k < PORTS; k++) begin
            for (int way = 0; way < 2; way++) begin
                shortest[k][way] = 32'hFFFF_FFFF;
                longest[k][way]  = 0;
                measured[k][way] = 0;
                sampled[k][way]  = '{default: 0};
            end
        end

        // Marker 0 only sets the flop banks to a known value
        for (int marker = 0; marker < MARKERS; marker++) begin
            foreach (tap_toggle[i, j]) tap_toggle[i][j] = '{default: 32'hFFFF_FFFF};
            marker_lane  = (marker % 2 == 1) ? 3'd7 : 3'd0;
            marker_data  = (marker % 2 == 1) ? '1 : '0;
            taps_armed   = 1'b1;
            marker_cycle = cycle + 2;
            wait_cycles(WINDOW_CYCLES);
            taps_armed   = 1'b0;
            wait_cycles(4);
            if (marker == 0) begin
                continue;
            end

            // A bit is timed when both ends toggled. The partition output
            // flop falls back to the pool's read data after a loopback beat,
            // so there one of two markers leaves a bit unchanged.
            for (int k = 0; k < PORTS; k++) begin
                for (int way = 0; way < 2; way++) begin
                    start  = (way == 0) ? TX_SOUTH : RX_PORT;
                    finish = (way == 0) ? TX_PORT : RX_SOUTH;
                    for (int index = 0; index < TAP_BITS; index++) begin
                        if (tap_toggle[k][start][index] == 32'hFFFF_FFFF) begin
                            continue;
                        end
                        if (tap_toggle[k][finish][index] == 32'hFFFF_FFFF) begin
                            mismatch($sformatf("port %0d %s: tap bit %0d of marker %0d never reached the far flop",
                                               k, way_name(way), index, marker));
                            continue;
                        end
                        latency = tap_toggle[k][finish][index] - tap_toggle[k][start][index];
                        shortest[k][way] = (latency < shortest[k][way]) ? latency : shortest[k][way];
                        longest[k][way]  = (latency > longest[k][way]) ? latency : longest[k][way];
                        if (!sampled[k][way][index]) begin
                            measured[k][way]++;
                        end
                        sampled[k][way][index] = 1'b1;
                    end
                end
            end
        end

        if (tap_cycles == 0) begin
            mismatch("no tap was sampled, the build lacks the latency monitor");
        end

        $display("");
        $display("Switch-side latency in link_clk cycles, port flop to south-edge flop");
        $display("");
        $display("port  switch to link  link to switch  bits timed  loopback pin to pin");
        for (int k = 0; k < PORTS; k++) begin
            for (int way = 0; way < 2; way++) begin
                cells[way] = (measured[k][way] == 0) ? "none" : span(shortest[k][way], longest[k][way]);
            end
            $display("%-4d  %-14s  %-14s  %3d, %3d    %0d", k, cells[0], cells[1],
                     measured[k][0], measured[k][1], marker_max[k]);
        end
        $display("");

        worst = '{default: 0};
        for (int k = 0; k < PORTS; k++) begin
            for (int way = 0; way < 2; way++) begin
                reference = longest[0][way];
                if (measured[k][way] != TAP_BITS) begin
                    mismatch($sformatf("port %0d %s: %0d of %0d bits timed",
                                       k, way_name(way), measured[k][way], TAP_BITS));
                end
                if (measured[k][way] == 0) begin
                    continue;
                end
                if (shortest[k][way] != longest[k][way]) begin
                    mismatch($sformatf("port %0d %s: bits differ, %s cycles",
                                       k, way_name(way), span(shortest[k][way], longest[k][way])));
                end
                if (longest[k][way] > LIMIT) begin
                    mismatch($sformatf("port %0d %s: %0d cycles, at most %0d allowed",
                                       k, way_name(way), longest[k][way], LIMIT));
                end
                if (shortest[k][way] != reference || longest[k][way] != reference) begin
                    mismatch($sformatf("port %0d %s: %s cycles, port 0 takes %0d",
                                       k, way_name(way), span(shortest[k][way], longest[k][way]), reference));
                end
                worst[way] = (longest[k][way] > worst[way]) ? longest[k][way] : worst[way];
            end
            if (markers_left[k] != 0 || marker_min[k] != marker_max[k]) begin
                mismatch($sformatf("port %0d: %0d marker beats not returned, pin to pin %s cycles",
                                   k, markers_left[k], span(marker_min[k], marker_max[k])));
            end
        end
        $display("FIGURE switch_to_link_cycles %0d", worst[0]);
        $display("FIGURE link_to_switch_cycles %0d", worst[1]);
    endtask

    function automatic string way_name(int way);
        return (way == 0) ? "switch to link" : "link to switch";
    endfunction

    function automatic string span(int unsigned shortest, int unsigned longest);
        return (shortest == longest) ? $sformatf("%0d", longest) : $sformatf("%0d to %0d", shortest, longest);
    endfunction

    // CONTROL bit 0 belongs to the register map, so the run goes on to the
    // loopback drain once the register checks are done
    task automatic run_registers();
        register_checks();
        start_afresh();
        loopback_drain();
    endtask

    task automatic register_checks();
        logic [31:0] status;
        int          nodes [4];
        int          odd_counts;
        configure(128, 1'b0, 128, 8'hFF);
        bring_up();
        wait_cycles(200);

        // Reset values on every node
        for (int k = 0; k < PORTS; k++) begin
            u_ring.expect_read(k, CONTROL, 32'h0);
            u_ring.expect_read(k, REPLAY_TIMEOUT, 32'd1024);
            for (int address = TX_FLITS; address <= SCRATCH; address++) begin
                u_ring.expect_read(k, address, 32'h0);
            end
            u_ring.expect_read(k, LINK_STATUS, 32'h0000_0003, 32'h00FF_3F07);
            expect_rx_status(k, 0);
        end

        // Every writable register gets its own value before any is read
        // back, once upwards and once downwards through the map, so that
        // one decoded address written twice shows
        nodes = '{0, 3, 4, 7};
        foreach (nodes[n]) begin
            automatic int k = nodes[n];
            for (int pass = 0; pass < 2; pass++) begin
                for (int i = 0; i < WRITABLE; i++) begin
                    automatic int address = writable[pass == 0 ? i : WRITABLE - 1 - i];
                    u_ring.must_write(k, address, register_pattern(k, address, pass));
                end
                for (int i = 0; i < WRITABLE; i++) begin
                    u_ring.expect_read(k, writable[i],
                                       register_pattern(k, writable[i], pass) & register_bits(writable[i]));
                end
            end

            u_ring.must_write(k, SCRATCH, 32'hFFFF_FFFF);
            u_ring.expect_read(k, SCRATCH, 32'hFFFF_FFFF);
            u_ring.must_write(k, SCRATCH, 32'hA5A5_5A5A ^ k);
            u_ring.must_write(k, CONTROL, 32'h0);
            u_ring.expect_read(k, CONTROL, 32'h0, 32'h1);
            u_ring.must_write(k, REPLAY_TIMEOUT, 32'd1024);

            // Refused accesses change nothing
            u_ring.must_read(k, LINK_STATUS, status);
            u_ring.expect_error(2'd1, k, LINK_STATUS, ~status);
            u_ring.expect_read(k, LINK_STATUS, status);
            u_ring.must_read(k, RX_STATUS, status);
            u_ring.expect_error(2'd1, k, RX_STATUS, ~status);
            u_ring.expect_read(k, RX_STATUS, status, 32'h0000_01FF);
            u_ring.expect_error(2'd0, k, 7'h0B, '0);
            u_ring.expect_error(2'd1, k, 7'h0B, 32'h1);
            u_ring.expect_error(2'd0, k, 7'h7F, '0);
            u_ring.expect_error(2'd1, k, 7'h40, 32'h1);
        end
        u_ring.expect_read(0, SCRATCH, 32'hA5A5_5A5A);

        busy_bridge();
        outer_ring_passing();

        // Counters against the line monitors, with one error on line 1,
        // each counting on from its own start
        for (int k = 0; k < PORTS; k++) begin
            for (int address = TX_FLITS; address <= RESTARTS; address++) begin
                u_ring.must_write(k, address, counter_start(k, address));
            end
        end
        set_traffic(1'b1);
        wait_cycles(600);
        inject_mode[1]  = INJECT_DATA;
        inject_beat[1]  = 9;
        inject_bit[1]   = 3;
        inject_after[1] = cycle;
        inject_left[1]  = 1;
        wait_cycles(1200 - 16 * PORTS);

        // Switches stop a flit apart, so that the counts differ in their
        // low bits and some are odd
        for (int k = 0; k < PORTS; k++) begin
            tx_enable[k] = 1'b0;
            wait_cycles(16);
        end
        finish_traffic();
        odd_counts = 0;
        for (int k = 0; k < PORTS; k++) begin
            odd_counts += flits_new[k] % 2;
        end
        if (odd_counts == 0) begin
            mismatch("lines 0 to 7: every line sent an even number of data flits, so no counter ends on an odd count");
        end
        for (int k = 0; k < PORTS; k++) begin
            expect_counter(k, TX_FLITS, counter_start(k, TX_FLITS) + flits_new[k], "TX_FLITS");
            expect_counter(k, TX_REPLAYED, counter_start(k, TX_REPLAYED) + flits_replayed[k], "TX_REPLAYED");
            expect_counter(k, RX_FLITS, counter_start(k, RX_FLITS) + flits_new[k ^ 1], "RX_FLITS");
            expect_counter(k, RX_ERRORS, counter_start(k, RX_ERRORS) + injected[k ^ 1], "RX_ERRORS");
            expect_counter(k, NAKS_SENT, counter_start(k, NAKS_SENT) + naks_flagged[k], "NAKS_SENT");
            expect_counter(k, RESTARTS, counter_start(k, RESTARTS), "RESTARTS");
            u_ring.expect_read(k, LINK_STATUS, 32'h0000_0003 | ((flits_new[k] % 256) << 16), 32'h00FF_3F07);
            expect_rx_status(k, flits_new[k ^ 1] % 256);
        end
        if (injected[1] != 1) begin
            mismatch("line 1: the error was not injected");
        end
    endtask

    // ------------------------------------------------------------------
    // Holds on port 0 and its partner, staging wrap on port 3
    // ------------------------------------------------------------------

    // Port 0's switch buffer for the partner's burst: a few slots of lane 0
    // spread through many of lane 7, within the pool bound with a flit landing
    localparam int BURST_LOW  = 6;
    localparam int BURST_HIGH = 36;
    localparam int NAK_SPAN   = 64;

    bit release_done = 1'b0;

    task automatic run_holds();
        configure(240, 1'b0, 256, 8'h00);
        tx_lanes[0] = 8'hFF;
        tx_lanes[1] = 8'h81;
        for (int lane = 0; lane < LANES; lane++) begin
            rx_depth[0][lane] = 0;
        end
        rx_depth[0][0]   = BURST_LOW;
        rx_depth[0][7]   = BURST_HIGH;
        tx_spacing[1][0] = 8;
        bring_up();

        hold_line_ready();
        wrap_staging();
        repeated_naks();
        hold_drain(1'b0);
        hold_drain(1'b1);

        finish_traffic();
        report_losses();
        for (int k = 0; k < PORTS; k++) begin
            automatic int expected = (k < 4) ? 1 : 0;
            if (restarts_seen[k] != expected) begin
                mismatch($sformatf("port %0d: %0d link restarts, expected %0d", k, restarts_seen[k], expected));
            end
        end
        expect_counter(0, RESTARTS, 1, "RESTARTS");
        expect_counter(1, NAKS_SENT, naks_flagged[1], "NAKS_SENT");
        expect_counter(0, TX_REPLAYED, flits_replayed[0], "TX_REPLAYED");
    endtask

    // ------------------------------------------------------------------
    // Link start: a one-end reset as the link comes up, and a full flit
    // ------------------------------------------------------------------

    // Port 0 sends lane 0 throughout. Switch 1 resets just after port 1's
    // link comes up, while init flits of port 0 with init_rx set are still
    // in the channel. Port 1 must stay down until port 0 has restarted on
    // its init flits, and no slot that port 0 sends after that restart may
    // be lost.
    task automatic one_end_reset();
        int unsigned start;
        int unsigned reset_cycle;
        int unsigned up_cycle;
        int unsigned seen;
        int          stale;
        logic [31:0] value;

        start = cycle;
        while (!line_up[1] && cycle - start < start_limit()) begin
            @(posedge link_clk);
        end
        note_event(0);
        note_event(1);
        seen            = restarts_seen[1];
        reset_cycle     = cycle;
        switch_reset[1] = 1'b1;

        // Init flits with init_rx set that land after the restart has taken effect
        stale = (int'(init_rx_cycle[0] + one_way_delay) - int'(reset_cycle) - 8) / 16;
        $display("port 1: link up, switch reset at cycle %0d, %0d init flits of port 0 with init_rx set still to land",
                 reset_cycle, stale);
        if (!line_up[1] || stale < 2) begin
            mismatch("port 1: the switch reset missed the init flits of port 0 in the channel");
        end
        wait_cycles(18);
        switch_reset[1] = 1'b0;

        // Down, then up again only after port 0 has restarted
        while ((restarts_seen[1] == seen || !line_up[1]) && cycle - reset_cycle < start_limit()) begin
            @(posedge link_clk);
        end
        up_cycle = cycle;
        u_ring.must_read(0, RESTARTS, value);
        $display("port 1: link up again at cycle %0d, port 0 restarts %0d (line from cycle %0d), RESTARTS of port 0 read %0d",
                 up_cycle, restarts_seen[0], restart_cycle[0], value);
        if (restarts_seen[0] != 1 || restart_cycle[0] >= up_cycle || value != 1) begin
            mismatch($sformatf("port 1: link up at cycle %0d, before port 0 restarted (restarts %0d, RESTARTS read %0d)",
                               up_cycle, restarts_seen[0], value));
        end

        // First lane 0 slot on line 0 after its restart
        start = cycle;
        while (!restart_slot_seen[0][0] && cycle - start < start_limit()) begin
            @(posedge link_clk);
        end
        if (!restart_slot_seen[0][0]) begin
            mismatch("line 0: no lane 0 slot after the restart");
        end
        protect_from[1][0] = restart_slot[0][0];
        $display("line 0: first lane 0 slot after the restart is seq %0d", restart_slot[0][0]);
    endtask

    // Port 2 stages 15 beats of lane 3 before its link is up, so its first
    // data flit carries lane 3 in every slot. Once lines 2 and 4 are stopped
    // at a flit boundary, port 3's pool must be back at the level of the
    // untouched port 5.
    task automatic full_flit_one_lane();
        logic [31:0] reference;
        logic [31:0] status;

        wait_until_delivered(3, 2, start_limit());
        $display("line 2: %0d data flits with %0d slots, port 3 lane 3 got %0d",
                 flits_new[2], slots_new[2], delivered_lane[3][3]);
        if (flits_new[2] != 1 || slots_new[2] != SLOTS || delivered_lane[3][3] != SLOTS) begin
            mismatch($sformatf("line 2: %0d slots of lane 3 went in %0d flits, expected one full flit",
                               slots_new[2], flits_new[2]));
        end

        line_stop[2] = 1'b1;
        line_stop[4] = 1'b1;
        wait_cycles(one_way_delay + 64);
        u_ring.must_read(5, RX_STATUS, reference);
        u_ring.must_read(3, RX_STATUS, status);
        line_stop[2] = 1'b0;
        line_stop[4] = 1'b0;
        $display("pool slots in use with the line stopped: port 3 %0d, port 5 %0d", status[23:16], reference[23:16]);
        if (status[23:16] != reference[23:16]) begin
            mismatch($sformatf("port 3: %0d pool slots in use after the full flit of lane 3 drained, idle level %0d",
                               status[23:16], reference[23:16]));
        end
    endtask

    task automatic run_startup();
        configure(128, 1'b0, 128, 8'h00);
        tx_lanes[0] = 8'h01;
        tx_lanes[2] = 8'h08;
        for (int lane = 0; lane < LANES; lane++) begin
            rx_depth[3][lane] = (lane == 3) ? STAGING_DEPTH : 0;
        end
        tx_stop[2][3] = SLOTS;
        tx_enable[0]  = 1'b1;
        tx_enable[2]  = 1'b1;
        release_resets();

        one_end_reset();
        full_flit_one_lane();

        wait_cycles(1500);
        finish_traffic();
        report_losses();
        for (int k = 0; k < PORTS; k++) begin
            automatic int expected = (k < 2) ? 1 : 0;
            if (restarts_seen[k] != expected) begin
                mismatch($sformatf("port %0d: %0d link restarts, expected %0d", k, restarts_seen[k], expected));
            end
            expect_counter(k, RESTARTS, expected, "RESTARTS");
        end
    endtask

    task automatic wait_until_delivered(int target, int source, int unsigned limit);
        bit done;
        int unsigned start;
        start = cycle;
        do begin
            @(posedge link_clk);
            done = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                done = done && rx_next[target][lane] == tx_seq[source][lane];
            end
        end while (!done && cycle - start < limit);
        if (!done) begin
            mismatch($sformatf("port %0d: slots from port %0d still missing after %0d cycles", target, source, limit));
        end
    endtask

    // Ready low for 3, then 20 cycles of every 64, so that the output
    // buffer of line 0 fills up and issue has to stop
    task automatic hold_line_ready();
        int unsigned start_count;
        start_count  = delivered[1];
        tx_enable[0] = 1'b1;
        foreach (ready_hold[k]) begin
            ready_hold[k] = (k == 0) ? 3 : 0;
        end
        wait_cycles(640);
        ready_hold[0] = 20;
        wait_cycles(640);
        ready_hold[0] = 0;
        $display("port 1: %0d slots delivered while line 0 was held", delivered[1] - start_count);
        if (delivered[1] - start_count < 400) begin
            mismatch($sformatf("port 1: %0d slots in 1280 cycles of held line ready", delivered[1] - start_count));
        end
    endtask

    // Every staging queue of ports 0 and 3 stops with bit 4 of its write
    // count set and drains, then both switches reset: each lane must get
    // its 16 credits. Lane L stops at 16 + 2L modulo 32, so that the lanes
    // of a port hold different pointers.
    task automatic wrap_staging();
        bit          reached;
        int unsigned start;
        int          ports [2];
        ports        = '{0, 3};
        tx_lanes[3]  = 8'hFF;
        tx_enable[3] = 1'b1;
        foreach (ports[i]) begin
            for (int lane = 0; lane < LANES; lane++) begin
                tx_stop[ports[i]][lane] = tx_seq[ports[i]][lane] +
                                          (16 + 2 * lane + 32 - tx_seq[ports[i]][lane] % 32) % 32;
            end
        end
        start = cycle;
        do begin
            @(posedge link_clk);
            reached = 1'b1;
            foreach (ports[i]) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    reached = reached && tx_seq[ports[i]][lane] == tx_stop[ports[i]][lane];
                end
            end
        end while (!reached && cycle - start < 2000);
        wait_until_delivered(1, 0, 2000);
        wait_until_delivered(2, 3, 2000);
        foreach (ports[i]) begin
            automatic int k = ports[i];
            $display("port %0d: staging write counts %0d %0d %0d %0d %0d %0d %0d %0d, switch reset at cycle %0d", k,
                     tx_seq[k][0], tx_seq[k][1], tx_seq[k][2], tx_seq[k][3],
                     tx_seq[k][4], tx_seq[k][5], tx_seq[k][6], tx_seq[k][7], cycle);
        end

        for (int k = 0; k < 4; k++) begin
            note_event(k);
        end
        switch_reset[0] = 1'b1;
        switch_reset[3] = 1'b1;
        wait_cycles(40);
        switch_reset[0] = 1'b0;
        switch_reset[3] = 1'b0;
        wait_links_up(start_limit());
        wait_cycles(100);
        check_fresh_credits(0);
        check_fresh_credits(3);
        tx_stop[0]   = '{default: 32'hFFFF_FFFF};
        tx_stop[3]   = '{default: 32'hFFFF_FFFF};
        tx_enable[3] = 1'b0;
    endtask

    // With the partner's NAK span short and the round trip long, port 1
    // asks again for the corrupted flit while port 0 replays from it
    task automatic repeated_naks();
        int unsigned naks_before;
        int unsigned replays_before;
        u_ring.must_write(1, REPLAY_TIMEOUT, NAK_SPAN);
        replay_timeout[1] = NAK_SPAN;
        wait_cycles(300);
        naks_before    = naks_flagged[1];
        replays_before = replays_started[0];

        inject_mode[0]  = INJECT_DATA;
        inject_beat[0]  = 6;
        inject_bit[0]   = 33;
        inject_after[0] = cycle;
        inject_left[0]  = 1;
        wait (injected[0] == 1);
        $display("line 0: seq %0d corrupted at cycle %0d", inject_seq[0], inject_cycle[0]);
        wait_cycles(6 * one_way_delay);

        $display("port 1: %0d NAKs for one error, port 0: %0d replays", naks_flagged[1] - naks_before,
                 replays_started[0] - replays_before);
        if (naks_flagged[1] - naks_before < 2) begin
            mismatch($sformatf("port 1: %0d NAKs for one error with a NAK span of %0d cycles, expected repeats",
                               naks_flagged[1] - naks_before, NAK_SPAN));
        end
        if (replays_started[0] - replays_before != 1) begin
            mismatch($sformatf("line 0: %0d replays for one error, the repeated NAKs must be ignored",
                               replays_started[0] - replays_before));
        end
        u_ring.must_write(1, REPLAY_TIMEOUT, 32'd1024);
        replay_timeout[1] = 1024;
        tx_enable[0] = 1'b0;
        wait_until_delivered(1, 0, 4 * one_way_delay + 800);
    endtask

    // The partner sends its burst before the loopback holds port 0's
    // drain, and the burst lands while it is held. Released after the
    // whole burst, the pool count is read first; released after its first
    // flit, later lane 0 slots overtake a backlog of lane 7.
    task automatic hold_drain(bit mid_burst);
        int unsigned slots_before;
        int unsigned flits_before;
        int unsigned landed_before;
        int unsigned delivered_before;
        int unsigned low_before;
        int unsigned high_before;
        int unsigned flits;
        int unsigned start;
        logic [31:0] status;

        wait_until_delivered(0, 1, 4 * one_way_delay + 800);
        wait_cycles(100);
        slots_before     = slots_new[1];
        flits_before     = flits_new[1];
        landed_before    = data_landed[0];
        delivered_before = delivered[0];
        low_before       = delivered_lane[0][0];
        high_before      = delivered_lane[0][7];
        tx_stop[1][0]    = tx_seq[1][0] + BURST_LOW;
        tx_stop[1][7]    = tx_seq[1][7] + BURST_HIGH;
        tx_enable[1]     = 1'b1;

        start = cycle;
        while (slots_new[1] != slots_before + BURST_LOW + BURST_HIGH && cycle - start < 1000) begin
            @(posedge link_clk);
        end
        flits = flits_new[1] - flits_before;
        u_ring.must_write(0, CONTROL, 32'h1);
        loopback[0] = 1'b1;
        $display("port 1: burst of %0d slots in %0d flits, drain of port 0 held at cycle %0d",
                 slots_new[1] - slots_before, flits, cycle);
        if (slots_new[1] != slots_before + BURST_LOW + BURST_HIGH || data_landed[0] != landed_before) begin
            mismatch("port 0: the burst was not sent in full before the drain hold");
        end

        if (!mid_burst) begin
            while (data_landed[0] != landed_before + flits && cycle - start < 2000) begin
                @(posedge link_clk);
            end
            wait_cycles(40);
            u_ring.must_read(0, RX_STATUS, status);
            $display("port 0: %0d pool slots in use with the drain held", status[23:16]);
            if (status[23:16] < BURST_LOW + BURST_HIGH || status[23:16] > BURST_LOW + BURST_HIGH + SLOTS + 2) begin
                mismatch($sformatf("port 0: %0d pool slots in use with %0d slots held, expected %0d to %0d",
                                   status[23:16], BURST_LOW + BURST_HIGH, BURST_LOW + BURST_HIGH,
                                   BURST_LOW + BURST_HIGH + SLOTS + 2));
            end
            if (delivered[0] != delivered_before) begin
                mismatch($sformatf("port 0: %0d slots drained while the loopback was set", delivered[0] - delivered_before));
            end
            u_ring.must_write(0, CONTROL, 32'h0);
            loopback[0] = 1'b0;
        end
        else begin
            while (data_landed[0] == landed_before && cycle - start < 2000) begin
                @(posedge link_clk);
            end
            release_done = 1'b0;
            fork
                begin
                    u_ring.must_write(0, CONTROL, 32'h0);
                    release_done = 1'b1;
                end
            join_none
            while (delivered_lane[0][0] != low_before + BURST_LOW && cycle - start < 2000) begin
                @(posedge link_clk);
            end
            $display("port 0: lane 0 done with %0d of %0d lane 7 slots still in the pool",
                     high_before + BURST_HIGH - delivered_lane[0][7], BURST_HIGH);
            if (delivered_lane[0][7] >= high_before + BURST_HIGH) begin
                mismatch("port 0: lane 0 never overtook a backlog of lane 7 after the drain hold");
            end
            while (!release_done) begin
                @(posedge link_clk);
            end
            loopback[0] = 1'b0;
        end

        wait_until_delivered(0, 1, 1000);
        tx_enable[1] = 1'b0;
        u_ring.must_read(0, RX_STATUS, status);
        if (status[23:16] > SLOTS + 2) begin
            mismatch($sformatf("port 0: %0d pool slots in use after the burst drained, at most %0d expected",
                               status[23:16], SLOTS + 2));
        end
    endtask

    localparam int WRITABLE = 9;
    localparam int writable [WRITABLE] = '{CONTROL, REPLAY_TIMEOUT, TX_FLITS, TX_REPLAYED, RX_FLITS,
                                           RX_ERRORS, NAKS_SENT, RESTARTS, SCRATCH};

    // CONTROL bit 0 stays clear, so that no loopback starts in the middle of
    // the check; the unlisted bits of both narrow registers are set
    function automatic logic [31:0] register_pattern(int port, int address, int pass);
        case (address)
            CONTROL:        return 32'hFFFF_FFFE;
            REPLAY_TIMEOUT: return 32'hABCD_0280 + 16 * pass + port;
            default:        return 32'h1234_5600 ^ (address << 8) ^ (pass << 16) ^ port;
        endcase
    endfunction

    // The listed bits; the others read as 0
    function automatic logic [31:0] register_bits(int address);
        case (address)
            CONTROL:        return 32'h1;
            REPLAY_TIMEOUT: return 32'hFFFF;
            default:        return 32'hFFFF_FFFF;
        endcase
    endfunction

    // Bits 10 to 31 set, so that a short count reads every upper bit as
    // one, and low bits of its own for each counter
    function automatic logic [31:0] counter_start(int port, int address);
        return 32'hFFFF_FC00 | (port << 4) | address;
    endfunction

    // Idle flits land in the pool too, so only the bound on its use is fixed
    task automatic expect_rx_status(int port, logic [7:0] expected);
        logic [31:0] value;
        u_ring.must_read(port, RX_STATUS, value);
        if (value[8:0] != {1'b0, expected} || value[23:16] > POOL_BOUND) begin
            mismatch($sformatf("port %0d: RX_STATUS 0x%08h, expected number %0d, no NAK outstanding, pool at most %0d",
                               port, value, expected, POOL_BOUND));
        end
    endtask

    // A second request while the bridge holds one: an error in its own slot
    task automatic busy_bridge();
        logic [55:0] first;
        logic [55:0] second;
        logic [55:0] answer;
        int unsigned first_cycle;
        int unsigned second_cycle;
        int unsigned answer_cycle;
        bit          found;

        first  = u_ring.frame(2'd0, 1'b0, 0, 7, SCRATCH, '0);
        second = u_ring.frame(2'd0, 1'b1, 0, 2, RX_ERRORS, '0);
        u_ring.put_pair(first, second, first_cycle, second_cycle);

        u_ring.collect(1'b1, second_cycle, found, answer, answer_cycle);
        if (!found || answer_cycle != second_cycle + 2 ||
            answer != u_ring.frame(2'd3, 1'b1, 0, 2, RX_ERRORS, '0)) begin
            mismatch($sformatf("ring: second request to a busy bridge answered %s in ring cycle +%0d, expected an error in its own slot",
                               found ? u_ring.describe(answer) : "nothing", answer_cycle - second_cycle));
        end
        u_ring.collect(1'b0, first_cycle, found, answer, answer_cycle);
        if (!found || answer[55:54] != 2'd2 || answer[31:0] != (32'hA5A5_5A5A ^ 7)) begin
            mismatch($sformatf("ring: request held by the bridge answered %s, expected SCRATCH of port 7",
                               u_ring.outcome(found, answer, 1'b0)));
        end
        u_ring.tag = 1'b0;
    endtask

    // Frames for other clusters, and responses, pass in one ring cycle
    task automatic outer_ring_passing();
        logic [55:0] passing  [3];
        logic [55:0] expected [3];
        logic [55:0] answer;
        int unsigned sent;
        int unsigned answer_cycle;
        bit          found;

        passing[0]  = u_ring.frame(2'd0, 1'b1, 3, 5, SCRATCH, '0);
        expected[0] = u_ring.frame(2'd0, 1'b1, 2, 5, SCRATCH, '0);
        passing[1]  = u_ring.frame(2'd2, 1'b0, 0, 4, TX_FLITS, 32'hDEC0_0DED);
        expected[1] = passing[1];
        passing[2]  = u_ring.frame(2'd3, 1'b1, 6, 1, 7'h33, 32'h0);
        expected[2] = passing[2];
        for (int i = 0; i < 3; i++) begin
            u_ring.put(passing[i], sent);
            u_ring.next_frame(found, answer, answer_cycle);
            if (!found || answer != expected[i] || answer_cycle != sent + 2) begin
                mismatch($sformatf("ring: frame %s for elsewhere came out as %s",
                                   u_ring.describe(passing[i]), u_ring.outcome(found, answer, 1'b0)));
            end
        end
    endtask

    function automatic void report_losses();
        for (int k = 0; k < PORTS; k++) begin
            $display("port %0d: %0d slots delivered, %0d lost across the reset (bound %0d), %0d beats discarded at the switch, %0d link restarts",
                     k, delivered[k], lost[k], loss_bound(), beats_discarded[k], restarts_seen[k]);
        end
    endfunction

    function automatic void check_fresh_credits(int k);
        for (int lane = 0; lane < LANES; lane++) begin
            if (fresh_credits[k][lane] != STAGING_DEPTH) begin
                mismatch($sformatf("port %0d lane %0d: %0d staging credits after the reset, expected %0d",
                                   k, lane, fresh_credits[k][lane], STAGING_DEPTH));
            end
        end
        if (!fresh_in_order[k]) begin
            mismatch($sformatf("port %0d: staging credits after the reset not lowest lane first", k));
        end
        $display("port %0d: staging credits after the reset %0d %0d %0d %0d %0d %0d %0d %0d, %s", k,
                 fresh_credits[k][0], fresh_credits[k][1], fresh_credits[k][2], fresh_credits[k][3],
                 fresh_credits[k][4], fresh_credits[k][5], fresh_credits[k][6], fresh_credits[k][7],
                 fresh_in_order[k] ? "lowest lane first" : "out of order");
    endfunction

    // Every lane of every port moved again after the event
    function automatic void expect_no_lane_dead(int unsigned progress [PORTS][LANES]);
        for (int k = 0; k < PORTS; k++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (delivered_lane[k][lane] == progress[k][lane]) begin
                    mismatch($sformatf("port %0d lane %0d: nothing delivered in the last phase", k, lane));
                end
            end
        end
    endfunction

    // ==================================================================
    // Run selection
    // ==================================================================

    initial begin
        void'($value$plusargs("test=%s", test_name));
        if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
            watchdog_cycles = 60000;
        end
        clear_state();
        build_crc_table();
        check_vectors();
        case (test_name)
            "workload":       run_workload();
            "one_lane":       run_one_lane();
            "paced":          run_paced();
            "crc_error":      run_crc_error();
            "replay_errors":  run_replay_errors();
            "link_reset":     run_link_reset();
            "ring_reset":     run_ring_reset();
            "switch_reset":   run_switch_reset();
            "latency":        run_latency();
            "latency_ports":  run_latency_ports();
            "registers":      run_registers();
            "holds":          run_holds();
            "startup":        run_startup();
            default:          mismatch($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule
