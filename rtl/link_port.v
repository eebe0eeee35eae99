// ======================================================================
// link_port.v    Port partition with transmit, receive and ring node
// ======================================================================

module link_port #(
    parameter LANES = 8
) (
    input  wire         link_clk,
    input  wire         port_rst_n,

    // switch transmit link
    input  wire         sw_tx_valid,
    input  wire [2:0]   sw_tx_lane,
    input  wire [255:0] sw_tx_data,
    output wire         sw_tx_ready,
    output wire         sw_tx_credit_valid,
    output wire [2:0]   sw_tx_credit_lane,

    // switch receive link
    output wire         sw_rx_valid,
    output wire [2:0]   sw_rx_lane,
    output wire [255:0] sw_rx_data,
    input  wire         sw_rx_ready,
    input  wire         sw_rx_credit_valid,
    input  wire [2:0]   sw_rx_credit_lane,

    // line transmit
    output wire         line_tx_valid,
    output wire         line_tx_start,
    output wire [255:0] line_tx_data,
    input  wire         line_tx_ready,

    // line receive
    input  wire         line_rx_valid,
    input  wire         line_rx_start,
    input  wire [255:0] line_rx_data,

    // register ring
    input  wire         ring_up_in_valid,
    input  wire [55:0]  ring_up_in_frame,
    output wire         ring_up_out_valid,
    output wire [55:0]  ring_up_out_frame,
    input  wire         ring_down_in_valid,
    input  wire [55:0]  ring_down_in_frame,
    output wire         ring_down_out_valid,
    output wire [55:0]  ring_down_out_frame,

    // scan
    // Scan chains are stitched in the flow, so these inputs have no load here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out
);

    assign scan_out = 4'd0;

    // ------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------

    // link state and far fields
    wire                link_up;
    wire                init_received;
    wire                link_restart;
    wire                credit_reset;
    wire [LANES*12-1:0] far_credit;
    wire                far_ack_valid;
    wire [7:0]          far_ack_next;
    wire                far_nak_valid;
    wire [7:0]          far_nak_seq;
    wire [7:0]          rx_expected;
    wire                nak_request;
    wire [7:0]          nak_request_seq;
    wire                nak_sent;
    wire                nak_outstanding;
    wire [LANES*12-1:0] relay_count;

    // switch side
    wire                switch_ready;
    wire                switch_down;
    wire                loopback;
    wire                loop_valid;
    wire [2:0]          loop_lane;
    wire [255:0]        loop_data;

    // staging and scheduler
    wire                stage_write_valid;
    wire [2:0]          stage_write_lane;
    wire [255:0]        stage_write_data;
    wire [LANES*5-1:0]  stage_occupancy;
    wire [255:0]        stage_read_data;
    wire                slot_request;
    wire                slot_available;
    wire                slot_pick_valid;
    wire [2:0]          slot_pick_lane;

    // replay window
    wire [15:0]         replay_timeout;
    wire [5:0]          window_count;
    wire [7:0]          next_seq;
    wire                replaying;
    wire [7:0]          replay_seq;
    wire                data_flit_start;
    wire                replay_flit_start;
    wire                replay_write;
    wire                replay_read;
    wire [8:0]          replay_address;
    wire [255:0]        replay_write_data;
    wire [255:0]        replay_read_data;

    // pool
    wire                pool_write_valid;
    wire [3:0]          pool_write_index;
    wire [255:0]        pool_write_data;
    wire                pool_close;
    wire [59:0]         pool_close_map;
    wire                pool_abandon;
    wire                pool_verdict_valid;
    wire                pool_verdict_accept;
    wire                pool_overflow;
    wire [LANES-1:0]    lane_ready;
    wire                drain_request;
    wire [2:0]          drain_lane;
    wire [255:0]        pool_read_data;
    wire                link_valid;
    wire [2:0]          link_lane;
    wire [7:0]          pool_used;

    // counter events
    wire                tx_flit_sent;
    wire                tx_flit_replayed;
    wire                rx_flit_accepted;
    wire                rx_error;

    // ------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------

    tx_ingress #(
        .LANES (LANES)
    ) u_tx_ingress (
        .clk                (link_clk),
        .rst_n              (port_rst_n),
        .sw_tx_valid        (sw_tx_valid),
        .sw_tx_lane         (sw_tx_lane),
        .sw_tx_data         (sw_tx_data),
        .sw_tx_ready        (sw_tx_ready),
        .sw_tx_credit_valid (sw_tx_credit_valid),
        .sw_tx_credit_lane  (sw_tx_credit_lane),
        .switch_ready       (switch_ready),
        .loopback           (loopback),
        .loop_valid         (loop_valid),
        .loop_lane          (loop_lane),
        .loop_data          (loop_data),
        .stage_write_valid  (stage_write_valid),
        .stage_write_lane   (stage_write_lane),
        .stage_write_data   (stage_write_data),
        .slot_pick_valid    (slot_pick_valid),
        .slot_pick_lane     (slot_pick_lane),
        .stage_occupancy    (stage_occupancy)
    );

    tx_staging #(
        .LANES (LANES)
    ) u_tx_staging (
        .clk               (link_clk),
        .rst_n             (port_rst_n),
        .stage_write_valid (stage_write_valid),
        .stage_write_lane  (stage_write_lane),
        .stage_write_data  (stage_write_data),
        .slot_pick_valid   (slot_pick_valid),
        .slot_pick_lane    (slot_pick_lane),
        .stage_read_data   (stage_read_data),
        .stage_occupancy   (stage_occupancy)
    );

    tx_scheduler #(
        .LANES (LANES)
    ) u_tx_scheduler (
        .clk               (link_clk),
        .rst_n             (port_rst_n),
        .far_credit        (far_credit),
        .credit_reset      (credit_reset),
        .stage_write_valid (stage_write_valid),
        .stage_write_lane  (stage_write_lane),
        .slot_request      (slot_request),
        .slot_available    (slot_available),
        .slot_pick_valid   (slot_pick_valid),
        .slot_pick_lane    (slot_pick_lane)
    );

    tx_flit_builder #(
        .LANES (LANES)
    ) u_tx_flit_builder (
        .clk               (link_clk),
        .rst_n             (port_rst_n),
        .link_up           (link_up),
        .init_received     (init_received),
        .link_restart      (link_restart),
        .rx_expected       (rx_expected),
        .nak_request       (nak_request),
        .nak_request_seq   (nak_request_seq),
        .nak_sent          (nak_sent),
        .relay_count       (relay_count),
        .slot_available    (slot_available),
        .slot_request      (slot_request),
        .slot_pick_valid   (slot_pick_valid),
        .slot_pick_lane    (slot_pick_lane),
        .stage_read_data   (stage_read_data),
        .window_count      (window_count),
        .next_seq          (next_seq),
        .replaying         (replaying),
        .replay_seq        (replay_seq),
        .data_flit_start   (data_flit_start),
        .replay_flit_start (replay_flit_start),
        .replay_write      (replay_write),
        .replay_read       (replay_read),
        .replay_address    (replay_address),
        .replay_write_data (replay_write_data),
        .replay_read_data  (replay_read_data),
        .tx_flit_sent      (tx_flit_sent),
        .tx_flit_replayed  (tx_flit_replayed),
        .line_tx_valid     (line_tx_valid),
        .line_tx_start     (line_tx_start),
        .line_tx_data      (line_tx_data),
        .line_tx_ready     (line_tx_ready)
    );

    tx_replay u_tx_replay (
        .clk               (link_clk),
        .rst_n             (port_rst_n),
        .link_restart      (link_restart),
        .far_ack_valid     (far_ack_valid),
        .far_ack_next      (far_ack_next),
        .far_nak_valid     (far_nak_valid),
        .far_nak_seq       (far_nak_seq),
        .replay_timeout    (replay_timeout),
        .data_flit_start   (data_flit_start),
        .replay_flit_start (replay_flit_start),
        .replay_write      (replay_write),
        .replay_read       (replay_read),
        .replay_address    (replay_address),
        .replay_write_data (replay_write_data),
        .replay_read_data  (replay_read_data),
        .window_count      (window_count),
        .next_seq          (next_seq),
        .replaying         (replaying),
        .replay_seq        (replay_seq)
    );

    // ------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------

    rx_checker #(
        .LANES (LANES)
    ) u_rx_checker (
        .clk                 (link_clk),
        .rst_n               (port_rst_n),
        .line_rx_valid       (line_rx_valid),
        .line_rx_start       (line_rx_start),
        .line_rx_data        (line_rx_data),
        .pool_write_valid    (pool_write_valid),
        .pool_write_index    (pool_write_index),
        .pool_write_data     (pool_write_data),
        .pool_close          (pool_close),
        .pool_close_map      (pool_close_map),
        .pool_abandon        (pool_abandon),
        .pool_verdict_valid  (pool_verdict_valid),
        .pool_verdict_accept (pool_verdict_accept),
        .pool_overflow       (pool_overflow),
        .switch_down         (switch_down),
        .replay_timeout      (replay_timeout),
        .link_up             (link_up),
        .init_received       (init_received),
        .link_restart        (link_restart),
        .credit_reset        (credit_reset),
        .far_credit          (far_credit),
        .far_ack_valid       (far_ack_valid),
        .far_ack_next        (far_ack_next),
        .far_nak_valid       (far_nak_valid),
        .far_nak_seq         (far_nak_seq),
        .rx_expected         (rx_expected),
        .nak_request         (nak_request),
        .nak_request_seq     (nak_request_seq),
        .nak_sent            (nak_sent),
        .rx_flit_accepted    (rx_flit_accepted),
        .rx_error            (rx_error),
        .nak_outstanding     (nak_outstanding)
    );

    rx_pool #(
        .LANES (LANES)
    ) u_rx_pool (
        .clk            (link_clk),
        .rst_n          (port_rst_n),
        .write_valid    (pool_write_valid),
        .write_index    (pool_write_index),
        .write_data     (pool_write_data),
        .close          (pool_close),
        .close_map      (pool_close_map),
        .abandon        (pool_abandon),
        .verdict_valid  (pool_verdict_valid),
        .verdict_accept (pool_verdict_accept),
        .overflow       (pool_overflow),
        .discard        (switch_down),
        .lane_ready     (lane_ready),
        .drain_request  (drain_request),
        .drain_lane     (drain_lane),
        .read_data      (pool_read_data),
        .link_valid     (link_valid),
        .link_lane      (link_lane),
        .used_count     (pool_used)
    );

    rx_drain #(
        .LANES (LANES)
    ) u_rx_drain (
        .clk                (link_clk),
        .rst_n              (port_rst_n),
        .sw_rx_valid        (sw_rx_valid),
        .sw_rx_lane         (sw_rx_lane),
        .sw_rx_data         (sw_rx_data),
        .sw_rx_ready        (sw_rx_ready),
        .sw_rx_credit_valid (sw_rx_credit_valid),
        .sw_rx_credit_lane  (sw_rx_credit_lane),
        .switch_ready       (switch_ready),
        .switch_down        (switch_down),
        .lane_ready         (lane_ready),
        .drain_request      (drain_request),
        .drain_lane         (drain_lane),
        .read_data          (pool_read_data),
        .link_valid         (link_valid),
        .link_lane          (link_lane),
        .loopback           (loopback),
        .loop_valid         (loop_valid),
        .loop_lane          (loop_lane),
        .loop_data          (loop_data),
        .link_restart       (link_restart),
        .relay_count        (relay_count)
    );

    // ------------------------------------------------------------------
    // Register ring node
    // ------------------------------------------------------------------

    ring_node u_ring_node (
        .clk                 (link_clk),
        .rst_n               (port_rst_n),
        .ring_up_in_valid    (ring_up_in_valid),
        .ring_up_in_frame    (ring_up_in_frame),
        .ring_up_out_valid   (ring_up_out_valid),
        .ring_up_out_frame   (ring_up_out_frame),
        .ring_down_in_valid  (ring_down_in_valid),
        .ring_down_in_frame  (ring_down_in_frame),
        .ring_down_out_valid (ring_down_out_valid),
        .ring_down_out_frame (ring_down_out_frame),
        .loopback            (loopback),
        .replay_timeout      (replay_timeout),
        .tx_flit_sent        (tx_flit_sent),
        .tx_flit_replayed    (tx_flit_replayed),
        .window_count        (window_count),
        .next_seq            (next_seq),
        .replaying           (replaying),
        .nak_sent            (nak_sent),
        .rx_flit_accepted    (rx_flit_accepted),
        .rx_error            (rx_error),
        .link_up             (link_up),
        .init_received       (init_received),
        .rx_expected         (rx_expected),
        .nak_outstanding     (nak_outstanding),
        .link_restart        (link_restart),
        .pool_used           (pool_used)
    );

endmodule
