// ======================================================================
// bench_pkg.sv    Shared state and flit helpers of the testbench
// ======================================================================

`timescale 1ns / 1ps

package bench_pkg;

    // ==================================================================
    // Sizes and codes
    // ==================================================================

    localparam int PORTS         = 8;
    localparam int LANES         = 8;
    localparam int SLOTS         = 15;
    localparam int BEATS         = 16;
    localparam int WINDOW        = 32;
    localparam int STAGING_DEPTH = 16;
    localparam int HISTORY       = 4096;

    localparam logic [1:0] KIND_IDLE = 2'd0;
    localparam logic [1:0] KIND_DATA = 2'd1;
    localparam logic [1:0] KIND_INIT = 2'd2;

    // Decoder verdicts, in the order of the model's checks
    localparam int GOOD            = 0;
    localparam int BAD_CRC         = 1;
    localparam int BAD_KIND        = 2;
    localparam int BAD_RESERVED    = 3;
    localparam int BAD_NUMBERING   = 4;
    localparam int BAD_INIT_FIELDS = 5;
    localparam int BAD_EMPTY_SLOT  = 6;
    localparam int BAD_INIT_RX     = 7;

    localparam logic [15:0] SLOT_MARK  = 16'hA5C3;
    localparam logic [15:0] PROBE_MARK = 16'h3C5A;
    localparam logic [15:0] LOOP_MARK  = 16'h6B2E;

    // Injection modes of a channel
    localparam int INJECT_DATA     = 1;
    localparam int INJECT_REPLAYED = 2;
    localparam int INJECT_NAK      = 3;
    localparam int INJECT_ALL      = 4;
    localparam int INJECT_INIT     = 5;
    localparam int INJECT_IDLE     = 6;
    localparam int INJECT_TRAILER  = 7;

    // ==================================================================
    // Run settings
    // ==================================================================

    int unsigned cycle          = 0;
    int unsigned one_way_delay  = 128;
    bit          paced          [PORTS];
    int unsigned tx_interval    = 1;
    int unsigned tx_burst       = 1;
    int unsigned rx_depth       [PORTS][LANES];
    bit [7:0]    tx_lanes       [PORTS];
    bit          tx_enable      [PORTS];
    bit          switch_reset   [PORTS];
    bit          loopback       [PORTS];
    int unsigned probe_cycle    = 32'hFFFF_FFFF;

    // Marker beat that every switch model sends at one cycle
    int unsigned  marker_cycle  = 32'hFFFF_FFFF;
    logic [2:0]   marker_lane   = '0;
    logic [255:0] marker_data   = '0;
    int unsigned replay_timeout [PORTS];
    bit          measure_stall  = 1'b0;

    // Switch beats of each lane: count to stop at, spacing in cycles
    int unsigned tx_stop        [PORTS][LANES];
    int unsigned tx_spacing     [PORTS][LANES];

    // Line ready held low for the first cycles of every 64
    int unsigned ready_hold     [PORTS];

    // Line ready held low from the next flit boundary on
    bit          line_stop      [PORTS];

    // Link reset as the bench drives it; nothing from the design is judged
    // until the first resets have been held long enough to act
    bit          link_reset_low = 1'b0;
    bit          partition_held = 1'b0;
    bit          judging        = 1'b0;

    // ==================================================================
    // Error reporting
    // ==================================================================

    int unsigned mismatches     = 0;
    string       first_mismatch = "";

    function automatic void mismatch(string text);
        string line;
        line = $sformatf("MISMATCH at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
        if (mismatches == 0) begin
            first_mismatch = line;
        end
        mismatches++;
        if (mismatches <= 25) begin
            $display("%s", line);
        end
    endfunction

    // ==================================================================
    // CRC-32 and trailer
    // ==================================================================

    logic [31:0] crc_table [256];

    function automatic void build_crc_table();
        logic [31:0] crc;
        for (int value = 0; value < 256; value++) begin
            crc = value << 24;
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                crc = crc[31] ? ((crc << 1) ^ 32'h04C1_1DB7) : (crc << 1);
            end
            crc_table[value] = crc;
        end
    endfunction

    // Bit 255 goes first, so the beat is fed from its top byte down
    function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [255:0] beat);
        for (int byte_index = 31; byte_index >= 0; byte_index--) begin
            crc = (crc << 8) ^ crc_table[crc[31:24] ^ beat[8*byte_index +: 8]];
        end
        return crc;
    endfunction

    function automatic logic [31:0] flit_crc(logic [255:0] beats [BEATS]);
        logic [31:0]  crc;
        logic [255:0] trailer;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < BEATS - 1; i++) begin
            crc = crc_beat(crc, beats[i]);
        end
        trailer = beats[BEATS-1];
        trailer[255:224] = '0;
        return crc_beat(crc, trailer);
    endfunction

    function automatic logic [1:0]  t_kind(logic [255:0] t);              return t[1:0];             endfunction
    function automatic logic        t_init_rx(logic [255:0] t);           return t[2];               endfunction
    function automatic logic        t_slot_valid(logic [255:0] t, int i); return t[4*i+7];           endfunction
    function automatic logic [2:0]  t_slot_lane(logic [255:0] t, int i);  return t[4*i+4 +: 3];      endfunction
    function automatic logic [59:0] t_slot_map(logic [255:0] t);          return t[63:4];            endfunction
    function automatic logic [7:0]  t_seq(logic [255:0] t);               return t[71:64];           endfunction
    function automatic logic        t_ack_valid(logic [255:0] t);         return t[80];              endfunction
    function automatic logic [7:0]  t_ack(logic [255:0] t);               return t[79:72];           endfunction
    function automatic logic        t_nak_valid(logic [255:0] t);         return t[89];              endfunction
    function automatic logic [7:0]  t_nak(logic [255:0] t);               return t[88:81];           endfunction
    function automatic logic [11:0] t_credit(logic [255:0] t, int lane);  return t[90+12*lane +: 12]; endfunction
    function automatic logic [31:0] t_crc(logic [255:0] t);               return t[255:224];         endfunction

    function automatic int flit_verdict(logic [255:0] beats [BEATS]);
        logic [255:0] t;
        t = beats[BEATS-1];
        if (t_crc(t) != flit_crc(beats)) begin
            return BAD_CRC;
        end
        if (t_kind(t) == 2'd3) begin
            return BAD_KIND;
        end
        if (t[3] || t[223:186] != '0) begin
            return BAD_RESERVED;
        end
        if (t_kind(t) != KIND_DATA && (t_slot_map(t) != '0 || t_seq(t) != '0)) begin
            return BAD_NUMBERING;
        end
        if (t_kind(t) == KIND_INIT && t[185:72] != '0) begin
            return BAD_INIT_FIELDS;
        end
        for (int i = 0; i < SLOTS; i++) begin
            if (!t_slot_valid(t, i) && beats[i] != '0) begin
                return BAD_EMPTY_SLOT;
            end
        end
        if (t_kind(t) != KIND_INIT && t_init_rx(t)) begin
            return BAD_INIT_RX;
        end
        return GOOD;
    endfunction

    function automatic string verdict_name(int verdict);
        case (verdict)
            GOOD:            return "good";
            BAD_CRC:         return "bad CRC";
            BAD_KIND:        return "reserved kind";
            BAD_RESERVED:    return "reserved bits set";
            BAD_NUMBERING:   return "slot map or seq in an unnumbered flit";
            BAD_INIT_FIELDS: return "ack, NAK or credits in an init flit";
            BAD_EMPTY_SLOT:  return "empty slot not zero";
            BAD_INIT_RX:     return "init_rx outside an init flit";
            default:         return "unknown";
        endcase
    endfunction

    // Serial-number order: a is newer than b
    function automatic bit newer8(logic [7:0] a, logic [7:0] b);
        logic [7:0] distance;
        distance = a - b;
        return distance >= 1 && distance <= 127;
    endfunction

    function automatic bit newer12(logic [11:0] a, logic [11:0] b);
        logic [11:0] distance;
        distance = a - b;
        return distance >= 1 && distance <= 2047;
    endfunction

    // ==================================================================
    // Payload of a slot
    // ==================================================================

    function automatic logic [31:0] scramble(logic [31:0] x);
        x = x ^ (x >> 16);
        x = x * 32'h7FEB_352D;
        x = x ^ (x >> 15);
        x = x * 32'h846C_A68B;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // Word 0 sequence, word 1 mark, port and lane, words 2-6 filler, word 7 check
    function automatic logic [255:0] make_slot(int port, int lane, int unsigned seq,
                                               logic [15:0] mark = SLOT_MARK);
        logic [255:0] slot;
        logic [31:0]  check;
        slot[31:0]  = seq;
        slot[63:32] = {mark, 5'd0, 3'(port), 5'd0, 3'(lane)};
        for (int w = 2; w < 7; w++) begin
            slot[32*w +: 32] = scramble(seq ^ {4'(w), 4'(port), 4'(lane), 20'd0});
        end
        check = 32'h1B87_3593;
        for (int w = 0; w < 7; w++) begin
            check = scramble(check ^ slot[32*w +: 32]);
        end
        slot[255:224] = check;
        return slot;
    endfunction

    function automatic bit slot_intact(logic [255:0] slot);
        return slot == make_slot(slot[42:40], slot[34:32], slot[31:0], slot[63:48]);
    endfunction

    function automatic int          slot_port(logic [255:0] slot); return slot[42:40]; endfunction
    function automatic int          slot_lane(logic [255:0] slot); return slot[34:32]; endfunction
    function automatic int unsigned slot_seq(logic [255:0] slot);  return slot[31:0];  endfunction
    function automatic logic [15:0] slot_mark(logic [255:0] slot); return slot[63:48]; endfunction

    // ==================================================================
    // Scoreboard
    // ==================================================================

    int unsigned tx_seq         [PORTS][LANES];
    int unsigned sent_cycle     [PORTS][LANES][HISTORY];
    int unsigned rx_next        [PORTS][LANES];
    int unsigned delivered      [PORTS];
    int unsigned delivered_lane [PORTS][LANES];
    int unsigned delivered_at   [PORTS];
    int unsigned lost           [PORTS];

    // Slots that came back to their own switch through the loopback
    bit          looped         [PORTS][LANES][HISTORY];

    // Restarts and resets that may lose slots towards a port
    int unsigned event_count    [PORTS];
    int unsigned event_cycle    [PORTS];
    int unsigned event_lost     [PORTS];

    // Slots from this number on may not be lost, whatever the events
    int unsigned protect_from   [PORTS][LANES];

    // One slot whose delivery a run times
    int          watch_port     = -1;
    int          watch_lane     = 0;
    int unsigned watch_seq      = 0;
    int unsigned watch_cycle    = 0;

    function automatic void note_event(int port);
        event_count[port]++;
        event_cycle[port] = cycle;
        event_lost[port]  = 0;
    endfunction

    // Slots in flight across an event: the replay window, the channel, the
    // landing flit, staging and the pool
    function automatic int unsigned loss_bound();
        return SLOTS * (WINDOW + one_way_delay / 16 + 4) + LANES * STAGING_DEPTH + 64;
    endfunction

    function automatic bit loss_allowed(int port, int unsigned first_sent, int unsigned last_sent,
                                        int unsigned count);
        int unsigned start;
        if (event_count[port] == 0) begin
            return 1'b0;
        end
        start = event_cycle[port];
        if (first_sent + 8192 < start) begin
            return 1'b0;
        end
        if (last_sent > start + one_way_delay + 64) begin
            return 1'b0;
        end
        return event_lost[port] + count <= loss_bound();
    endfunction

    function automatic void record_send(int port, int lane, int unsigned seq);
        sent_cycle[port][lane][seq % HISTORY] = cycle;
        looped[port][lane][seq % HISTORY]     = 1'b0;
    endfunction

    // A slot delivered on sw<port>_rx
    function automatic void deliver(int port, int pin_lane, logic [255:0] slot);
        int          source;
        int          lane;
        int unsigned seq;
        int unsigned expected;
        int unsigned missing;

        source = port ^ 1;
        if (slot_mark(slot) == PROBE_MARK && slot_intact(slot)) begin
            mismatch($sformatf("port %0d lane %0d: received the beat sent while port %0d was in reset",
                               port, pin_lane, slot_port(slot)));
            return;
        end
        if (slot_mark(slot) == LOOP_MARK && slot_intact(slot)) begin
            mismatch($sformatf("port %0d lane %0d: a loopback beat of port %0d went over the line",
                               port, pin_lane, slot_port(slot)));
            return;
        end
        if (slot_mark(slot) != SLOT_MARK || !slot_intact(slot)) begin
            mismatch($sformatf("port %0d lane %0d: corrupt slot %h", port, pin_lane, slot));
            return;
        end
        lane = slot_lane(slot);
        seq  = slot_seq(slot);
        if (slot_port(slot) != source) begin
            mismatch($sformatf("port %0d lane %0d: slot from port %0d, expected from port %0d",
                               port, pin_lane, slot_port(slot), source));
            return;
        end
        if (lane != pin_lane) begin
            mismatch($sformatf("port %0d: slot of lane %0d seq %0d delivered on lane %0d",
                               port, lane, seq, pin_lane));
        end
        if (looped[source][lane][seq % HISTORY]) begin
            mismatch($sformatf("port %0d lane %0d: seq %0d came over the line, but port %0d had already looped it back",
                               port, lane, seq, source));
            return;
        end
        expected = rx_next[port][lane];
        while (expected < seq && looped[source][lane][expected % HISTORY]) begin
            expected++;
        end
        if (seq < expected) begin
            mismatch($sformatf("port %0d lane %0d: expected seq %0d, got seq %0d again (duplicate or reorder)",
                               port, lane, expected, seq));
            return;
        end
        if (seq > expected) begin
            missing = seq - expected;
            if (missing >= HISTORY ||
                !loss_allowed(port, sent_cycle[source][lane][expected % HISTORY],
                              sent_cycle[source][lane][(seq - 1) % HISTORY], missing)) begin
                mismatch($sformatf("port %0d lane %0d: expected seq %0d, got seq %0d (%0d slots lost, sent at cycle %0d)",
                                   port, lane, expected, seq, missing,
                                   sent_cycle[source][lane][expected % HISTORY]));
            end
            if (seq - 1 >= protect_from[port][lane]) begin
                mismatch($sformatf("port %0d lane %0d: expected seq %0d, got seq %0d, losing slots sent after port %0d restarted (from seq %0d on)",
                                   port, lane, expected, seq, source, protect_from[port][lane]));
            end
            lost[port]       += missing;
            event_lost[port] += missing;
        end
        rx_next[port][lane] = seq + 1;
        delivered[port]++;
        delivered_lane[port][lane]++;
        delivered_at[port] = cycle;
        if (port == watch_port && lane == watch_lane && seq == watch_seq && watch_cycle == 0) begin
            watch_cycle = cycle;
        end
    endfunction

    // Every slot sent has arrived, or was lost across an event
    function automatic void check_all_delivered();
        int          source;
        int unsigned missing;
        int unsigned first;
        for (int port = 0; port < PORTS; port++) begin
            source = port ^ 1;
            for (int lane = 0; lane < LANES; lane++) begin
                first = rx_next[port][lane];
                while (first < tx_seq[source][lane] && looped[source][lane][first % HISTORY]) begin
                    first++;
                end
                if (first < tx_seq[source][lane]) begin
                    missing = tx_seq[source][lane] - first;
                    if (missing < HISTORY) begin
                        for (int unsigned seq = first; seq < tx_seq[source][lane]; seq++) begin
                            missing -= looped[source][lane][seq % HISTORY] ? 1 : 0;
                        end
                    end
                    if (missing >= HISTORY ||
                        !loss_allowed(port, sent_cycle[source][lane][first % HISTORY],
                                      sent_cycle[source][lane][(tx_seq[source][lane] - 1) % HISTORY], missing)) begin
                        mismatch($sformatf("port %0d lane %0d: %0d slots sent from port %0d never arrived, first seq %0d",
                                           port, lane, missing, source, first));
                    end
                    else if (tx_seq[source][lane] - 1 >= protect_from[port][lane]) begin
                        mismatch($sformatf("port %0d lane %0d: %0d slots sent from port %0d never arrived, first seq %0d, after the restart from seq %0d on",
                                           port, lane, missing, source, first, protect_from[port][lane]));
                    end
                end
            end
        end
    endfunction

    // ==================================================================
    // Switch models
    // ==================================================================

    int unsigned switch_up_count [PORTS];
    int unsigned fresh_credits   [PORTS][LANES];
    bit          fresh_in_order  [PORTS];
    int unsigned latency_min     [PORTS];
    int unsigned latency_max     [PORTS];
    int unsigned latency_count   [PORTS];
    int unsigned probes_left     [PORTS];
    int unsigned beats_discarded [PORTS];
    int unsigned markers_left    [PORTS];
    int unsigned marker_min      [PORTS];
    int unsigned marker_max      [PORTS];

    // Credits and entries as each switch holds them; grants can be stopped
    int unsigned credits_held        [PORTS][LANES];
    int unsigned entries_outstanding [PORTS][LANES];
    bit          grants_held         [PORTS];

    // Looped slots, and the drain around the first one after loop_armed
    int unsigned looped_count        [PORTS];
    bit          loop_armed          [PORTS];
    int unsigned loop_first_gap      [PORTS];
    int unsigned loop_first_drained  [PORTS];

    // ==================================================================
    // Switch-side taps
    // ==================================================================

    // Each tap is one flop bank of a port as {data, lane, valid}
    localparam int TAP_BITS = 260;
    localparam int TAPS     = 4;
    localparam int TX_SOUTH = 0;
    localparam int TX_PORT  = 1;
    localparam int RX_PORT  = 2;
    localparam int RX_SOUTH = 3;

    // Filled by the latency monitor: cycles sampled, and the first toggle
    // of every tap bit since the taps were armed
    bit          taps_armed  = 1'b0;
    int unsigned tap_cycles  = 0;
    int unsigned tap_toggle  [PORTS][TAPS][TAP_BITS];

    // ==================================================================
    // Line monitors
    // ==================================================================

    // Indexed by the transmitting port
    int unsigned flits_new         [PORTS];
    int unsigned slots_new         [PORTS];
    int unsigned flits_replayed    [PORTS];
    int unsigned flits_idle        [PORTS];
    int unsigned flits_init        [PORTS];
    int unsigned flits_bad_sent    [PORTS];
    int unsigned naks_flagged      [PORTS];
    logic [7:0]  nak_seq_sent      [PORTS];
    int unsigned stall_flits       [PORTS];
    int unsigned restarts_seen     [PORTS];
    int unsigned init_rx_cycle     [PORTS];
    int unsigned replays_started   [PORTS];
    int unsigned timeout_replays   [PORTS];
    int unsigned replays_in_replay [PORTS];
    bit          line_up           [PORTS];
    bit          restart_init_rx   [PORTS];
    logic [7:0]  next_new_seq      [PORTS];
    int unsigned quiet_until       [PORTS];
    int unsigned timeout_gap_max   = 0;
    int unsigned timeout_gap_min   = 32'hFFFF_FFFF;

    // Latest restart on a line and the first new slot of each lane after it
    int unsigned restart_cycle     [PORTS];
    bit          restart_slot_seen [PORTS][LANES];
    int unsigned restart_slot      [PORTS][LANES];

    // Indexed by the receiving port: trailer fields that arrived intact
    bit          ack_known         [PORTS];
    logic [7:0]  ack_delivered     [PORTS];
    int unsigned nak_cycle         [PORTS][256];
    int unsigned naks_delivered    [PORTS];
    int unsigned data_landed       [PORTS];

    // Injection requests and results, indexed by the transmitting port
    int          inject_mode       [PORTS];
    int unsigned inject_after      [PORTS];
    int unsigned inject_until      [PORTS];
    int unsigned inject_left       [PORTS];
    int unsigned inject_skip       [PORTS];
    int unsigned inject_beat       [PORTS];
    int unsigned inject_bit        [PORTS];
    int unsigned inject_cycle      [PORTS];
    logic [7:0]  inject_seq        [PORTS];
    int unsigned injected          [PORTS];

    // ==================================================================
    // Start of a run
    // ==================================================================

    // Every model of the bench clears its own state on this event, for a
    // part of a run that starts afresh
    event clear_models;

    // Arrays are cleared here, not where they are declared, because nested
    // array defaults do not compile in the bench's simulator. A gate-level
    // run fills whatever is left uninitialised.
    function automatic void clear_state();
        tx_interval                                   = 1;
        tx_burst                                      = 1;
        probe_cycle                                   = 32'hFFFF_FFFF;
        marker_cycle                                  = 32'hFFFF_FFFF;
        measure_stall                                 = 1'b0;
        watch_port                                    = -1;
        watch_cycle                                   = 0;
        timeout_gap_max                               = 0;
        timeout_gap_min                               = 32'hFFFF_FFFF;
        paced                                         = '{default: 0};
        foreach (rx_depth[i]) rx_depth[i]             = '{default: 0};
        tx_lanes                                      = '{default: 0};
        tx_enable                                     = '{default: 0};
        switch_reset                                  = '{default: 0};
        loopback                                      = '{default: 0};
        replay_timeout                                = '{default: 0};
        foreach (tx_stop[i]) tx_stop[i]               = '{default: 32'hFFFF_FFFF};
        foreach (tx_spacing[i]) tx_spacing[i]         = '{default: 0};
        ready_hold                                    = '{default: 0};
        line_stop                                     = '{default: 0};
        foreach (protect_from[i]) protect_from[i]     = '{default: 32'hFFFF_FFFF};
        foreach (tx_seq[i]) tx_seq[i]                 = '{default: 0};
        foreach (sent_cycle[i, j]) sent_cycle[i][j]   = '{default: 0};
        foreach (looped[i, j]) looped[i][j]           = '{default: 0};
        foreach (rx_next[i]) rx_next[i]               = '{default: 0};
        delivered                                     = '{default: 0};
        delivered_at                                  = '{default: 0};
        foreach (delivered_lane[i]) delivered_lane[i] = '{default: 0};
        lost                                          = '{default: 0};
        event_count                                   = '{default: 0};
        event_cycle                                   = '{default: 0};
        event_lost                                    = '{default: 0};
        switch_up_count                               = '{default: 0};
        foreach (fresh_credits[i]) fresh_credits[i]   = '{default: 0};
        fresh_in_order                                = '{default: 0};
        latency_min                                   = '{default: 32'hFFFF_FFFF};
        latency_max                                   = '{default: 0};
        latency_count                                 = '{default: 0};
        probes_left                                   = '{default: 0};
        markers_left                                  = '{default: 0};
        marker_min                                    = '{default: 32'hFFFF_FFFF};
        marker_max                                    = '{default: 0};
        foreach (credits_held[i]) credits_held[i]     = '{default: 0};
        foreach (entries_outstanding[i]) begin
            entries_outstanding[i] = '{default: 0};
        end
        grants_held                                   = '{default: 0};
        looped_count                                  = '{default: 0};
        loop_armed                                    = '{default: 0};
        loop_first_gap                                = '{default: 0};
        loop_first_drained                            = '{default: 0};
        foreach (tap_toggle[i, j]) tap_toggle[i][j]   = '{default: 32'hFFFF_FFFF};
        flits_new                                     = '{default: 0};
        slots_new                                     = '{default: 0};
        flits_replayed                                = '{default: 0};
        flits_idle                                    = '{default: 0};
        flits_init                                    = '{default: 0};
        flits_bad_sent                                = '{default: 0};
        naks_flagged                                  = '{default: 0};
        nak_seq_sent                                  = '{default: 0};
        stall_flits                                   = '{default: 0};
        restarts_seen                                 = '{default: 0};
        restart_cycle                                 = '{default: 0};
        init_rx_cycle                                 = '{default: 0};
        foreach (restart_slot_seen[i]) begin
            restart_slot_seen[i] = '{default: 0};
        end
        foreach (restart_slot[i]) restart_slot[i]     = '{default: 0};
        replays_started                               = '{default: 0};
        timeout_replays                               = '{default: 0};
        replays_in_replay                             = '{default: 0};
        line_up                                       = '{default: 0};
        restart_init_rx                               = '{default: 0};
        next_new_seq                                  = '{default: 0};
        ack_known                                     = '{default: 0};
        ack_delivered                                 = '{default: 0};
        foreach (nak_cycle[i]) nak_cycle[i]           = '{default: 0};
        injected                                      = '{default: 0};
        naks_delivered                                = '{default: 0};
        data_landed                                   = '{default: 0};
        quiet_until                                   = '{default: 0};
        inject_mode                                   = '{default: 0};
        inject_after                                  = '{default: 0};
        inject_until                                  = '{default: 0};
        inject_left                                   = '{default: 0};
        inject_skip                                   = '{default: 0};
        inject_beat                                   = '{default: 0};
        inject_bit                                    = '{default: 0};
        inject_cycle                                  = '{default: 0};
        inject_seq                                    = '{default: 0};
    endfunction

endpackage
