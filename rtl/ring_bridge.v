// ======================================================================
// ring_bridge.v    Outer ring to inner ring bridge
// ======================================================================

module ring_bridge (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        link_clk,
    input  wire        link_rst_n,

    input  wire        ring_in_valid,
    input  wire [55:0] ring_in_frame,
    output reg         ring_out_valid,
    output reg  [55:0] ring_out_frame,

    output reg         inner_out_valid,
    output wire [55:0] inner_out_frame,
    input  wire        inner_in_valid,
    // Only kind, tag and data of a returning frame are read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [55:0] inner_in_frame
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam [1:0] KIND_RESPONSE = 2'd2;
    localparam [1:0] KIND_ERROR    = 2'd3;

    // ==================================================================
    // Ring half (ring_clk)
    // ==================================================================

    localparam [2:0] RING_FLUSH_START = 3'd0;
    localparam [2:0] RING_FLUSH       = 3'd1;
    localparam [2:0] RING_RELEASE     = 3'd2;
    localparam [2:0] RING_IDLE        = 3'd3;
    localparam [2:0] RING_BUSY        = 3'd4;

    reg  [2:0]  ring_state;
    reg         request;
    reg         response_pending;
    reg         response_tag;
    reg         response_error;
    reg  [31:0] response_data;

    // Held towards the link half while the request crosses
    reg         request_flush;
    reg         request_write;
    reg  [2:0]  request_port;
    reg  [6:0]  request_address;
    reg  [31:0] request_data;

    wire        acknowledge_synced;

    // Held towards the ring half while the answer crosses
    reg         acknowledge;
    reg         answer_flush;
    reg         answer_error;
    reg  [31:0] answer_data;

    synchronizer u_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    // Slot decode
    wire [1:0] in_kind     = ring_in_frame[55:54];
    wire [2:0] in_cluster  = ring_in_frame[52:50];
    wire       in_request  = ring_in_valid & ~in_kind[1];
    wire       for_cluster = in_request & (in_cluster == 3'd0);
    wire       take        = for_cluster & (ring_state == RING_IDLE) & ~response_pending;
    wire       refuse      = for_cluster & ~take;

    // A response waits until the handshake has been released, so that an
    // access sent after it has arrived finds the bridge idle.
    wire       insert      = ~ring_in_valid & response_pending & (ring_state == RING_IDLE);

    // Handshake events
    wire raise_flush = (ring_state == RING_FLUSH_START) & ~acknowledge_synced;
    wire answered    = (ring_state == RING_BUSY) & acknowledge_synced;

    // Handshake state
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_state <= RING_FLUSH_START;
            request    <= 1'b0;
        end else begin
            case (ring_state)
                RING_FLUSH_START: begin
                    if (!acknowledge_synced) begin
                        ring_state <= RING_FLUSH;
                        request    <= 1'b1;
                    end
                end
                RING_FLUSH: begin
                    if (acknowledge_synced) begin
                        ring_state <= answer_flush ? RING_RELEASE : RING_FLUSH_START;
                        request    <= 1'b0;
                    end
                end
                RING_RELEASE: begin
                    if (!acknowledge_synced) begin
                        ring_state <= RING_IDLE;
                    end
                end
                RING_IDLE: begin
                    if (take) begin
                        ring_state <= RING_BUSY;
                        request    <= 1'b1;
                    end
                end
                RING_BUSY: begin
                    if (acknowledge_synced) begin
                        ring_state <= RING_RELEASE;
                        request    <= 1'b0;
                    end
                end
                default: begin
                    ring_state <= RING_FLUSH_START;
                    request    <= 1'b0;
                end
            endcase
        end
    end

    // Request payload, loaded only as the request rises
    always @(posedge ring_clk) begin
        if (ring_rst_n & raise_flush) begin
            request_flush <= 1'b1;
        end else if (ring_rst_n & take) begin
            request_flush   <= 1'b0;
            request_write   <= in_kind[0];
            response_tag    <= ring_in_frame[53];
            request_port    <= ring_in_frame[49:47];
            request_address <= ring_in_frame[46:40];
            request_data    <= ring_in_frame[31:0];
        end
    end

    // Answer capture
    always @(posedge ring_clk) begin
        if (answered) begin
            response_error <= answer_error;
            response_data  <= answer_data;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            response_pending <= 1'b0;
        end else if (answered) begin
            response_pending <= 1'b1;
        end else if (insert) begin
            response_pending <= 1'b0;
        end
    end

    // Outgoing frames
    wire [1:0]  response_kind   = response_error ? KIND_ERROR : KIND_RESPONSE;
    wire [31:0] response_word   = response_error ? 32'd0 : response_data;
    wire [55:0] response_frame  = {response_kind, response_tag, 3'd0, request_port,
                                   request_address, 8'd0, response_word};
    wire [55:0] refused_frame   = {KIND_ERROR, ring_in_frame[53:40], 8'd0, 32'd0};
    wire [55:0] forwarded_frame = {ring_in_frame[55:53], in_cluster - 3'd1, ring_in_frame[49:0]};

    // Outer ring register
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= (ring_in_valid & ~take) | insert;
        end
    end

    always @(posedge ring_clk) begin
        if (insert) begin
            ring_out_frame <= response_frame;
        end else if (refuse) begin
            ring_out_frame <= refused_frame;
        end else if (in_request) begin
            ring_out_frame <= forwarded_frame;
        end else begin
            ring_out_frame <= ring_in_frame;
        end
    end

    // ==================================================================
    // Link half (link_clk)
    // ==================================================================

    localparam [1:0] LINK_RECOVER  = 2'd0;
    localparam [1:0] LINK_IDLE     = 2'd1;
    localparam [1:0] LINK_BUSY     = 2'd2;
    localparam [1:0] LINK_ANSWER   = 2'd3;

    reg  [1:0]  link_state;
    reg  [5:0]  link_count;
    reg         inner_tag;
    reg         inner_write;
    reg  [2:0]  inner_position;
    reg  [6:0]  inner_address;
    reg  [31:0] inner_data;

    wire        request_synced;

    synchronizer u_request_sync (
        .clk      (link_clk),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Ports 4 to 7 sit at up-path positions 7 to 4
    wire [2:0] position = request_port[2] ? {1'b1, ~request_port[1:0]} : request_port;

    wire start     = (link_state == LINK_IDLE) & request_synced;
    wire launch    = start & ~request_flush;
    wire inner_hit = inner_in_valid & inner_in_frame[55] & (inner_in_frame[53] == inner_tag);
    wire expired   = link_count == 6'd63;
    wire finish    = (link_state == LINK_BUSY) & (inner_hit | expired);
    wire recovered = (link_state == LINK_RECOVER) & request_synced & link_count[5];

    // Handshake state
    // After its own reset the link half never serves a request that was
    // already high, since it may have answered it before the reset. A
    // request still high after 32 cycles is answered with an error, or as a
    // flush, without touching the inner ring. By then the ring half can no
    // longer be sampling an acknowledge from before the reset.
    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            link_state  <= LINK_RECOVER;
            acknowledge <= 1'b0;
        end else begin
            case (link_state)
                LINK_RECOVER: begin
                    if (!request_synced) begin
                        link_state <= LINK_IDLE;
                    end else if (link_count[5]) begin
                        link_state  <= LINK_ANSWER;
                        acknowledge <= 1'b1;
                    end
                end
                LINK_IDLE: begin
                    if (request_synced) begin
                        link_state  <= request_flush ? LINK_ANSWER : LINK_BUSY;
                        acknowledge <= request_flush;
                    end
                end
                LINK_BUSY: begin
                    if (finish) begin
                        link_state  <= LINK_ANSWER;
                        acknowledge <= 1'b1;
                    end
                end
                default: begin
                    if (!request_synced & link_count[5]) begin
                        link_state  <= LINK_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Response timeout, recovery wait and acknowledge hold
    // The acknowledge stays high for at least 32 link cycles, more than two
    // ring cycles. Raised after an abandoned request it is then always seen
    // by the ring half while the answer is still held, never as a late
    // pulse over an answer being rewritten.
    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            link_count <= 6'd0;
        end else if (start | finish | recovered) begin
            link_count <= 6'd0;
        end else if ((link_state == LINK_BUSY) | ~link_count[5]) begin
            link_count <= link_count + 6'd1;
        end
    end

    // Answer, loaded only as the acknowledge rises
    always @(posedge link_clk) begin
        if (link_rst_n & start & request_flush) begin
            answer_flush <= 1'b1;
        end else if (link_rst_n & recovered) begin
            answer_flush <= request_flush;
            answer_error <= 1'b1;
        end else if (link_rst_n & finish) begin
            answer_flush <= 1'b0;
            answer_error <= ~inner_hit | inner_in_frame[54];
            answer_data  <= inner_in_frame[31:0];
        end
    end

    // Inner ring request
    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            inner_out_valid <= 1'b0;
            inner_tag       <= 1'b0;
        end else begin
            inner_out_valid <= launch;
            if (launch) begin
                inner_tag <= ~inner_tag;
            end
        end
    end

    always @(posedge link_clk) begin
        if (launch) begin
            inner_write    <= request_write;
            inner_position <= position;
            inner_address  <= request_address;
            inner_data     <= request_data;
        end
    end

    assign inner_out_frame = {1'b0, inner_write, inner_tag, 3'd0, inner_position,
                              inner_address, 8'd0, inner_data};

endmodule
