// ======================================================================
// rx_checker.v    Line receive checks, link state and far fields
// ======================================================================

module rx_checker #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // line receive port
    input  wire                 line_rx_valid,
    input  wire                 line_rx_start,
    input  wire [255:0]         line_rx_data,

    // landing beats and verdicts to the pool
    output wire                 pool_write_valid,
    output wire [3:0]           pool_write_index,
    output wire [255:0]         pool_write_data,
    output wire                 pool_close,
    output wire [59:0]          pool_close_map,
    output wire                 pool_abandon,
    output reg                  pool_verdict_valid,
    output reg                  pool_verdict_accept,
    input  wire                 pool_overflow,

    // switch side and registers
    input  wire                 switch_down,
    input  wire [15:0]          replay_timeout,

    // to the transmitter
    output reg                  link_up,
    output reg                  init_received,
    output reg                  link_restart,
    output reg                  credit_reset,
    output reg  [LANES*12-1:0]  far_credit,
    output reg                  far_ack_valid,
    output reg  [7:0]           far_ack_next,
    output reg                  far_nak_valid,
    output reg  [7:0]           far_nak_seq,
    output reg  [7:0]           rx_expected,
    output reg                  nak_request,
    output reg  [7:0]           nak_request_seq,
    input  wire                 nak_sent,

    // status events
    output reg                  rx_flit_accepted,
    output reg                  rx_error,
    output reg                  nak_outstanding
);

    localparam [1:0] KIND_IDLE     = 2'd0;
    localparam [1:0] KIND_DATA     = 2'd1;
    localparam [1:0] KIND_INIT     = 2'd2;
    localparam [1:0] KIND_RESERVED = 2'd3;

    // ------------------------------------------------------------------
    // Port flops
    // ------------------------------------------------------------------

    reg         port_valid;
    reg         port_start;
    reg [255:0] port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_start <= 1'b0;
        end else begin
            port_valid <= line_rx_valid;
            port_start <= line_rx_start;
        end
    end

    always @(posedge clk) begin
        port_data <= line_rx_data;
    end

    // ------------------------------------------------------------------
    // Beat counting
    // ------------------------------------------------------------------

    // The trailer is flagged a beat ahead because it selects the zeroed CRC
    // field at the head of the CRC tree.
    reg       in_flit;
    reg       trailer_due;
    reg [3:0] beat_index;

    wire       beat_first = port_valid & port_start;
    wire       beat_next  = port_valid & ~port_start & in_flit;
    wire       beat_taken = beat_first | beat_next;
    wire [3:0] index      = beat_first ? 4'd0 : beat_index;
    wire       trailer    = port_valid & ~port_start & trailer_due;

    always @(posedge clk) begin
        if (!rst_n || switch_down) begin
            in_flit     <= 1'b0;
            trailer_due <= 1'b0;
            beat_index  <= 4'd0;
        end else if (beat_first) begin
            in_flit     <= 1'b1;
            trailer_due <= 1'b0;
            beat_index  <= 4'd1;
        end else if (beat_next) begin
            in_flit     <= ~trailer;
            trailer_due <= beat_index == 4'd14;
            beat_index  <= beat_index + 4'd1;
        end
    end

    assign pool_write_valid = beat_taken & ~trailer;
    assign pool_write_index = index;
    assign pool_write_data  = port_data;
    assign pool_close       = trailer;
    assign pool_close_map   = port_data[63:4];
    assign pool_abandon     = beat_first & in_flit;

    // ------------------------------------------------------------------
    // CRC
    // ------------------------------------------------------------------

    reg  [31:0]  crc_state;
    wire [31:0]  crc_seed = beat_first ? 32'hFFFFFFFF : crc_state;
    wire [255:0] crc_beat = trailer ? {32'd0, port_data[223:0]} : port_data;
    wire [31:0]  crc_next;

    crc32_256 u_crc (
        .crc_in  (crc_seed),
        .data    (crc_beat),
        .crc_out (crc_next)
    );

    always @(posedge clk) begin
        if (beat_taken) begin
            crc_state <= crc_next;
        end
    end

    // ------------------------------------------------------------------
    // Quiet time
    // ------------------------------------------------------------------

    // After a reset or a fall of sw_rx_ready the channel can still hold
    // flits of the far end's earlier life, among them an init flit with
    // init_rx set. No flit is taken until they have passed.
    reg        quiet;
    reg [15:0] quiet_age;

    wire [15:0] quiet_age_next = quiet_age + 16'd1;

    always @(posedge clk) begin
        if (!rst_n || switch_down) begin
            quiet     <= 1'b1;
            quiet_age <= 16'd0;
        end else if (quiet) begin
            quiet     <= quiet_age_next < replay_timeout;
            quiet_age <= quiet_age_next;
        end
    end

    // ------------------------------------------------------------------
    // Trailer capture
    // ------------------------------------------------------------------

    // The CRC tree ends in a flop holding its difference from the received
    // field, and the verdict is taken from it one cycle later.
    reg                 check_valid;
    reg                 check_quiet;
    reg [31:0]          check_residue;
    reg [1:0]           check_kind;
    reg                 check_init_rx;
    reg [7:0]           check_seq;
    reg [8:0]           check_ack;
    reg [8:0]           check_nak;
    reg [LANES*12-1:0]  check_credit;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= trailer & ~switch_down;
        end
    end

    always @(posedge clk) begin
        if (trailer) begin
            check_quiet    <= quiet;
            check_residue  <= crc_next ^ port_data[255:224];
            check_kind     <= port_data[1:0];
            check_init_rx  <= port_data[2];
            check_seq      <= port_data[71:64];
            check_ack      <= port_data[80:72];
            check_nak      <= port_data[89:81];
            check_credit   <= port_data[90 +: LANES*12];
        end
    end

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    wire       crc_good   = check_residue == 32'd0;
    wire       check_live = check_valid & ~check_quiet;
    wire       flit_error = check_live & (~crc_good | (check_kind == KIND_RESERVED));
    wire       flit_good  = check_live & ~flit_error & ~pool_overflow;
    wire       flit_bad   = check_live & ~flit_good;
    wire       kind_data  = check_kind == KIND_DATA;
    wire       kind_flow  = kind_data | (check_kind == KIND_IDLE);
    wire       kind_init  = check_kind == KIND_INIT;
    wire [7:0] seq_offset = check_seq - rx_expected;
    wire       seq_ahead  = (seq_offset != 8'd0) & ~seq_offset[7];

    wire init_up     = flit_good & kind_init & check_init_rx & ~link_up;
    wire flow_up     = flit_good & kind_flow & init_received & ~link_up;
    wire far_restart = flit_good & kind_init & ~check_init_rx & link_up;
    wire init_taken  = flit_good & kind_init & (~link_up | ~check_init_rx);
    wire take_fields = flit_good & kind_flow & (link_up | flow_up);
    wire accept      = take_fields & kind_data & (seq_offset == 8'd0);
    wire nak_cause   = (link_up & flit_bad) | (take_fields & kind_data & seq_ahead);
    wire nak_new     = nak_cause & ~nak_request & ~nak_outstanding;

    always @(posedge clk) begin
        if (!rst_n) begin
            pool_verdict_valid  <= 1'b0;
            pool_verdict_accept <= 1'b0;
            rx_flit_accepted    <= 1'b0;
            rx_error            <= 1'b0;
            far_ack_valid       <= 1'b0;
            far_nak_valid       <= 1'b0;
        end else begin
            pool_verdict_valid  <= check_valid & ~switch_down;
            pool_verdict_accept <= accept & ~switch_down;
            rx_flit_accepted    <= accept & ~switch_down;
            rx_error            <= flit_error;
            far_ack_valid       <= take_fields & check_ack[8] & ~switch_down;
            far_nak_valid       <= take_fields & check_nak[8] & ~switch_down;
        end
    end

    always @(posedge clk) begin
        far_ack_next <= check_ack[7:0];
        far_nak_seq  <= check_nak[7:0];
    end

    // ------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            link_up       <= 1'b0;
            init_received <= 1'b0;
            link_restart  <= 1'b0;
            credit_reset  <= 1'b0;
            rx_expected   <= 8'd0;
        end else if (switch_down) begin
            link_up       <= 1'b0;
            init_received <= 1'b0;
            link_restart  <= 1'b1;
            credit_reset  <= 1'b1;
            rx_expected   <= 8'd0;
        end else begin
            link_restart <= far_restart;
            credit_reset <= init_taken;
            if (init_taken) begin
                init_received <= 1'b1;
            end
            if (far_restart) begin
                link_up <= 1'b0;
            end else if (init_up || flow_up) begin
                link_up <= 1'b1;
            end
            if (init_taken) begin
                rx_expected <= 8'd0;
            end else if (accept) begin
                rx_expected <= rx_expected + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // NAK request and outstanding NAK
    // ------------------------------------------------------------------

    // A request overtaken by the expected flit is still sent, because the
    // transmitter may already have built it into a trailer. It is marked
    // stale so that its sending does not block later requests.
    reg        nak_stale;
    reg [15:0] nak_age;

    wire link_reset = switch_down | init_taken;
    wire nak_taken  = nak_sent & nak_request;

    always @(posedge clk) begin
        if (!rst_n || link_reset) begin
            nak_request     <= 1'b0;
            nak_stale       <= 1'b0;
            nak_outstanding <= 1'b0;
        end else begin
            if (nak_taken) begin
                nak_request <= 1'b0;
            end else if (nak_new) begin
                nak_request <= 1'b1;
            end

            if (nak_taken) begin
                nak_stale <= 1'b0;
            end else if (accept && nak_request) begin
                nak_stale <= 1'b1;
            end

            if (nak_taken) begin
                nak_outstanding <= ~nak_stale & ~accept;
            end else if (accept || (nak_outstanding && nak_age >= replay_timeout)) begin
                nak_outstanding <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (nak_new) begin
            nak_request_seq <= rx_expected;
        end
        if (nak_taken) begin
            nak_age <= 16'd1;
        end else if (nak_outstanding) begin
            nak_age <= nak_age + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Far credit counts
    // ------------------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [11:0] received = check_credit[12*lane +: 12];
            wire [11:0] held     = far_credit[12*lane +: 12];
            wire [11:0] offset   = received - held;
            wire        newer    = (offset != 12'd0) & ~offset[11];

            always @(posedge clk) begin
                if (!rst_n || link_reset) begin
                    far_credit[12*lane +: 12] <= 12'd0;
                end else if (take_fields && newer) begin
                    far_credit[12*lane +: 12] <= received;
                end
            end
        end
    endgenerate

endmodule
