// ======================================================================
// tx_replay.v    Replay window, retire, NAK and timeout replay
// ======================================================================

module tx_replay (
    input  wire         clk,
    input  wire         rst_n,

    // far acknowledge and NAK
    input  wire         link_restart,
    input  wire         far_ack_valid,
    input  wire [7:0]   far_ack_next,
    input  wire         far_nak_valid,
    input  wire [7:0]   far_nak_seq,
    input  wire [15:0]  replay_timeout,

    // flit starts from the flit builder
    input  wire         data_flit_start,
    input  wire         replay_flit_start,

    // replay memory access
    input  wire         replay_write,
    input  wire         replay_read,
    input  wire [8:0]   replay_address,
    input  wire [255:0] replay_write_data,
    output wire [255:0] replay_read_data,

    // window state
    output wire [5:0]   window_count,
    output reg  [7:0]   next_seq,
    output reg          replaying,
    output reg  [7:0]   replay_seq
);

    reg  [7:0]  oldest_seq;
    reg  [7:0]  last_start;
    reg         last_valid;

    wire [7:0]  window_span  = next_seq - oldest_seq;
    wire        window_empty = (window_span == 8'd0);
    wire [7:0]  next_after   = next_seq + {7'd0, data_flit_start};

    assign window_count = window_span[5:0];

    // ------------------------------------------------------------------
    // Acknowledge and NAK checks
    // ------------------------------------------------------------------

    // Both window tests are made one cycle before the numbers are used.
    // Far acknowledges come at most once a flit, so the oldest number
    // cannot move in between, and the next number can only grow.
    wire [7:0] ack_offset       = far_ack_next - oldest_seq;
    wire       ack_in_window    = (ack_offset <= window_span);
    wire [7:0] span_after_ack   = next_seq - far_ack_next;
    wire [7:0] nak_offset_kept  = far_nak_seq - oldest_seq;
    wire [7:0] nak_offset_acked = far_nak_seq - far_ack_next;
    wire       nak_in_kept      = (nak_offset_kept < window_span);
    wire       nak_in_acked     = (nak_offset_acked < span_after_ack);
    wire       ack_usable       = far_ack_valid & ack_in_window;
    wire       nak_in_window    = ack_usable ? nak_in_acked : nak_in_kept;

    reg        ack_pending;
    reg        ack_moves;
    reg  [7:0] ack_number;
    reg        nak_pending;
    reg  [7:0] nak_number;

    wire [7:0] oldest_after = ack_pending ? ack_number : oldest_seq;

    always @(posedge clk) begin
        if (!rst_n || link_restart) begin
            ack_pending <= 1'b0;
            ack_moves   <= 1'b0;
            nak_pending <= 1'b0;
        end else begin
            ack_pending <= ack_usable;
            ack_moves   <= ack_usable & (far_ack_next != oldest_after);
            nak_pending <= far_nak_valid & nak_in_window;
        end
    end

    always @(posedge clk) begin
        ack_number <= far_ack_next;
        nak_number <= far_nak_seq;
    end

    wire       nak_repeat   = last_valid & (nak_number == last_start);
    wire       nak_taken    = nak_pending & ~nak_repeat;

    wire [7:0] last_offset    = last_start - oldest_seq;
    wire       last_in_window = (last_offset < window_span);

    // ------------------------------------------------------------------
    // Send stamps
    // ------------------------------------------------------------------

    reg  [15:0] cycle_count;
    reg  [15:0] send_stamp [0:31];
    reg  [15:0] ack_stamp;

    wire        flit_start  = data_flit_start | replay_flit_start;
    wire [7:0]  start_seq   = data_flit_start ? next_seq : replay_seq;
    wire [15:0] cycle_after = cycle_count + 16'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else begin
            cycle_count <= cycle_after;
        end
    end

    always @(posedge clk) begin
        if (flit_start) begin
            send_stamp[start_seq[4:0]] <= cycle_count;
        end
    end

    // The stamp of the flit that an acknowledge makes the oldest is read
    // with the acknowledge, and taken from the counter when that flit is
    // being sent in the same cycle.
    always @(posedge clk) begin
        if (flit_start && start_seq == far_ack_next) begin
            ack_stamp <= cycle_count;
        end else begin
            ack_stamp <= send_stamp[far_ack_next[4:0]];
        end
    end

    // ------------------------------------------------------------------
    // Timeout
    // ------------------------------------------------------------------

    reg  [15:0] oldest_age;
    reg         timed_out;

    // The send of the oldest flit is matched against all four number pairs
    // from flops, so the late flit starts only select the result.
    wire next_is_acked      = next_seq == ack_number;
    wire next_is_oldest     = next_seq == oldest_seq;
    wire replay_is_acked    = replay_seq == ack_number;
    wire replay_is_oldest   = replay_seq == oldest_seq;
    wire next_sent_oldest   = ack_pending ? next_is_acked : next_is_oldest;
    wire replay_sent_oldest = ack_pending ? replay_is_acked : replay_is_oldest;
    wire oldest_sent        = (data_flit_start & next_sent_oldest) | (replay_flit_start & replay_sent_oldest);

    // One kind of start a cycle
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(data_flit_start && replay_flit_start));
        end
    end

    // Age of the oldest flit's latest send, held at its maximum
    always @(posedge clk) begin
        if (!rst_n || oldest_sent) begin
            oldest_age <= 16'd1;
        end else if (ack_moves) begin
            oldest_age <= cycle_after - ack_stamp;
        end else if (oldest_age != 16'hFFFF) begin
            oldest_age <= oldest_age + 16'd1;
        end
    end

    // The flag is one cycle old, so it is dropped in any cycle in which
    // the oldest flit changes or is sent again.
    always @(posedge clk) begin
        if (!rst_n || link_restart) begin
            timed_out <= 1'b0;
        end else begin
            timed_out <= ~ack_moves & ~oldest_sent & (oldest_age >= replay_timeout);
        end
    end

    wire timeout_taken = timed_out & ~ack_moves & ~oldest_sent & ~window_empty;

    // ------------------------------------------------------------------
    // Window and replay state
    // ------------------------------------------------------------------

    wire       replay_begin = timeout_taken | nak_taken;
    wire [7:0] replay_from  = timeout_taken ? oldest_seq : nak_number;

    // A replay position that an acknowledge has retired moves up to the
    // oldest flit one cycle later. A retired flit sent in that cycle is
    // a duplicate, which the far receiver drops.
    wire [7:0] replay_offset   = replay_seq - oldest_seq;
    wire       replay_retired  = (replay_offset > window_span);
    wire [7:0] replay_advanced = replay_seq + {7'd0, replay_flit_start};
    wire [7:0] replay_kept     = replay_retired ? oldest_seq : replay_advanced;

    always @(posedge clk) begin
        if (!rst_n || link_restart) begin
            oldest_seq <= 8'd0;
            next_seq   <= 8'd0;
            replaying  <= 1'b0;
            replay_seq <= 8'd0;
            last_valid <= 1'b0;
        end else begin
            oldest_seq <= oldest_after;
            next_seq   <= next_after;

            if (replay_begin) begin
                replaying  <= 1'b1;
                replay_seq <= replay_from;
                last_valid <= 1'b1;
            end else begin
                last_valid <= last_valid & last_in_window;
                if (replaying) begin
                    replaying  <= (replay_kept != next_after);
                    replay_seq <= replay_kept;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (replay_begin) begin
            last_start <= replay_from;
        end
    end

    // ------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------

    replay_ram u_ram (
        .clk          (clk),
        .enable       (replay_write | replay_read),
        .write_enable (replay_write),
        .address      (replay_address),
        .write_data   (replay_write_data),
        .read_data    (replay_read_data)
    );

endmodule
