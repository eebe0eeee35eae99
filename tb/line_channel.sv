// ======================================================================
// line_channel.sv    Line channel with pacing, errors and flit monitor
// ======================================================================

`timescale 1ns / 1ps

module line_channel
    import bench_pkg::*;
#(
    parameter int SOURCE = 0
) (
    input  logic         clk,

    input  logic         tx_valid,
    input  logic         tx_start,
    input  logic [255:0] tx_data,
    output logic         tx_ready,

    output logic         rx_valid,
    output logic         rx_start,
    output logic [255:0] rx_data
);

    localparam int DEST         = SOURCE ^ 1;
    localparam int DEPTH        = 1024;
    localparam int RESTART_TAIL = 1;

    // ==================================================================
    // Delay line
    // ==================================================================

    logic [255:0] delay_data    [DEPTH];
    bit           delay_valid   [DEPTH];
    bit           delay_start   [DEPTH];
    bit           delay_corrupt [DEPTH];
    bit           delay_intact  [DEPTH];
    int unsigned  write_index   = 0;
    int unsigned  pace_credit   = (SOURCE * 29) % 256;
    int unsigned  rx_beat       = 0;

    // ==================================================================
    // Monitor state
    // ==================================================================

    logic [255:0] beats               [BEATS];
    int unsigned  beat_position       [BEATS];
    int unsigned  beat_count          = 0;
    bit           synced              = 1'b0;
    bit           valid_seen          = 1'b0;

    logic [7:0]   next_new            = '0;
    bit           replay_active       = 1'b0;
    logic [7:0]   replay_expect       = '0;
    int unsigned  replay_position     = 0;
    bit           latest_replay_known = 1'b0;
    logic [7:0]   latest_replay_start = '0;
    bit           stored_valid        [256];
    logic [59:0]  stored_map          [256];
    logic [63:0]  stored_hash         [256];
    int unsigned  last_send           [256];
    bit           have_ack            = 1'b0;
    logic [7:0]   last_ack            = '0;
    bit           have_credit         = 1'b0;
    logic [11:0]  last_credit         [LANES];
    string        held_complaint;
    int unsigned  complaint_flits     = 0;
    bit           lane_seen           [LANES];
    int unsigned  lane_last_seq       [LANES];

    // Cleared at time zero, as a gate-level run fills what is left
    // uninitialised, and again when a run starts afresh
    function automatic void clear_model();
        foreach (delay_data[i]) delay_data[i] = '0;
        delay_valid         = '{default: 0};
        delay_start         = '{default: 0};
        delay_corrupt       = '{default: 0};
        delay_intact        = '{default: 0};
        write_index         = 0;
        pace_credit         = (SOURCE * 29) % 256;
        rx_beat             = 0;
        foreach (beats[i]) beats[i] = '0;
        beat_position       = '{default: 0};
        beat_count          = 0;
        synced              = 1'b0;
        valid_seen          = 1'b0;
        next_new            = '0;
        replay_active       = 1'b0;
        replay_expect       = '0;
        replay_position     = 0;
        latest_replay_known = 1'b0;
        latest_replay_start = '0;
        stored_valid        = '{default: 0};
        stored_map          = '{default: 0};
        stored_hash         = '{default: 0};
        last_send           = '{default: 0};
        have_ack            = 1'b0;
        last_ack            = '0;
        have_credit         = 1'b0;
        last_credit         = '{default: 0};
        held_complaint      = "";
        complaint_flits     = 0;
        lane_seen           = '{default: 0};
        lane_last_seq       = '{default: 0};
        tx_ready            = 1'b0;
        rx_valid            = 1'b0;
        rx_start            = 1'b0;
        rx_data             = '0;
    endfunction

    initial clear_model();

    always @(clear_models) clear_model();

    function automatic logic [7:0] distance(logic [7:0] a, logic [7:0] b);
        return a - b;
    endfunction

    function automatic logic [63:0] payload_hash();
        logic [63:0] hash;
        hash = 64'hCBF2_9CE4_8422_2325;
        for (int i = 0; i < SLOTS; i++) begin
            hash = (hash ^ beats[i][63:0] ^ beats[i][127:64] ^ beats[i][191:128] ^ beats[i][255:192])
                   * 64'h0000_0100_0000_01B3;
        end
        return hash;
    endfunction

    function automatic void forget_link();
        next_new            = '0;
        replay_active       = 1'b0;
        latest_replay_known = 1'b0;
        have_ack            = 1'b0;
        have_credit         = 1'b0;
        held_complaint      = "";
        next_new_seq[SOURCE] = '0;
        for (int i = 0; i < 256; i++) begin
            stored_valid[i]      = 1'b0;
            nak_cycle[SOURCE][i] = 0;
        end
        ack_known[SOURCE]   = 1'b0;
        quiet_until[SOURCE] = cycle + 2 * one_way_delay + 512;
    endfunction

    // ==================================================================
    // Slots of a data flit
    // ==================================================================

    function automatic int check_slots(logic [255:0] t, bit is_new);
        int          valid_count;
        int          lane;
        int unsigned seq;
        valid_count = 0;
        for (int i = 0; i < SLOTS; i++) begin
            if (t_slot_valid(t, i)) begin
                valid_count++;
                lane = t_slot_lane(t, i);
                if (lane >= LANES) begin
                    mismatch($sformatf("line %0d: slot %0d on lane %0d, beyond the lane count", SOURCE, i, lane));
                end
                else if (slot_mark(beats[i]) != SLOT_MARK || !slot_intact(beats[i]) ||
                         slot_port(beats[i]) != SOURCE || slot_lane(beats[i]) != lane) begin
                    mismatch($sformatf("line %0d seq %0d slot %0d lane %0d: payload %h is not a slot of port %0d lane %0d",
                                       SOURCE, t_seq(t), i, lane, beats[i], SOURCE, lane));
                end
                else if (is_new) begin
                    seq = slot_seq(beats[i]);
                    if (lane_seen[lane] && seq <= lane_last_seq[lane]) begin
                        mismatch($sformatf("line %0d lane %0d: slot seq %0d sent after seq %0d",
                                           SOURCE, lane, seq, lane_last_seq[lane]));
                    end
                    lane_seen[lane]     = 1'b1;
                    lane_last_seq[lane] = seq;
                    if (restarts_seen[SOURCE] != 0 && !restart_slot_seen[SOURCE][lane]) begin
                        restart_slot_seen[SOURCE][lane] = 1'b1;
                        restart_slot[SOURCE][lane]      = seq;
                    end
                end
            end
        end
        return valid_count;
    endfunction

    // ==================================================================
    // Replays: a NAK for the number or the timeout must explain them
    // ==================================================================

    function automatic bit replay_explained(logic [7:0] seq);
        int unsigned gap;
        int unsigned limit;
        gap   = cycle - last_send[seq];
        limit = replay_timeout[SOURCE];
        if (nak_cycle[SOURCE][seq] > last_send[seq] &&
            !(latest_replay_known && latest_replay_start == seq)) begin
            return 1'b1;
        end
        if (gap >= limit) begin
            timeout_replays[SOURCE]++;
            timeout_gap_max = (gap > timeout_gap_max) ? gap : timeout_gap_max;
            timeout_gap_min = (gap < timeout_gap_min) ? gap : timeout_gap_min;
            if (gap > limit + 64) begin
                mismatch($sformatf("line %0d: timeout replay from seq %0d came %0d cycles after its last send, timeout %0d",
                                   SOURCE, seq, gap, limit));
            end
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void compare_stored(logic [255:0] t);
        logic [7:0] seq;
        seq = t_seq(t);
        if (!stored_valid[seq]) begin
            mismatch($sformatf("line %0d: replayed seq %0d was never sent since the link started", SOURCE, seq));
        end
        else if (stored_map[seq] != t_slot_map(t) || stored_hash[seq] != payload_hash()) begin
            mismatch($sformatf("line %0d: replay of seq %0d differs from its first send (slot map %h, was %h)",
                               SOURCE, seq, t_slot_map(t), stored_map[seq]));
        end
        last_send[seq] = cycle;
    endfunction

    // Only forward: the acknowledge has passed the replay position and
    // reaches at least to seq
    function automatic bit acked_through(logic [7:0] seq);
        if (!ack_known[SOURCE] || distance(next_new, ack_delivered[SOURCE]) > WINDOW ||
            distance(ack_delivered[SOURCE], replay_expect) > WINDOW) begin
            return 1'b0;
        end
        return distance(ack_delivered[SOURCE], replay_expect) >= distance(seq, replay_expect);
    endfunction

    // ==================================================================
    // One flit as sent
    // ==================================================================

    function automatic void track_flit(logic [255:0] t, output bit is_new, output bit is_replay);
        logic [7:0] seq;
        int         valid_count;

        is_new    = 1'b0;
        is_replay = 1'b0;

        // Up to two flits finished across a restart may carry fresh fields,
        // so a step back counts only if the flit after it is no init flit
        if (held_complaint != "" && t_kind(t) != KIND_INIT) begin
            complaint_flits++;
            if (complaint_flits > RESTART_TAIL) begin
                mismatch(held_complaint);
                held_complaint = "";
            end
        end
        if (t_kind(t) == KIND_INIT) begin
            held_complaint = "";
        end

        if (t_kind(t) == KIND_INIT) begin
            flits_init[SOURCE]++;
            if (t_init_rx(t)) begin
                init_rx_cycle[SOURCE] = cycle;
            end
            if (line_up[SOURCE]) begin
                restarts_seen[SOURCE]++;
                restart_cycle[SOURCE]     = cycle;
                restart_slot_seen[SOURCE] = '{default: 0};
                restart_init_rx[SOURCE]   = t_init_rx(t);
                line_up[SOURCE] = 1'b0;
            end
            forget_link();
            return;
        end

        line_up[SOURCE] = 1'b1;

        // Cumulative fields never go back between restarts
        if (t_ack_valid(t)) begin
            if (have_ack && newer8(last_ack, t_ack(t)) && held_complaint == "") begin
                complaint_flits = 0;
                held_complaint = $sformatf("line %0d: ack went back from %0d to %0d", SOURCE, last_ack, t_ack(t));
            end
            have_ack = 1'b1;
            last_ack = t_ack(t);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (have_credit && newer12(last_credit[lane], t_credit(t, lane)) && held_complaint == "") begin
                complaint_flits = 0;
                held_complaint = $sformatf("line %0d lane %0d: relayed credit count went back from %0d to %0d",
                                           SOURCE, lane, last_credit[lane], t_credit(t, lane));
            end
            last_credit[lane] = t_credit(t, lane);
        end
        have_credit = 1'b1;
        if (t_nak_valid(t)) begin
            naks_flagged[SOURCE]++;
            nak_seq_sent[SOURCE] = t_nak(t);
        end

        if (t_kind(t) == KIND_IDLE) begin
            flits_idle[SOURCE]++;
            if (measure_stall) begin
                stall_flits[SOURCE]++;
            end
            if (replay_active) begin
                if (!acked_through(next_new)) begin
                    mismatch($sformatf("line %0d: idle flit in a replay that stopped before seq %0d",
                                       SOURCE, replay_expect));
                end
                replay_active = 1'b0;
            end
            return;
        end

        seq = t_seq(t);
        if (seq == next_new) begin
            if (replay_active && !acked_through(next_new)) begin
                mismatch($sformatf("line %0d: new seq %0d sent in a replay that stopped before seq %0d",
                                   SOURCE, seq, replay_expect));
            end
            replay_active = 1'b0;
            is_new        = 1'b1;
            valid_count   = check_slots(t, 1'b1);
            flits_new[SOURCE]++;
            slots_new[SOURCE] += valid_count;
            if (measure_stall && valid_count < SLOTS) begin
                stall_flits[SOURCE]++;
            end
            if (ack_known[SOURCE] && cycle >= quiet_until[SOURCE] &&
                distance(seq, ack_delivered[SOURCE]) >= WINDOW && distance(seq, ack_delivered[SOURCE]) < 128) begin
                mismatch($sformatf("line %0d: seq %0d sent with seq %0d still unacknowledged (window of %0d)",
                                   SOURCE, seq, ack_delivered[SOURCE], WINDOW));
            end
            stored_valid[seq] = 1'b1;
            stored_map[seq]   = t_slot_map(t);
            stored_hash[seq]  = payload_hash();
            last_send[seq]    = cycle;
            latest_replay_known = latest_replay_known && latest_replay_start != seq;
            next_new++;
            next_new_seq[SOURCE] = next_new;
            return;
        end

        is_replay = 1'b1;
        flits_replayed[SOURCE]++;
        void'(check_slots(t, 1'b0));
        if (replay_active && seq == replay_expect) begin
            replay_position++;
        end
        else if (distance(next_new, seq) >= 1 && distance(next_new, seq) <= WINDOW) begin
            if (replay_explained(seq)) begin
                replays_started[SOURCE]++;
                replays_in_replay[SOURCE] += replay_active ? 1 : 0;
                latest_replay_known = 1'b1;
                latest_replay_start = seq;
                replay_position     = 0;
            end
            else if (replay_active && acked_through(seq)) begin
                replay_position++;
            end
            else begin
                mismatch($sformatf("line %0d: replay from seq %0d without a NAK or a timeout (last sent %0d cycles ago)",
                                   SOURCE, seq, cycle - last_send[seq]));
            end
        end
        else begin
            mismatch($sformatf("line %0d: data flit seq %0d out of order, next new seq %0d", SOURCE, seq, next_new));
        end
        compare_stored(t);
        replay_expect = seq + 1;
        replay_active = replay_expect != next_new;
    endfunction

    // ==================================================================
    // Error injection on a finished flit
    // ==================================================================

    function automatic bit want_corrupt(logic [255:0] t, bit is_new, bit is_replay);
        if (inject_left[SOURCE] == 0 || cycle < inject_after[SOURCE]) begin
            return 1'b0;
        end
        case (inject_mode[SOURCE])
            INJECT_DATA:     return is_new;
            INJECT_REPLAYED: return is_replay && replay_position == inject_skip[SOURCE];
            INJECT_NAK:      return t_kind(t) != KIND_INIT && t_nak_valid(t);
            INJECT_ALL:      return cycle < inject_until[SOURCE];
            INJECT_INIT:     return t_kind(t) == KIND_INIT;
            INJECT_IDLE:     return t_kind(t) == KIND_IDLE;
            INJECT_TRAILER:  return is_new;
            default:         return 1'b0;
        endcase
    endfunction

    function automatic void corrupt_flit(logic [255:0] t, bit is_new);
        int unsigned position;
        int unsigned age;

        // A lost trailer leaves 15 beats, and the next start abandons them
        if (inject_mode[SOURCE] == INJECT_TRAILER) begin
            position = beat_position[BEATS-1];
            delay_valid[position]  = 1'b0;
            delay_start[position]  = 1'b0;
            delay_data[position]   = '0;
            delay_intact[position] = 1'b0;
        end
        else begin
            position = beat_position[inject_beat[SOURCE]];
            age      = (write_index - position) % DEPTH;
            if (age + 1 >= one_way_delay) begin
                position = beat_position[BEATS-1];
            end
            delay_data[position][inject_bit[SOURCE]] = ~delay_data[position][inject_bit[SOURCE]];
            delay_corrupt[beat_position[BEATS-1]] = 1'b1;
        end

        injected[SOURCE]++;
        inject_cycle[SOURCE] = cycle;
        inject_seq[SOURCE]   = t_seq(t);
        if (inject_mode[SOURCE] != INJECT_ALL) begin
            inject_left[SOURCE]--;
        end
        if (is_new && watch_port == -1) begin
            for (int i = SLOTS - 1; i >= 0; i--) begin
                if (t_slot_valid(t, i)) begin
                    watch_port  = DEST;
                    watch_lane  = slot_lane(beats[i]);
                    watch_seq   = slot_seq(beats[i]);
                    watch_cycle = 0;
                end
            end
        end
    endfunction

    // The bench's view of what DEST has had acknowledged, with the
    // transmitter's own rule: only numbers from the oldest to the next
    function automatic void take_ack(logic [7:0] ack);
        logic [7:0] next;
        next = next_new_seq[DEST];
        if (!ack_known[DEST]) begin
            if (distance(next, ack) <= WINDOW) begin
                ack_known[DEST]     = 1'b1;
                ack_delivered[DEST] = ack;
            end
        end
        else if (distance(ack, ack_delivered[DEST]) <= distance(next, ack_delivered[DEST])) begin
            ack_delivered[DEST] = ack;
        end
    endfunction

    // ==================================================================
    // Every cycle
    // ==================================================================

    always @(posedge clk) begin : step
        bit          transfer;
        int          verdict;
        bit          is_new;
        bit          is_replay;
        int unsigned read_index;

        // The partition leaves the line a few cycles into a link reset
        if (link_reset_low) begin
            valid_seen = 1'b0;
        end
        if (!tx_valid && synced) begin
            synced     = 1'b0;
            beat_count = 0;
            line_up[SOURCE] = 1'b0;
            forget_link();
        end

        // Valid is high in every cycle outside reset, low inside
        if (judging && partition_held && tx_valid) begin
            mismatch($sformatf("line %0d: line_tx_valid high while the partition is in reset", SOURCE));
        end
        if (!partition_held && valid_seen && !tx_valid) begin
            mismatch($sformatf("line %0d: line_tx_valid low outside reset", SOURCE));
        end
        valid_seen = valid_seen || (judging && tx_valid);

        transfer = judging && tx_valid && tx_ready;
        delay_valid[write_index]   = transfer;
        delay_start[write_index]   = transfer && tx_start;
        delay_data[write_index]    = transfer ? tx_data : '0;
        delay_corrupt[write_index] = 1'b0;
        delay_intact[write_index]  = 1'b0;

        // ==============================================================
        // Monitor
        // ==============================================================

        if (transfer) begin
            if (tx_start) begin
                if (synced && beat_count != 0) begin
                    mismatch($sformatf("line %0d: line_tx_start at beat %0d of a flit", SOURCE, beat_count));
                end
                synced     = 1'b1;
                beat_count = 0;
            end
            else if (!synced) begin
                mismatch($sformatf("line %0d: beat without a flit start after reset", SOURCE));
            end
            else if (beat_count == 0) begin
                mismatch($sformatf("line %0d: flit without line_tx_start", SOURCE));
            end
            beats[beat_count]         = tx_data;
            beat_position[beat_count] = write_index;
            beat_count++;
            if (beat_count == BEATS) begin
                beat_count = 0;
                verdict    = flit_verdict(beats);
                if (verdict != GOOD) begin
                    flits_bad_sent[SOURCE]++;
                    mismatch($sformatf("line %0d: malformed flit (%s), trailer %h",
                                       SOURCE, verdict_name(verdict), beats[BEATS-1]));
                end
                else begin
                    delay_intact[write_index] = 1'b1;
                    track_flit(beats[BEATS-1], is_new, is_replay);
                    if (want_corrupt(beats[BEATS-1], is_new, is_replay)) begin
                        corrupt_flit(beats[BEATS-1], is_new);
                    end
                end
            end
        end

        // ==============================================================
        // Far end
        // ==============================================================

        read_index = (write_index + DEPTH + 1 - one_way_delay) % DEPTH;
        rx_valid <= delay_valid[read_index];
        rx_start <= delay_start[read_index];
        rx_data  <= delay_data[read_index];
        if (delay_valid[read_index]) begin
            rx_beat = delay_start[read_index] ? 0 : rx_beat + 1;
            if (rx_beat == BEATS - 1 && delay_intact[read_index] && !delay_corrupt[read_index] && !partition_held &&
                t_kind(delay_data[read_index]) != KIND_INIT) begin
                if (t_ack_valid(delay_data[read_index])) begin
                    take_ack(t_ack(delay_data[read_index]));
                end
                if (t_nak_valid(delay_data[read_index])) begin
                    nak_cycle[DEST][t_nak(delay_data[read_index])] = cycle;
                    naks_delivered[DEST]++;
                end
                if (t_kind(delay_data[read_index]) == KIND_DATA) begin
                    data_landed[DEST]++;
                end
            end
        end
        write_index = (write_index + 1) % DEPTH;

        // ==============================================================
        // Stop at a flit boundary, FEC pacing of 200 in 256, or long holds
        // ==============================================================

        if (line_stop[SOURCE] && beat_count == 0) begin
            tx_ready <= 1'b0;
        end
        else if (paced[SOURCE]) begin
            pace_credit += 200;
            tx_ready    <= pace_credit >= 256;
            pace_credit  = (pace_credit >= 256) ? pace_credit - 256 : pace_credit;
        end
        else if (ready_hold[SOURCE] != 0) begin
            tx_ready <= cycle % 64 >= ready_hold[SOURCE];
        end
        else begin
            tx_ready <= 1'b1;
        end
    end

endmodule
