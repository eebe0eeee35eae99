// ======================================================================
// ring_node.v    Register ring node and port registers
// ======================================================================

module ring_node (
    input  wire         clk,
    input  wire         rst_n,

    // up path
    input  wire         ring_up_in_valid,
    input  wire [55:0]  ring_up_in_frame,
    output reg          ring_up_out_valid,
    output reg  [55:0]  ring_up_out_frame,

    // down path
    input  wire         ring_down_in_valid,
    input  wire [55:0]  ring_down_in_frame,
    output reg          ring_down_out_valid,
    output reg  [55:0]  ring_down_out_frame,

    // configuration
    output wire         loopback,
    output wire [15:0]  replay_timeout,

    // transmit status and events
    input  wire         tx_flit_sent,
    input  wire         tx_flit_replayed,
    input  wire [5:0]   window_count,
    input  wire [7:0]   next_seq,
    input  wire         replaying,
    input  wire         nak_sent,

    // receive status and events
    input  wire         rx_flit_accepted,
    input  wire         rx_error,
    input  wire         link_up,
    input  wire         init_received,
    input  wire [7:0]   rx_expected,
    input  wire         nak_outstanding,
    input  wire         link_restart,
    input  wire [7:0]   pool_used
);

    // ------------------------------------------------------------------
    // Frame fields and register addresses
    // ------------------------------------------------------------------

    localparam [1:0] KIND_READ     = 2'd0;
    localparam [1:0] KIND_WRITE    = 2'd1;
    localparam [1:0] KIND_RESPONSE = 2'd2;
    localparam [1:0] KIND_ERROR    = 2'd3;

    localparam [6:0] ADDR_CONTROL        = 7'h00;
    localparam [6:0] ADDR_REPLAY_TIMEOUT = 7'h01;
    localparam [6:0] ADDR_LINK_STATUS    = 7'h02;
    localparam [6:0] ADDR_RX_STATUS      = 7'h03;
    localparam [6:0] ADDR_TX_FLITS       = 7'h04;
    localparam [6:0] ADDR_TX_REPLAYED    = 7'h05;
    localparam [6:0] ADDR_RX_FLITS       = 7'h06;
    localparam [6:0] ADDR_RX_ERRORS      = 7'h07;
    localparam [6:0] ADDR_NAKS_SENT      = 7'h08;
    localparam [6:0] ADDR_RESTARTS       = 7'h09;
    localparam [6:0] ADDR_SCRATCH        = 7'h0A;

    // Up path port flops
    // The frame is registered before it is decoded, because the input
    // budget leaves too little of the cycle for the decode and the writes.
    reg         up_valid;
    reg  [55:0] up_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            up_valid <= 1'b0;
        end else begin
            up_valid <= ring_up_in_valid;
        end
    end

    always @(posedge clk) begin
        up_frame <= ring_up_in_frame;
    end

    wire [1:0]  in_kind    = up_frame[55:54];
    wire [2:0]  in_port    = up_frame[49:47];
    wire [6:0]  in_address = up_frame[46:40];
    wire [31:0] in_data    = up_frame[31:0];

    wire is_write   = in_kind == KIND_WRITE;
    wire is_request = up_valid & (is_write | (in_kind == KIND_READ));
    wire is_local   = is_request & (in_port == 3'd0);

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    reg        control_loopback;
    reg [15:0] timeout_cycles;
    reg [31:0] tx_flits;
    reg [31:0] tx_replayed;
    reg [31:0] rx_flits;
    reg [31:0] rx_errors;
    reg [31:0] naks_sent;
    reg [31:0] restarts;
    reg [31:0] scratch;

    assign loopback       = control_loopback;
    assign replay_timeout = timeout_cycles;

    // Address decode
    reg        address_known;
    reg        address_writable;
    reg [31:0] read_value;

    always @(*) begin
        address_known    = 1'b1;
        address_writable = 1'b1;
        read_value       = 32'd0;
        case (in_address)
            ADDR_CONTROL:        read_value = {31'd0, control_loopback};
            ADDR_REPLAY_TIMEOUT: read_value = {16'd0, timeout_cycles};
            ADDR_LINK_STATUS: begin
                address_writable = 1'b0;
                read_value       = {8'd0, next_seq, 2'd0, window_count, 5'd0, replaying, init_received, link_up};
            end
            ADDR_RX_STATUS: begin
                address_writable = 1'b0;
                read_value       = {8'd0, pool_used, 7'd0, nak_outstanding, rx_expected};
            end
            ADDR_TX_FLITS:       read_value = tx_flits;
            ADDR_TX_REPLAYED:    read_value = tx_replayed;
            ADDR_RX_FLITS:       read_value = rx_flits;
            ADDR_RX_ERRORS:      read_value = rx_errors;
            ADDR_NAKS_SENT:      read_value = naks_sent;
            ADDR_RESTARTS:       read_value = restarts;
            ADDR_SCRATCH:        read_value = scratch;
            default: begin
                address_known    = 1'b0;
                address_writable = 1'b0;
            end
        endcase
    end

    wire access_good = address_known & (~is_write | address_writable);
    wire write_done  = is_local & is_write & access_good;

    // Write strobes
    wire write_control  = write_done & (in_address == ADDR_CONTROL);
    wire write_timeout  = write_done & (in_address == ADDR_REPLAY_TIMEOUT);
    wire write_tx_flits = write_done & (in_address == ADDR_TX_FLITS);
    wire write_replayed = write_done & (in_address == ADDR_TX_REPLAYED);
    wire write_rx_flits = write_done & (in_address == ADDR_RX_FLITS);
    wire write_errors   = write_done & (in_address == ADDR_RX_ERRORS);
    wire write_naks     = write_done & (in_address == ADDR_NAKS_SENT);
    wire write_restarts = write_done & (in_address == ADDR_RESTARTS);
    wire write_scratch  = write_done & (in_address == ADDR_SCRATCH);

    // Configuration
    always @(posedge clk) begin
        if (!rst_n) begin
            control_loopback <= 1'b0;
            timeout_cycles   <= 16'd1024;
            scratch          <= 32'd0;
        end else begin
            if (write_control) begin
                control_loopback <= in_data[0];
            end
            if (write_timeout) begin
                timeout_cycles <= in_data[15:0];
            end
            if (write_scratch) begin
                scratch <= in_data;
            end
        end
    end

    // Counters
    // A write in the cycle in which a counter counts sets the written value.
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_flits    <= 32'd0;
            tx_replayed <= 32'd0;
            rx_flits    <= 32'd0;
            rx_errors   <= 32'd0;
            naks_sent   <= 32'd0;
            restarts    <= 32'd0;
        end else begin
            if (write_tx_flits) begin
                tx_flits <= in_data;
            end else if (tx_flit_sent) begin
                tx_flits <= tx_flits + 32'd1;
            end

            if (write_replayed) begin
                tx_replayed <= in_data;
            end else if (tx_flit_replayed) begin
                tx_replayed <= tx_replayed + 32'd1;
            end

            if (write_rx_flits) begin
                rx_flits <= in_data;
            end else if (rx_flit_accepted) begin
                rx_flits <= rx_flits + 32'd1;
            end

            if (write_errors) begin
                rx_errors <= in_data;
            end else if (rx_error) begin
                rx_errors <= rx_errors + 32'd1;
            end

            if (write_naks) begin
                naks_sent <= in_data;
            end else if (nak_sent) begin
                naks_sent <= naks_sent + 32'd1;
            end

            if (write_restarts) begin
                restarts <= in_data;
            end else if (link_restart) begin
                restarts <= restarts + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Up path
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_up_out_valid <= 1'b0;
        end else begin
            ring_up_out_valid <= up_valid;
        end
    end

    always @(posedge clk) begin
        ring_up_out_frame <= up_frame;
        if (is_local) begin
            ring_up_out_frame[55:54] <= access_good ? KIND_RESPONSE : KIND_ERROR;
            if (access_good & ~is_write) begin
                ring_up_out_frame[31:0] <= read_value;
            end
        end else if (is_request) begin
            ring_up_out_frame[49:47] <= in_port - 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // Down path
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_down_out_valid <= 1'b0;
        end else begin
            ring_down_out_valid <= ring_down_in_valid;
        end
    end

    always @(posedge clk) begin
        ring_down_out_frame <= ring_down_in_frame;
    end

endmodule
