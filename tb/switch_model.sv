// ======================================================================
// switch_model.sv    Switch core behind one port of the cluster
// ======================================================================

`timescale 1ns / 1ps

module switch_model
    import bench_pkg::*;
#(
    parameter int PORT = 0
) (
    input  logic         clk,

    output logic         tx_valid,
    output logic [2:0]   tx_lane,
    output logic [255:0] tx_data,
    input  logic         tx_ready,
    input  logic         tx_credit_valid,
    input  logic [2:0]   tx_credit_lane,

    input  logic         rx_valid,
    input  logic [2:0]   rx_lane,
    input  logic [255:0] rx_data,
    output logic         rx_ready,
    output logic         rx_credit_valid,
    output logic [2:0]   rx_credit_lane
);

    localparam int DRAIN_STOP  = 10;
    localparam int LOOP_CYCLES = 7;

    int unsigned tx_credits       [LANES];
    int unsigned tx_sent_since_up [LANES];
    int unsigned rx_outstanding   [LANES];
    int unsigned rx_owed          [LANES];
    int unsigned lane_sent_cycle  [LANES];
    int unsigned tx_pointer       = 0;
    int unsigned grant_pointer    = 0;
    bit          link_was_up      = 1'b0;
    int unsigned fresh_last_lane  = 0;
    int unsigned ready_low_cycles = 0;

    // Loopback probes
    typedef struct {
        int unsigned  cycle;
        logic [2:0]   lane;
        logic [255:0] data;
    } probe_t;

    probe_t      probes [$];
    probe_t      markers [$];
    int unsigned probe_seq = 0;

    // Cleared at time zero, as a gate-level run fills what is left
    // uninitialised, and again when a run starts afresh
    function automatic void clear_model();
        tx_credits       = '{default: 0};
        tx_sent_since_up = '{default: 0};
        rx_outstanding   = '{default: 0};
        rx_owed          = '{default: 0};
        lane_sent_cycle  = '{default: 0};
        tx_pointer       = 0;
        grant_pointer    = 0;
        link_was_up      = 1'b0;
        fresh_last_lane  = 0;
        ready_low_cycles = 0;
        probes.delete();
        markers.delete();
        probe_seq        = 0;
        tx_valid         = 1'b0;
        tx_lane          = '0;
        tx_data          = '0;
        rx_ready         = 1'b0;
        rx_credit_valid  = 1'b0;
        rx_credit_lane   = '0;
    endfunction

    initial clear_model();

    always @(clear_models) clear_model();

    // A loopback beat comes back unchanged, in order, on its own port
    function automatic void check_loopback();
        int unsigned latency;
        if (probes.size() == 0 || slot_port(rx_data) != PORT) begin
            mismatch($sformatf("port %0d: loopback beat %h that this port did not send", PORT, rx_data));
            return;
        end
        if (probes[0].data != rx_data || probes[0].lane != rx_lane) begin
            mismatch($sformatf("port %0d: loopback returned lane %0d data %h, sent lane %0d data %h",
                               PORT, rx_lane, rx_data, probes[0].lane, probes[0].data));
        end

        // Driven after edge n, taken at edge n+1; seen here, held since the edge before
        latency = cycle - probes[0].cycle - 2;
        latency_min[PORT] = (latency < latency_min[PORT]) ? latency : latency_min[PORT];
        latency_max[PORT] = (latency > latency_max[PORT]) ? latency : latency_max[PORT];
        latency_count[PORT]++;
        void'(probes.pop_front());
    endfunction

    // A slot that carries this port's own number was looped in the
    // partition. It must be one that this switch sent and that has neither
    // come back before nor crossed the line, and it must take the loopback's
    // fixed delay, which also keeps the looped slots in the order sent.
    function automatic void check_looped_slot();
        int          lane;
        int unsigned seq;
        int unsigned latency;
        lane = slot_lane(rx_data);
        seq  = slot_seq(rx_data);
        if (lane != rx_lane || seq >= tx_seq[PORT][lane] || tx_seq[PORT][lane] - seq >= HISTORY) begin
            mismatch($sformatf("port %0d: looped slot of lane %0d seq %0d on lane %0d, not one that this switch sent",
                               PORT, lane, seq, rx_lane));
            return;
        end
        if (looped[PORT][lane][seq % HISTORY]) begin
            mismatch($sformatf("port %0d lane %0d: seq %0d looped back twice", PORT, lane, seq));
            return;
        end
        if (seq < rx_next[PORT ^ 1][lane]) begin
            mismatch($sformatf("port %0d lane %0d: seq %0d looped back after port %0d had taken seq %0d over the line",
                               PORT, lane, seq, PORT ^ 1, rx_next[PORT ^ 1][lane] - 1));
        end
        latency = cycle - sent_cycle[PORT][lane][seq % HISTORY] - 2;
        if (latency != LOOP_CYCLES) begin
            mismatch($sformatf("port %0d lane %0d: seq %0d looped back in %0d cycles, expected %0d",
                               PORT, lane, seq, latency, LOOP_CYCLES));
        end
        looped[PORT][lane][seq % HISTORY] = 1'b1;
        looped_count[PORT]++;
        if (loop_armed[PORT]) begin
            loop_armed[PORT]         = 1'b0;
            loop_first_gap[PORT]     = cycle - delivered_at[PORT];
            loop_first_drained[PORT] = delivered[PORT];
        end
    endfunction

    // A marker beat uses a staging credit like any other and carries no
    // slot format, so that it can set or clear every data bit
    task automatic send_marker(bit link_up);
        if (!link_up || tx_credits[marker_lane] == 0) begin
            mismatch($sformatf("port %0d: no staging credit on lane %0d for the marker beat", PORT, marker_lane));
        end
        else begin
            tx_credits[marker_lane]--;
            tx_sent_since_up[marker_lane]++;
        end
        markers.push_back('{cycle, marker_lane, marker_data});
        tx_valid <= 1'b1;
        tx_lane  <= marker_lane;
        tx_data  <= marker_data;
    endtask

    function automatic void check_marker();
        int unsigned latency;
        latency = cycle - markers[0].cycle - 2;
        marker_min[PORT] = (latency < marker_min[PORT]) ? latency : marker_min[PORT];
        marker_max[PORT] = (latency > marker_max[PORT]) ? latency : marker_max[PORT];
        void'(markers.pop_front());
    endfunction

    always @(posedge clk) begin : step
        bit link_up;
        int lane;
        int chosen;

        link_up = judging && tx_ready && rx_ready;

        // ==============================================================
        // Credit restart on either ready
        // ==============================================================

        if (link_up && !link_was_up) begin
            switch_up_count[PORT]++;
            fresh_last_lane      = 0;
            fresh_in_order[PORT] = 1'b1;
            for (int l = 0; l < LANES; l++) begin
                tx_credits[l]          = 0;
                tx_sent_since_up[l]    = 0;
                rx_outstanding[l]      = 0;
                rx_owed[l]             = rx_depth[PORT][l];
                fresh_credits[PORT][l] = 0;
            end
        end
        if (!link_up && link_was_up) begin
            for (int l = 0; l < LANES; l++) begin
                tx_credits[l]     = 0;
                rx_outstanding[l] = 0;
            end
        end
        link_was_up = link_up;

        // ==============================================================
        // Staging credits
        // ==============================================================

        // A credit that arrives while the switch link is down is forgotten
        if (tx_credit_valid) begin
            if (link_up) begin
                lane = tx_credit_lane;
                tx_credits[lane]++;
                fresh_credits[PORT][lane]++;
                if (lane < fresh_last_lane) begin
                    fresh_in_order[PORT] = 1'b0;
                end
                fresh_last_lane = lane;

                // Entries freed since the rise held beats sent before it or after it
                if (fresh_credits[PORT][lane] > STAGING_DEPTH + tx_sent_since_up[lane]) begin
                    mismatch($sformatf("port %0d lane %0d: %0d staging credits since the switch link came up, for %0d beats sent, at most %0d more",
                                       PORT, lane, fresh_credits[PORT][lane], tx_sent_since_up[lane], STAGING_DEPTH));
                end
            end
        end

        // ==============================================================
        // Beats towards the switch
        // ==============================================================

        if (rx_valid && judging) begin
            lane = rx_lane;
            if (markers.size() != 0 && rx_lane == markers[0].lane && rx_data == markers[0].data) begin
                check_marker();
            end
            else if (slot_mark(rx_data) == LOOP_MARK && slot_intact(rx_data)) begin
                check_loopback();
            end
            else if (slot_mark(rx_data) == SLOT_MARK && slot_intact(rx_data) && slot_port(rx_data) == PORT) begin
                check_looped_slot();
            end
            else if (!rx_ready || !link_up) begin
                beats_discarded[PORT]++;

                // Beats already in the stations when ready fell arrive within
                // three cycles each way and the partition's own port flops
                if (!rx_ready && ready_low_cycles > DRAIN_STOP) begin
                    mismatch($sformatf("port %0d lane %0d: beat towards the switch %0d cycles after sw_rx_ready fell",
                                       PORT, lane, ready_low_cycles));
                end
            end
            else begin
                if (rx_outstanding[lane] == 0) begin
                    mismatch($sformatf("port %0d lane %0d: beat with no buffer credit granted (overrun of %0d entries)",
                                       PORT, lane, rx_depth[PORT][lane]));
                end
                else begin
                    rx_outstanding[lane]--;
                end
                rx_owed[lane]++;
                deliver(PORT, lane, rx_data);
            end
        end

        // ==============================================================
        // Buffer grants, round robin
        // ==============================================================

        rx_credit_valid <= 1'b0;
        if (link_up && !grants_held[PORT]) begin
            chosen = -1;
            for (int step_index = 0; step_index < LANES; step_index++) begin
                lane = (grant_pointer + step_index) % LANES;
                if (chosen < 0 && rx_owed[lane] > 0) begin
                    chosen = lane;
                end
            end
            if (chosen >= 0) begin
                rx_owed[chosen]--;
                rx_outstanding[chosen]++;
                grant_pointer   = (chosen + 1) % LANES;
                rx_credit_valid <= 1'b1;
                rx_credit_lane  <= 3'(chosen);
            end
        end

        // ==============================================================
        // Beats towards the line
        // ==============================================================

        tx_valid <= 1'b0;
        if (cycle == probe_cycle) begin
            tx_valid <= 1'b1;
            tx_lane  <= 3'(PORT);
            tx_data  <= make_slot(PORT, PORT, 0, PROBE_MARK);
        end
        else if (cycle == marker_cycle) begin
            send_marker(link_up);
        end
        else if (link_up && tx_enable[PORT] && cycle % tx_interval < tx_burst) begin
            chosen = -1;
            for (int step_index = 0; step_index < LANES; step_index++) begin
                lane = (tx_pointer + step_index) % LANES;
                if (chosen < 0 && tx_lanes[PORT][lane] && tx_credits[lane] > 0 &&
                    (loopback[PORT] || tx_seq[PORT][lane] < tx_stop[PORT][lane]) &&
                    cycle - lane_sent_cycle[lane] >= tx_spacing[PORT][lane]) begin
                    chosen = lane;
                end
            end
            if (chosen >= 0) begin
                tx_credits[chosen]--;
                tx_sent_since_up[chosen]++;
                tx_pointer = (chosen + 1) % LANES;
                lane_sent_cycle[chosen] = cycle;
                tx_valid <= 1'b1;
                tx_lane  <= 3'(chosen);
                if (loopback[PORT]) begin
                    probes.push_back('{cycle, 3'(chosen), make_slot(PORT, chosen, probe_seq, LOOP_MARK)});
                    tx_data <= make_slot(PORT, chosen, probe_seq, LOOP_MARK);
                    probe_seq++;
                end
                else begin
                    tx_data <= make_slot(PORT, chosen, tx_seq[PORT][chosen]);
                    record_send(PORT, chosen, tx_seq[PORT][chosen]);
                    tx_seq[PORT][chosen]++;
                end
            end
        end

        probes_left[PORT]  = probes.size();
        markers_left[PORT] = markers.size();
        for (int l = 0; l < LANES; l++) begin
            credits_held[PORT][l]        = tx_credits[l];
            entries_outstanding[PORT][l] = rx_outstanding[l];
        end
        ready_low_cycles   = rx_ready ? 0 : ready_low_cycles + 1;
        rx_ready <= !switch_reset[PORT];
    end

endmodule
