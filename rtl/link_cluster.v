// ======================================================================
// link_cluster.v    Link-layer cluster top level
// ======================================================================

module link_cluster (
    input  wire          link_clk,
    input  wire          ring_clk,
    input  wire          link_rst_n,
    input  wire          ring_rst_n,

    input  wire          scan_en,
    input  wire          test_mode,
    // Chains 8 to 11 are the top's own, stitched in the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [11:0]   scan_out,

    input  wire          ring_in_valid,
    input  wire [55:0]   ring_in_frame,
    output wire          ring_out_valid,
    output wire [55:0]   ring_out_frame,

    // Port 0
    input  wire          sw0_tx_valid,
    input  wire [2:0]    sw0_tx_lane,
    input  wire [255:0]  sw0_tx_data,
    output wire          sw0_tx_ready,
    output wire          sw0_tx_credit_valid,
    output wire [2:0]    sw0_tx_credit_lane,
    output wire          sw0_rx_valid,
    output wire [2:0]    sw0_rx_lane,
    output wire [255:0]  sw0_rx_data,
    input  wire          sw0_rx_ready,
    input  wire          sw0_rx_credit_valid,
    input  wire [2:0]    sw0_rx_credit_lane,
    output wire          line0_tx_valid,
    output wire          line0_tx_start,
    output wire [255:0]  line0_tx_data,
    input  wire          line0_tx_ready,
    input  wire          line0_rx_valid,
    input  wire          line0_rx_start,
    input  wire [255:0]  line0_rx_data,

    // Port 1
    input  wire          sw1_tx_valid,
    input  wire [2:0]    sw1_tx_lane,
    input  wire [255:0]  sw1_tx_data,
    output wire          sw1_tx_ready,
    output wire          sw1_tx_credit_valid,
    output wire [2:0]    sw1_tx_credit_lane,
    output wire          sw1_rx_valid,
    output wire [2:0]    sw1_rx_lane,
    output wire [255:0]  sw1_rx_data,
    input  wire          sw1_rx_ready,
    input  wire          sw1_rx_credit_valid,
    input  wire [2:0]    sw1_rx_credit_lane,
    output wire          line1_tx_valid,
    output wire          line1_tx_start,
    output wire [255:0]  line1_tx_data,
    input  wire          line1_tx_ready,
    input  wire          line1_rx_valid,
    input  wire          line1_rx_start,
    input  wire [255:0]  line1_rx_data,

    // Port 2
    input  wire          sw2_tx_valid,
    input  wire [2:0]    sw2_tx_lane,
    input  wire [255:0]  sw2_tx_data,
    output wire          sw2_tx_ready,
    output wire          sw2_tx_credit_valid,
    output wire [2:0]    sw2_tx_credit_lane,
    output wire          sw2_rx_valid,
    output wire [2:0]    sw2_rx_lane,
    output wire [255:0]  sw2_rx_data,
    input  wire          sw2_rx_ready,
    input  wire          sw2_rx_credit_valid,
    input  wire [2:0]    sw2_rx_credit_lane,
    output wire          line2_tx_valid,
    output wire          line2_tx_start,
    output wire [255:0]  line2_tx_data,
    input  wire          line2_tx_ready,
    input  wire          line2_rx_valid,
    input  wire          line2_rx_start,
    input  wire [255:0]  line2_rx_data,

    // Port 3
    input  wire          sw3_tx_valid,
    input  wire [2:0]    sw3_tx_lane,
    input  wire [255:0]  sw3_tx_data,
    output wire          sw3_tx_ready,
    output wire          sw3_tx_credit_valid,
    output wire [2:0]    sw3_tx_credit_lane,
    output wire          sw3_rx_valid,
    output wire [2:0]    sw3_rx_lane,
    output wire [255:0]  sw3_rx_data,
    input  wire          sw3_rx_ready,
    input  wire          sw3_rx_credit_valid,
    input  wire [2:0]    sw3_rx_credit_lane,
    output wire          line3_tx_valid,
    output wire          line3_tx_start,
    output wire [255:0]  line3_tx_data,
    input  wire          line3_tx_ready,
    input  wire          line3_rx_valid,
    input  wire          line3_rx_start,
    input  wire [255:0]  line3_rx_data,

    // Port 4
    input  wire          sw4_tx_valid,
    input  wire [2:0]    sw4_tx_lane,
    input  wire [255:0]  sw4_tx_data,
    output wire          sw4_tx_ready,
    output wire          sw4_tx_credit_valid,
    output wire [2:0]    sw4_tx_credit_lane,
    output wire          sw4_rx_valid,
    output wire [2:0]    sw4_rx_lane,
    output wire [255:0]  sw4_rx_data,
    input  wire          sw4_rx_ready,
    input  wire          sw4_rx_credit_valid,
    input  wire [2:0]    sw4_rx_credit_lane,
    output wire          line4_tx_valid,
    output wire          line4_tx_start,
    output wire [255:0]  line4_tx_data,
    input  wire          line4_tx_ready,
    input  wire          line4_rx_valid,
    input  wire          line4_rx_start,
    input  wire [255:0]  line4_rx_data,

    // Port 5
    input  wire          sw5_tx_valid,
    input  wire [2:0]    sw5_tx_lane,
    input  wire [255:0]  sw5_tx_data,
    output wire          sw5_tx_ready,
    output wire          sw5_tx_credit_valid,
    output wire [2:0]    sw5_tx_credit_lane,
    output wire          sw5_rx_valid,
    output wire [2:0]    sw5_rx_lane,
    output wire [255:0]  sw5_rx_data,
    input  wire          sw5_rx_ready,
    input  wire          sw5_rx_credit_valid,
    input  wire [2:0]    sw5_rx_credit_lane,
    output wire          line5_tx_valid,
    output wire          line5_tx_start,
    output wire [255:0]  line5_tx_data,
    input  wire          line5_tx_ready,
    input  wire          line5_rx_valid,
    input  wire          line5_rx_start,
    input  wire [255:0]  line5_rx_data,

    // Port 6
    input  wire          sw6_tx_valid,
    input  wire [2:0]    sw6_tx_lane,
    input  wire [255:0]  sw6_tx_data,
    output wire          sw6_tx_ready,
    output wire          sw6_tx_credit_valid,
    output wire [2:0]    sw6_tx_credit_lane,
    output wire          sw6_rx_valid,
    output wire [2:0]    sw6_rx_lane,
    output wire [255:0]  sw6_rx_data,
    input  wire          sw6_rx_ready,
    input  wire          sw6_rx_credit_valid,
    input  wire [2:0]    sw6_rx_credit_lane,
    output wire          line6_tx_valid,
    output wire          line6_tx_start,
    output wire [255:0]  line6_tx_data,
    input  wire          line6_tx_ready,
    input  wire          line6_rx_valid,
    input  wire          line6_rx_start,
    input  wire [255:0]  line6_rx_data,

    // Port 7
    input  wire          sw7_tx_valid,
    input  wire [2:0]    sw7_tx_lane,
    input  wire [255:0]  sw7_tx_data,
    output wire          sw7_tx_ready,
    output wire          sw7_tx_credit_valid,
    output wire [2:0]    sw7_tx_credit_lane,
    output wire          sw7_rx_valid,
    output wire [2:0]    sw7_rx_lane,
    output wire [255:0]  sw7_rx_data,
    input  wire          sw7_rx_ready,
    input  wire          sw7_rx_credit_valid,
    input  wire [2:0]    sw7_rx_credit_lane,
    output wire          line7_tx_valid,
    output wire          line7_tx_start,
    output wire [255:0]  line7_tx_data,
    input  wire          line7_tx_ready,
    input  wire          line7_rx_valid,
    input  wire          line7_rx_start,
    input  wire [255:0]  line7_rx_data
);

    // ==================================================================
    // Resets
    // ==================================================================

    wire       link_rst_sync_n;
    wire       ring_rst_sync_n;
    wire [7:0] port_rst_n;
    wire [7:0] station_rst_n;
    wire       bridge_rst_n;

    reset_sync u_link_reset_sync (
        .clk         (link_clk),
        .test_mode   (test_mode),
        .reset_in_n  (link_rst_n),
        .reset_out_n (link_rst_sync_n)
    );

    reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .test_mode   (test_mode),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_rst_sync_n)
    );

    reset_pipeline u_reset_pipeline (
        .clk           (link_clk),
        .reset_in_n    (link_rst_sync_n),
        .port_rst_n    (port_rst_n),
        .station_rst_n (station_rst_n),
        .bridge_rst_n  (bridge_rst_n)
    );

    // ==================================================================
    // Register ring
    // ==================================================================

    wire        bridge_ring_valid;
    wire [55:0] bridge_ring_frame;
    reg         spine_ring_valid;
    reg  [55:0] spine_ring_frame;
    wire        port0_up_valid;
    wire [55:0] port0_up_frame;
    wire        port0_down_valid;
    wire [55:0] port0_down_frame;
    wire        port1_up_valid;
    wire [55:0] port1_up_frame;
    wire        port1_down_valid;
    wire [55:0] port1_down_frame;
    wire        port2_up_valid;
    wire [55:0] port2_up_frame;
    wire        port2_down_valid;
    wire [55:0] port2_down_frame;
    wire        port3_up_valid;
    wire [55:0] port3_up_frame;
    wire        port3_down_valid;
    wire [55:0] port3_down_frame;
    wire        port4_up_valid;
    wire [55:0] port4_up_frame;
    wire        port4_down_valid;
    wire [55:0] port4_down_frame;
    wire        port5_up_valid;
    wire [55:0] port5_up_frame;
    wire        port5_down_valid;
    wire [55:0] port5_down_frame;
    wire        port6_up_valid;
    wire [55:0] port6_up_frame;
    wire        port6_down_valid;
    wire [55:0] port6_down_frame;
    wire        port7_up_valid;
    wire [55:0] port7_up_frame;
    wire        port7_down_valid;
    wire [55:0] port7_down_frame;

    ring_bridge u_ring_bridge (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_sync_n),
        .link_clk        (link_clk),
        .link_rst_n      (bridge_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_frame   (ring_in_frame),
        .ring_out_valid  (ring_out_valid),
        .ring_out_frame  (ring_out_frame),
        .inner_out_valid (bridge_ring_valid),
        .inner_out_frame (bridge_ring_frame),
        .inner_in_valid  (port7_down_valid),
        .inner_in_frame  (port7_down_frame)
    );

    // Spine crossing from the left column's down path to the right column
    always @(posedge link_clk) begin
        if (!bridge_rst_n) begin
            spine_ring_valid <= 1'b0;
        end else begin
            spine_ring_valid <= port0_down_valid;
        end
    end

    always @(posedge link_clk) begin
        spine_ring_frame <= port0_down_frame;
    end

    // ==================================================================
    // Scan chains
    // ==================================================================

    wire [3:0] port0_scan_out;
    wire [3:0] port1_scan_out;
    wire [3:0] port2_scan_out;
    wire [3:0] port3_scan_out;
    wire [3:0] port4_scan_out;
    wire [3:0] port5_scan_out;
    wire [3:0] port6_scan_out;
    wire [3:0] port7_scan_out;

    assign scan_out = {4'd0, port4_scan_out, port3_scan_out};

    // ==================================================================
    // Port 0
    // ==================================================================

    wire          tx0_south_valid;
    wire [2:0]    tx0_south_lane;
    wire [255:0]  tx0_south_data;
    wire          tx0_a_valid;
    wire [2:0]    tx0_a_lane;
    wire [255:0]  tx0_a_data;
    wire          tx0_b_valid;
    wire [2:0]    tx0_b_lane;
    wire [255:0]  tx0_b_data;
    wire          tx0_port_ready;
    wire          tx0_port_credit_valid;
    wire [2:0]    tx0_port_credit_lane;
    wire          tx0_b_ready;
    wire          tx0_b_credit_valid;
    wire [2:0]    tx0_b_credit_lane;
    wire          tx0_a_ready;
    wire          tx0_a_credit_valid;
    wire [2:0]    tx0_a_credit_lane;
    wire          rx0_port_valid;
    wire [2:0]    rx0_port_lane;
    wire [255:0]  rx0_port_data;
    wire          rx0_b_valid;
    wire [2:0]    rx0_b_lane;
    wire [255:0]  rx0_b_data;
    wire          rx0_a_valid;
    wire [2:0]    rx0_a_lane;
    wire [255:0]  rx0_a_data;
    wire          rx0_south_ready;
    wire          rx0_south_credit_valid;
    wire [2:0]    rx0_south_credit_lane;
    wire          rx0_a_ready;
    wire          rx0_a_credit_valid;
    wire [2:0]    rx0_a_credit_lane;
    wire          rx0_b_ready;
    wire          rx0_b_credit_valid;
    wire [2:0]    rx0_b_credit_lane;

    // South edge
    south_boundary u_south0 (
        .clk                (link_clk),
        .rst_n              (station_rst_n[0]),
        .test_mode          (test_mode),
        .sw_tx_valid        (sw0_tx_valid),
        .sw_tx_lane         (sw0_tx_lane),
        .sw_tx_data         (sw0_tx_data),
        .sw_tx_ready        (sw0_tx_ready),
        .sw_tx_credit_valid (sw0_tx_credit_valid),
        .sw_tx_credit_lane  (sw0_tx_credit_lane),
        .sw_rx_valid        (sw0_rx_valid),
        .sw_rx_lane         (sw0_rx_lane),
        .sw_rx_data         (sw0_rx_data),
        .sw_rx_ready        (sw0_rx_ready),
        .sw_rx_credit_valid (sw0_rx_credit_valid),
        .sw_rx_credit_lane  (sw0_rx_credit_lane),
        .tx_valid           (tx0_south_valid),
        .tx_lane            (tx0_south_lane),
        .tx_data            (tx0_south_data),
        .tx_ready           (tx0_a_ready),
        .tx_credit_valid    (tx0_a_credit_valid),
        .tx_credit_lane     (tx0_a_credit_lane),
        .rx_valid           (rx0_a_valid),
        .rx_lane            (rx0_a_lane),
        .rx_data            (rx0_a_data),
        .rx_ready           (rx0_south_ready),
        .rx_credit_valid    (rx0_south_credit_valid),
        .rx_credit_lane     (rx0_south_credit_lane)
    );

    // Transmit stations
    link_station u_station_tx_a0 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[0]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx0_south_valid),
        .beat_lane_in     (tx0_south_lane),
        .beat_data_in     (tx0_south_data),
        .beat_valid_out   (tx0_a_valid),
        .beat_lane_out    (tx0_a_lane),
        .beat_data_out    (tx0_a_data),
        .ready_in         (tx0_b_ready),
        .credit_valid_in  (tx0_b_credit_valid),
        .credit_lane_in   (tx0_b_credit_lane),
        .ready_out        (tx0_a_ready),
        .credit_valid_out (tx0_a_credit_valid),
        .credit_lane_out  (tx0_a_credit_lane)
    );

    link_station u_station_tx_b0 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[0]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx0_a_valid),
        .beat_lane_in     (tx0_a_lane),
        .beat_data_in     (tx0_a_data),
        .beat_valid_out   (tx0_b_valid),
        .beat_lane_out    (tx0_b_lane),
        .beat_data_out    (tx0_b_data),
        .ready_in         (tx0_port_ready),
        .credit_valid_in  (tx0_port_credit_valid),
        .credit_lane_in   (tx0_port_credit_lane),
        .ready_out        (tx0_b_ready),
        .credit_valid_out (tx0_b_credit_valid),
        .credit_lane_out  (tx0_b_credit_lane)
    );

    // Receive stations
    link_station u_station_rx_b0 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[0]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx0_port_valid),
        .beat_lane_in     (rx0_port_lane),
        .beat_data_in     (rx0_port_data),
        .beat_valid_out   (rx0_b_valid),
        .beat_lane_out    (rx0_b_lane),
        .beat_data_out    (rx0_b_data),
        .ready_in         (rx0_a_ready),
        .credit_valid_in  (rx0_a_credit_valid),
        .credit_lane_in   (rx0_a_credit_lane),
        .ready_out        (rx0_b_ready),
        .credit_valid_out (rx0_b_credit_valid),
        .credit_lane_out  (rx0_b_credit_lane)
    );

    link_station u_station_rx_a0 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[0]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx0_b_valid),
        .beat_lane_in     (rx0_b_lane),
        .beat_data_in     (rx0_b_data),
        .beat_valid_out   (rx0_a_valid),
        .beat_lane_out    (rx0_a_lane),
        .beat_data_out    (rx0_a_data),
        .ready_in         (rx0_south_ready),
        .credit_valid_in  (rx0_south_credit_valid),
        .credit_lane_in   (rx0_south_credit_lane),
        .ready_out        (rx0_a_ready),
        .credit_valid_out (rx0_a_credit_valid),
        .credit_lane_out  (rx0_a_credit_lane)
    );

    // Partition
    link_port u_port0 (
        .link_clk            (link_clk),
        .port_rst_n          (port_rst_n[0]),
        .sw_tx_valid         (tx0_b_valid),
        .sw_tx_lane          (tx0_b_lane),
        .sw_tx_data          (tx0_b_data),
        .sw_tx_ready         (tx0_port_ready),
        .sw_tx_credit_valid  (tx0_port_credit_valid),
        .sw_tx_credit_lane   (tx0_port_credit_lane),
        .sw_rx_valid         (rx0_port_valid),
        .sw_rx_lane          (rx0_port_lane),
        .sw_rx_data          (rx0_port_data),
        .sw_rx_ready         (rx0_b_ready),
        .sw_rx_credit_valid  (rx0_b_credit_valid),
        .sw_rx_credit_lane   (rx0_b_credit_lane),
        .line_tx_valid       (line0_tx_valid),
        .line_tx_start       (line0_tx_start),
        .line_tx_data        (line0_tx_data),
        .line_tx_ready       (line0_tx_ready),
        .line_rx_valid       (line0_rx_valid),
        .line_rx_start       (line0_rx_start),
        .line_rx_data        (line0_rx_data),
        .ring_up_in_valid    (bridge_ring_valid),
        .ring_up_in_frame    (bridge_ring_frame),
        .ring_up_out_valid   (port0_up_valid),
        .ring_up_out_frame   (port0_up_frame),
        .ring_down_in_valid  (port1_down_valid),
        .ring_down_in_frame  (port1_down_frame),
        .ring_down_out_valid (port0_down_valid),
        .ring_down_out_frame (port0_down_frame),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (scan_in[3:0]),
        .scan_out            (port0_scan_out)
    );

    // ==================================================================
    // Port 1
    // ==================================================================

    wire          tx1_south_valid;
    wire [2:0]    tx1_south_lane;
    wire [255:0]  tx1_south_data;
    wire          tx1_a_valid;
    wire [2:0]    tx1_a_lane;
    wire [255:0]  tx1_a_data;
    wire          tx1_b_valid;
    wire [2:0]    tx1_b_lane;
    wire [255:0]  tx1_b_data;
    wire          tx1_port_ready;
    wire          tx1_port_credit_valid;
    wire [2:0]    tx1_port_credit_lane;
    wire          tx1_b_ready;
    wire          tx1_b_credit_valid;
    wire [2:0]    tx1_b_credit_lane;
    wire          tx1_a_ready;
    wire          tx1_a_credit_valid;
    wire [2:0]    tx1_a_credit_lane;
    wire          rx1_port_valid;
    wire [2:0]    rx1_port_lane;
    wire [255:0]  rx1_port_data;
    wire          rx1_b_valid;
    wire [2:0]    rx1_b_lane;
    wire [255:0]  rx1_b_data;
    wire          rx1_a_valid;
    wire [2:0]    rx1_a_lane;
    wire [255:0]  rx1_a_data;
    wire          rx1_south_ready;
    wire          rx1_south_credit_valid;
    wire [2:0]    rx1_south_credit_lane;
    wire          rx1_a_ready;
    wire          rx1_a_credit_valid;
    wire [2:0]    rx1_a_credit_lane;
    wire          rx1_b_ready;
    wire          rx1_b_credit_valid;
    wire [2:0]    rx1_b_credit_lane;

    // South edge
    south_boundary u_south1 (
        .clk                (link_clk),
        .rst_n              (station_rst_n[1]),
        .test_mode          (test_mode),
        .sw_tx_valid        (sw1_tx_valid),
        .sw_tx_lane         (sw1_tx_lane),
        .sw_tx_data         (sw1_tx_data),
        .sw_tx_ready        (sw1_tx_ready),
        .sw_tx_credit_valid (sw1_tx_credit_valid),
        .sw_tx_credit_lane  (sw1_tx_credit_lane),
        .sw_rx_valid        (sw1_rx_valid),
        .sw_rx_lane         (sw1_rx_lane),
        .sw_rx_data         (sw1_rx_data),
        .sw_rx_ready        (sw1_rx_ready),
        .sw_rx_credit_valid (sw1_rx_credit_valid),
        .sw_rx_credit_lane  (sw1_rx_credit_lane),
        .tx_valid           (tx1_south_valid),
        .tx_lane            (tx1_south_lane),
        .tx_data            (tx1_south_data),
        .tx_ready           (tx1_a_ready),
        .tx_credit_valid    (tx1_a_credit_valid),
        .tx_credit_lane     (tx1_a_credit_lane),
        .rx_valid           (rx1_a_valid),
        .rx_lane            (rx1_a_lane),
        .rx_data            (rx1_a_data),
        .rx_ready           (rx1_south_ready),
        .rx_credit_valid    (rx1_south_credit_valid),
        .rx_credit_lane     (rx1_south_credit_lane)
    );

    // Transmit stations
    link_station u_station_tx_a1 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[1]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx1_south_valid),
        .beat_lane_in     (tx1_south_lane),
        .beat_data_in     (tx1_south_data),
        .beat_valid_out   (tx1_a_valid),
        .beat_lane_out    (tx1_a_lane),
        .beat_data_out    (tx1_a_data),
        .ready_in         (tx1_b_ready),
        .credit_valid_in  (tx1_b_credit_valid),
        .credit_lane_in   (tx1_b_credit_lane),
        .ready_out        (tx1_a_ready),
        .credit_valid_out (tx1_a_credit_valid),
        .credit_lane_out  (tx1_a_credit_lane)
    );

    link_station u_station_tx_b1 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[1]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx1_a_valid),
        .beat_lane_in     (tx1_a_lane),
        .beat_data_in     (tx1_a_data),
        .beat_valid_out   (tx1_b_valid),
        .beat_lane_out    (tx1_b_lane),
        .beat_data_out    (tx1_b_data),
        .ready_in         (tx1_port_ready),
        .credit_valid_in  (tx1_port_credit_valid),
        .credit_lane_in   (tx1_port_credit_lane),
        .ready_out        (tx1_b_ready),
        .credit_valid_out (tx1_b_credit_valid),
        .credit_lane_out  (tx1_b_credit_lane)
    );

    // Receive stations
    link_station u_station_rx_b1 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[1]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx1_port_valid),
        .beat_lane_in     (rx1_port_lane),
        .beat_data_in     (rx1_port_data),
        .beat_valid_out   (rx1_b_valid),
        .beat_lane_out    (rx1_b_lane),
        .beat_data_out    (rx1_b_data),
        .ready_in         (rx1_a_ready),
        .credit_valid_in  (rx1_a_credit_valid),
        .credit_lane_in   (rx1_a_credit_lane),
        .ready_out        (rx1_b_ready),
        .credit_valid_out (rx1_b_credit_valid),
        .credit_lane_out  (rx1_b_credit_lane)
    );

    link_station u_station_rx_a1 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[1]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx1_b_valid),
        .beat_lane_in     (rx1_b_lane),
        .beat_data_in     (rx1_b_data),
        .beat_valid_out   (rx1_a_valid),
        .beat_lane_out    (rx1_a_lane),
        .beat_data_out    (rx1_a_data),
        .ready_in         (rx1_south_ready),
        .credit_valid_in  (rx1_south_credit_valid),
        .credit_lane_in   (rx1_south_credit_lane),
        .ready_out        (rx1_a_ready),
        .credit_valid_out (rx1_a_credit_valid),
        .credit_lane_out  (rx1_a_credit_lane)
    );

    // Partition
    link_port u_port1 (
        .link_clk            (link_clk),
        .port_rst_n          (port_rst_n[1]),
        .sw_tx_valid         (tx1_b_valid),
        .sw_tx_lane          (tx1_b_lane),
        .sw_tx_data          (tx1_b_data),
        .sw_tx_ready         (tx1_port_ready),
        .sw_tx_credit_valid  (tx1_port_credit_valid),
        .sw_tx_credit_lane   (tx1_port_credit_lane),
        .sw_rx_valid         (rx1_port_valid),
        .sw_rx_lane          (rx1_port_lane),
        .sw_rx_data          (rx1_port_data),
        .sw_rx_ready         (rx1_b_ready),
        .sw_rx_credit_valid  (rx1_b_credit_valid),
        .sw_rx_credit_lane   (rx1_b_credit_lane),
        .line_tx_valid       (line1_tx_valid),
        .line_tx_start       (line1_tx_start),
        .line_tx_data        (line1_tx_data),
        .line_tx_ready       (line1_tx_ready),
        .line_rx_valid       (line1_rx_valid),
        .line_rx_start       (line1_rx_start),
        .line_rx_data        (line1_rx_data),
        .ring_up_in_valid    (port0_up_valid),
        .ring_up_in_frame    (port0_up_frame),
        .ring_up_out_valid   (port1_up_valid),
        .ring_up_out_frame   (port1_up_frame),
        .ring_down_in_valid  (port2_down_valid),
        .ring_down_in_frame  (port2_down_frame),
        .ring_down_out_valid (port1_down_valid),
        .ring_down_out_frame (port1_down_frame),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (port0_scan_out),
        .scan_out            (port1_scan_out)
    );

    // ==================================================================
    // Port 2
    // ==================================================================

    wire          tx2_south_valid;
    wire [2:0]    tx2_south_lane;
    wire [255:0]  tx2_south_data;
    wire          tx2_a_valid;
    wire [2:0]    tx2_a_lane;
    wire [255:0]  tx2_a_data;
    wire          tx2_b_valid;
    wire [2:0]    tx2_b_lane;
    wire [255:0]  tx2_b_data;
    wire          tx2_port_ready;
    wire          tx2_port_credit_valid;
    wire [2:0]    tx2_port_credit_lane;
    wire          tx2_b_ready;
    wire          tx2_b_credit_valid;
    wire [2:0]    tx2_b_credit_lane;
    wire          tx2_a_ready;
    wire          tx2_a_credit_valid;
    wire [2:0]    tx2_a_credit_lane;
    wire          rx2_port_valid;
    wire [2:0]    rx2_port_lane;
    wire [255:0]  rx2_port_data;
    wire          rx2_b_valid;
    wire [2:0]    rx2_b_lane;
    wire [255:0]  rx2_b_data;
    wire          rx2_a_valid;
    wire [2:0]    rx2_a_lane;
    wire [255:0]  rx2_a_data;
    wire          rx2_south_ready;
    wire          rx2_south_credit_valid;
    wire [2:0]    rx2_south_credit_lane;
    wire          rx2_a_ready;
    wire          rx2_a_credit_valid;
    wire [2:0]    rx2_a_credit_lane;
    wire          rx2_b_ready;
    wire          rx2_b_credit_valid;
    wire [2:0]    rx2_b_credit_lane;

    // South edge
    south_boundary u_south2 (
        .clk                (link_clk),
        .rst_n              (station_rst_n[2]),
        .test_mode          (test_mode),
        .sw_tx_valid        (sw2_tx_valid),
        .sw_tx_lane         (sw2_tx_lane),
        .sw_tx_data         (sw2_tx_data),
        .sw_tx_ready        (sw2_tx_ready),
        .sw_tx_credit_valid (sw2_tx_credit_valid),
        .sw_tx_credit_lane  (sw2_tx_credit_lane),
        .sw_rx_valid        (sw2_rx_valid),
        .sw_rx_lane         (sw2_rx_lane),
        .sw_rx_data         (sw2_rx_data),
        .sw_rx_ready        (sw2_rx_ready),
        .sw_rx_credit_valid (sw2_rx_credit_valid),
        .sw_rx_credit_lane  (sw2_rx_credit_lane),
        .tx_valid           (tx2_south_valid),
        .tx_lane            (tx2_south_lane),
        .tx_data            (tx2_south_data),
        .tx_ready           (tx2_a_ready),
        .tx_credit_valid    (tx2_a_credit_valid),
        .tx_credit_lane     (tx2_a_credit_lane),
        .rx_valid           (rx2_a_valid),
        .rx_lane            (rx2_a_lane),
        .rx_data            (rx2_a_data),
        .rx_ready           (rx2_south_ready),
        .rx_credit_valid    (rx2_south_credit_valid),
        .rx_credit_lane     (rx2_south_credit_lane)
    );

    // Transmit stations
    link_station u_station_tx_a2 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[2]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx2_south_valid),
        .beat_lane_in     (tx2_south_lane),
        .beat_data_in     (tx2_south_data),
        .beat_valid_out   (tx2_a_valid),
        .beat_lane_out    (tx2_a_lane),
        .beat_data_out    (tx2_a_data),
        .ready_in         (tx2_b_ready),
        .credit_valid_in  (tx2_b_credit_valid),
        .credit_lane_in   (tx2_b_credit_lane),
        .ready_out        (tx2_a_ready),
        .credit_valid_out (tx2_a_credit_valid),
        .credit_lane_out  (tx2_a_credit_lane)
    );

    link_station u_station_tx_b2 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[2]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx2_a_valid),
        .beat_lane_in     (tx2_a_lane),
        .beat_data_in     (tx2_a_data),
        .beat_valid_out   (tx2_b_valid),
        .beat_lane_out    (tx2_b_lane),
        .beat_data_out    (tx2_b_data),
        .ready_in         (tx2_port_ready),
        .credit_valid_in  (tx2_port_credit_valid),
        .credit_lane_in   (tx2_port_credit_lane),
        .ready_out        (tx2_b_ready),
        .credit_valid_out (tx2_b_credit_valid),
        .credit_lane_out  (tx2_b_credit_lane)
    );

    // Receive stations
    link_station u_station_rx_b2 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[2]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx2_port_valid),
        .beat_lane_in     (rx2_port_lane),
        .beat_data_in     (rx2_port_data),
        .beat_valid_out   (rx2_b_valid),
        .beat_lane_out    (rx2_b_lane),
        .beat_data_out    (rx2_b_data),
        .ready_in         (rx2_a_ready),
        .credit_valid_in  (rx2_a_credit_valid),
        .credit_lane_in   (rx2_a_credit_lane),
        .ready_out        (rx2_b_ready),
        .credit_valid_out (rx2_b_credit_valid),
        .credit_lane_out  (rx2_b_credit_lane)
    );

    link_station u_station_rx_a2 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[2]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx2_b_valid),
        .beat_lane_in     (rx2_b_lane),
        .beat_data_in     (rx2_b_data),
        .beat_valid_out   (rx2_a_valid),
        .beat_lane_out    (rx2_a_lane),
        .beat_data_out    (rx2_a_data),
        .ready_in         (rx2_south_ready),
        .credit_valid_in  (rx2_south_credit_valid),
        .credit_lane_in   (rx2_south_credit_lane),
        .ready_out        (rx2_a_ready),
        .credit_valid_out (rx2_a_credit_valid),
        .credit_lane_out  (rx2_a_credit_lane)
    );

    // Partition
    link_port u_port2 (
        .link_clk            (link_clk),
        .port_rst_n          (port_rst_n[2]),
        .sw_tx_valid         (tx2_b_valid),
        .sw_tx_lane          (tx2_b_lane),
        .sw_tx_data          (tx2_b_data),
        .sw_tx_ready         (tx2_port_ready),
        .sw_tx_credit_valid  (tx2_port_credit_valid),
        .sw_tx_credit_lane   (tx2_port_credit_lane),
        .sw_rx_valid         (rx2_port_valid),
        .sw_rx_lane          (rx2_port_lane),
        .sw_rx_data          (rx2_port_data),
        .sw_rx_ready         (rx2_b_ready),
        .sw_rx_credit_valid  (rx2_b_credit_valid),
        .sw_rx_credit_lane   (rx2_b_credit_lane),
        .line_tx_valid       (line2_tx_valid),
        .line_tx_start       (line2_tx_start),
        .line_tx_data        (line2_tx_data),
        .line_tx_ready       (line2_tx_ready),
        .line_rx_valid       (line2_rx_valid),
        .line_rx_start       (line2_rx_start),
        .line_rx_data        (line2_rx_data),
        .ring_up_in_valid    (port1_up_valid),
        .ring_up_in_frame    (port1_up_frame),
        .ring_up_out_valid   (port2_up_valid),
        .ring_up_out_frame   (port2_up_frame),
        .ring_down_in_valid  (port3_down_valid),
        .ring_down_in_frame  (port3_down_frame),
        .ring_down_out_valid (port2_down_valid),
        .ring_down_out_frame (port2_down_frame),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (port1_scan_out),
        .scan_out            (port2_scan_out)
    );

    // ==================================================================
    // Port 3
    // ==================================================================

    wire          tx3_south_valid;
    wire [2:0]    tx3_south_lane;
    wire [255:0]  tx3_south_data;
    wire          tx3_a_valid;
    wire [2:0]    tx3_a_lane;
    wire [255:0]  tx3_a_data;
    wire          tx3_b_valid;
    wire [2:0]    tx3_b_lane;
    wire [255:0]  tx3_b_data;
    wire          tx3_port_ready;
    wire          tx3_port_credit_valid;
    wire [2:0]    tx3_port_credit_lane;
    wire          tx3_b_ready;
    wire          tx3_b_credit_valid;
    wire [2:0]    tx3_b_credit_lane;
    wire          tx3_a_ready;
    wire          tx3_a_credit_valid;
    wire [2:0]    tx3_a_credit_lane;
    wire          rx3_port_valid;
    wire [2:0]    rx3_port_lane;
    wire [255:0]  rx3_port_data;
    wire          rx3_b_valid;
    wire [2:0]    rx3_b_lane;
    wire [255:0]  rx3_b_data;
    wire          rx3_a_valid;
    wire [2:0]    rx3_a_lane;
    wire [255:0]  rx3_a_data;
    wire          rx3_south_ready;
    wire          rx3_south_credit_valid;
    wire [2:0]    rx3_south_credit_lane;
    wire          rx3_a_ready;
    wire          rx3_a_credit_valid;
    wire [2:0]    rx3_a_credit_lane;
    wire          rx3_b_ready;
    wire          rx3_b_credit_valid;
    wire [2:0]    rx3_b_credit_lane;

    // South edge
    south_boundary u_south3 (
        .clk                (link_clk),
        .rst_n              (station_rst_n[3]),
        .test_mode          (test_mode),
        .sw_tx_valid        (sw3_tx_valid),
        .sw_tx_lane         (sw3_tx_lane),
        .sw_tx_data         (sw3_tx_data),
        .sw_tx_ready        (sw3_tx_ready),
        .sw_tx_credit_valid (sw3_tx_credit_valid),
        .sw_tx_credit_lane  (sw3_tx_credit_lane),
        .sw_rx_valid        (sw3_rx_valid),
        .sw_rx_lane         (sw3_rx_lane),
        .sw_rx_data         (sw3_rx_data),
        .sw_rx_ready        (sw3_rx_ready),
        .sw_rx_credit_valid (sw3_rx_credit_valid),
        .sw_rx_credit_lane  (sw3_rx_credit_lane),
        .tx_valid           (tx3_south_valid),
        .tx_lane            (tx3_south_lane),
        .tx_data            (tx3_south_data),
        .tx_ready           (tx3_a_ready),
        .tx_credit_valid    (tx3_a_credit_valid),
        .tx_credit_lane     (tx3_a_credit_lane),
        .rx_valid           (rx3_a_valid),
        .rx_lane            (rx3_a_lane),
        .rx_data            (rx3_a_data),
        .rx_ready           (rx3_south_ready),
        .rx_credit_valid    (rx3_south_credit_valid),
        .rx_credit_lane     (rx3_south_credit_lane)
    );

    // Transmit stations
    link_station u_station_tx_a3 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[3]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx3_south_valid),
        .beat_lane_in     (tx3_south_lane),
        .beat_data_in     (tx3_south_data),
        .beat_valid_out   (tx3_a_valid),
        .beat_lane_out    (tx3_a_lane),
        .beat_data_out    (tx3_a_data),
        .ready_in         (tx3_b_ready),
        .credit_valid_in  (tx3_b_credit_valid),
        .credit_lane_in   (tx3_b_credit_lane),
        .ready_out        (tx3_a_ready),
        .credit_valid_out (tx3_a_credit_valid),
        .credit_lane_out  (tx3_a_credit_lane)
    );

    link_station u_station_tx_b3 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[3]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx3_a_valid),
        .beat_lane_in     (tx3_a_lane),
        .beat_data_in     (tx3_a_data),
        .beat_valid_out   (tx3_b_valid),
        .beat_lane_out    (tx3_b_lane),
        .beat_data_out    (tx3_b_data),
        .ready_in         (tx3_port_ready),
        .credit_valid_in  (tx3_port_credit_valid),
        .credit_lane_in   (tx3_port_credit_lane),
        .ready_out        (tx3_b_ready),
        .credit_valid_out (tx3_b_credit_valid),
        .credit_lane_out  (tx3_b_credit_lane)
    );

    // Receive stations
    link_station u_station_rx_b3 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[3]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx3_port_valid),
        .beat_lane_in     (rx3_port_lane),
        .beat_data_in     (rx3_port_data),
        .beat_valid_out   (rx3_b_valid),
        .beat_lane_out    (rx3_b_lane),
        .beat_data_out    (rx3_b_data),
        .ready_in         (rx3_a_ready),
        .credit_valid_in  (rx3_a_credit_valid),
        .credit_lane_in   (rx3_a_credit_lane),
        .ready_out        (rx3_b_ready),
        .credit_valid_out (rx3_b_credit_valid),
        .credit_lane_out  (rx3_b_credit_lane)
    );

    link_station u_station_rx_a3 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[3]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx3_b_valid),
        .beat_lane_in     (rx3_b_lane),
        .beat_data_in     (rx3_b_data),
        .beat_valid_out   (rx3_a_valid),
        .beat_lane_out    (rx3_a_lane),
        .beat_data_out    (rx3_a_data),
        .ready_in         (rx3_south_ready),
        .credit_valid_in  (rx3_south_credit_valid),
        .credit_lane_in   (rx3_south_credit_lane),
        .ready_out        (rx3_a_ready),
        .credit_valid_out (rx3_a_credit_valid),
        .credit_lane_out  (rx3_a_credit_lane)
    );

    // Partition
    link_port u_port3 (
        .link_clk            (link_clk),
        .port_rst_n          (port_rst_n[3]),
        .sw_tx_valid         (tx3_b_valid),
        .sw_tx_lane          (tx3_b_lane),
        .sw_tx_data          (tx3_b_data),
        .sw_tx_ready         (tx3_port_ready),
        .sw_tx_credit_valid  (tx3_port_credit_valid),
        .sw_tx_credit_lane   (tx3_port_credit_lane),
        .sw_rx_valid         (rx3_port_valid),
        .sw_rx_lane          (rx3_port_lane),
        .sw_rx_data          (rx3_port_data),
        .sw_rx_ready         (rx3_b_ready),
        .sw_rx_credit_valid  (rx3_b_credit_valid),
        .sw_rx_credit_lane   (rx3_b_credit_lane),
        .line_tx_valid       (line3_tx_valid),
        .line_tx_start       (line3_tx_start),
        .line_tx_data        (line3_tx_data),
        .line_tx_ready       (line3_tx_ready),
        .line_rx_valid       (line3_rx_valid),
        .line_rx_start       (line3_rx_start),
        .line_rx_data        (line3_rx_data),
        .ring_up_in_valid    (port2_up_valid),
        .ring_up_in_frame    (port2_up_frame),
        .ring_up_out_valid   (port3_up_valid),
        .ring_up_out_frame   (port3_up_frame),
        .ring_down_in_valid  (port3_up_valid),
        .ring_down_in_frame  (port3_up_frame),
        .ring_down_out_valid (port3_down_valid),
        .ring_down_out_frame (port3_down_frame),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (port2_scan_out),
        .scan_out            (port3_scan_out)
    );

    // ==================================================================
    // Port 4
    // ==================================================================

    wire          tx4_south_valid;
    wire [2:0]    tx4_south_lane;
    wire [255:0]  tx4_south_data;
    wire          tx4_a_valid;
    wire [2:0]    tx4_a_lane;
    wire [255:0]  tx4_a_data;
    wire          tx4_b_valid;
    wire [2:0]    tx4_b_lane;
    wire [255:0]  tx4_b_data;
    wire          tx4_port_ready;
    wire          tx4_port_credit_valid;
    wire [2:0]    tx4_port_credit_lane;
    wire          tx4_b_ready;
    wire          tx4_b_credit_valid;
    wire [2:0]    tx4_b_credit_lane;
    wire          tx4_a_ready;
    wire          tx4_a_credit_valid;
    wire [2:0]    tx4_a_credit_lane;
    wire          rx4_port_valid;
    wire [2:0]    rx4_port_lane;
    wire [255:0]  rx4_port_data;
    wire          rx4_b_valid;
    wire [2:0]    rx4_b_lane;
    wire [255:0]  rx4_b_data;
    wire          rx4_a_valid;
    wire [2:0]    rx4_a_lane;
    wire [255:0]  rx4_a_data;
    wire          rx4_south_ready;
    wire          rx4_south_credit_valid;
    wire [2:0]    rx4_south_credit_lane;
    wire          rx4_a_ready;
    wire          rx4_a_credit_valid;
    wire [2:0]    rx4_a_credit_lane;
    wire          rx4_b_ready;
    wire          rx4_b_credit_valid;
    wire [2:0]    rx4_b_credit_lane;

    // South edge
    south_boundary u_south4 (
        .clk                (link_clk),
        .rst_n              (station_rst_n[4]),
        .test_mode          (test_mode),
        .sw_tx_valid        (sw4_tx_valid),
        .sw_tx_lane         (sw4_tx_lane),
        .sw_tx_data         (sw4_tx_data),
        .sw_tx_ready        (sw4_tx_ready),
        .sw_tx_credit_valid (sw4_tx_credit_valid),
        .sw_tx_credit_lane  (sw4_tx_credit_lane),
        .sw_rx_valid        (sw4_rx_valid),
        .sw_rx_lane         (sw4_rx_lane),
        .sw_rx_data         (sw4_rx_data),
        .sw_rx_ready        (sw4_rx_ready),
        .sw_rx_credit_valid (sw4_rx_credit_valid),
        .sw_rx_credit_lane  (sw4_rx_credit_lane),
        .tx_valid           (tx4_south_valid),
        .tx_lane            (tx4_south_lane),
        .tx_data            (tx4_south_data),
        .tx_ready           (tx4_a_ready),
        .tx_credit_valid    (tx4_a_credit_valid),
        .tx_credit_lane     (tx4_a_credit_lane),
        .rx_valid           (rx4_a_valid),
        .rx_lane            (rx4_a_lane),
        .rx_data            (rx4_a_data),
        .rx_ready           (rx4_south_ready),
        .rx_credit_valid    (rx4_south_credit_valid),
        .rx_credit_lane     (rx4_south_credit_lane)
    );

    // Transmit stations
    link_station u_station_tx_a4 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[4]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx4_south_valid),
        .beat_lane_in     (tx4_south_lane),
        .beat_data_in     (tx4_south_data),
        .beat_valid_out   (tx4_a_valid),
        .beat_lane_out    (tx4_a_lane),
        .beat_data_out    (tx4_a_data),
        .ready_in         (tx4_b_ready),
        .credit_valid_in  (tx4_b_credit_valid),
        .credit_lane_in   (tx4_b_credit_lane),
        .ready_out        (tx4_a_ready),
        .credit_valid_out (tx4_a_credit_valid),
        .credit_lane_out  (tx4_a_credit_lane)
    );

    link_station u_station_tx_b4 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[4]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx4_a_valid),
        .beat_lane_in     (tx4_a_lane),
        .beat_data_in     (tx4_a_data),
        .beat_valid_out   (tx4_b_valid),
        .beat_lane_out    (tx4_b_lane),
        .beat_data_out    (tx4_b_data),
        .ready_in         (tx4_port_ready),
        .credit_valid_in  (tx4_port_credit_valid),
        .credit_lane_in   (tx4_port_credit_lane),
        .ready_out        (tx4_b_ready),
        .credit_valid_out (tx4_b_credit_valid),
        .credit_lane_out  (tx4_b_credit_lane)
    );

    // Receive stations
    link_station u_station_rx_b4 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[4]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx4_port_valid),
        .beat_lane_in     (rx4_port_lane),
        .beat_data_in     (rx4_port_data),
        .beat_valid_out   (rx4_b_valid),
        .beat_lane_out    (rx4_b_lane),
        .beat_data_out    (rx4_b_data),
        .ready_in         (rx4_a_ready),
        .credit_valid_in  (rx4_a_credit_valid),
        .credit_lane_in   (rx4_a_credit_lane),
        .ready_out        (rx4_b_ready),
        .credit_valid_out (rx4_b_credit_valid),
        .credit_lane_out  (rx4_b_credit_lane)
    );

    link_station u_station_rx_a4 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[4]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx4_b_valid),
        .beat_lane_in     (rx4_b_lane),
        .beat_data_in     (rx4_b_data),
        .beat_valid_out   (rx4_a_valid),
        .beat_lane_out    (rx4_a_lane),
        .beat_data_out    (rx4_a_data),
        .ready_in         (rx4_south_ready),
        .credit_valid_in  (rx4_south_credit_valid),
        .credit_lane_in   (rx4_south_credit_lane),
        .ready_out        (rx4_a_ready),
        .credit_valid_out (rx4_a_credit_valid),
        .credit_lane_out  (rx4_a_credit_lane)
    );

    // Partition
    link_port u_port4 (
        .link_clk            (link_clk),
        .port_rst_n          (port_rst_n[4]),
        .sw_tx_valid         (tx4_b_valid),
        .sw_tx_lane          (tx4_b_lane),
        .sw_tx_data          (tx4_b_data),
        .sw_tx_ready         (tx4_port_ready),
        .sw_tx_credit_valid  (tx4_port_credit_valid),
        .sw_tx_credit_lane   (tx4_port_credit_lane),
        .sw_rx_valid         (rx4_port_valid),
        .sw_rx_lane          (rx4_port_lane),
        .sw_rx_data          (rx4_port_data),
        .sw_rx_ready         (rx4_b_ready),
        .sw_rx_credit_valid  (rx4_b_credit_valid),
        .sw_rx_credit_lane   (rx4_b_credit_lane),
        .line_tx_valid       (line4_tx_valid),
        .line_tx_start       (line4_tx_start),
        .line_tx_data        (line4_tx_data),
        .line_tx_ready       (line4_tx_ready),
        .line_rx_valid       (line4_rx_valid),
        .line_rx_start       (line4_rx_start),
        .line_rx_data        (line4_rx_data),
        .ring_up_in_valid    (port5_up_valid),
        .ring_up_in_frame    (port5_up_frame),
        .ring_up_out_valid   (port4_up_valid),
        .ring_up_out_frame   (port4_up_frame),
        .ring_down_in_valid  (port4_up_valid),
        .ring_down_in_frame  (port4_up_frame),
        .ring_down_out_valid (port4_down_valid),
        .ring_down_out_frame (port4_down_frame),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (port5_scan_out),
        .scan_out            (port4_scan_out)
    );

    // ==================================================================
    // Port 5
    // ==================================================================

    wire          tx5_south_valid;
    wire [2:0]    tx5_south_lane;
    wire [255:0]  tx5_south_data;
    wire          tx5_a_valid;
    wire [2:0]    tx5_a_lane;
    wire [255:0]  tx5_a_data;
    wire          tx5_b_valid;
    wire [2:0]    tx5_b_lane;
    wire [255:0]  tx5_b_data;
    wire          tx5_port_ready;
    wire          tx5_port_credit_valid;
    wire [2:0]    tx5_port_credit_lane;
    wire          tx5_b_ready;
    wire          tx5_b_credit_valid;
    wire [2:0]    tx5_b_credit_lane;
    wire          tx5_a_ready;
    wire          tx5_a_credit_valid;
    wire [2:0]    tx5_a_credit_lane;
    wire          rx5_port_valid;
    wire [2:0]    rx5_port_lane;
    wire [255:0]  rx5_port_data;
    wire          rx5_b_valid;
    wire [2:0]    rx5_b_lane;
    wire [255:0]  rx5_b_data;
    wire          rx5_a_valid;
    wire [2:0]    rx5_a_lane;
    wire [255:0]  rx5_a_data;
    wire          rx5_south_ready;
    wire          rx5_south_credit_valid;
    wire [2:0]    rx5_south_credit_lane;
    wire          rx5_a_ready;
    wire          rx5_a_credit_valid;
    wire [2:0]    rx5_a_credit_lane;
    wire          rx5_b_ready;
    wire          rx5_b_credit_valid;
    wire [2:0]    rx5_b_credit_lane;

    // South edge
    south_boundary u_south5 (
        .clk                (link_clk),
        .rst_n              (station_rst_n[5]),
        .test_mode          (test_mode),
        .sw_tx_valid        (sw5_tx_valid),
        .sw_tx_lane         (sw5_tx_lane),
        .sw_tx_data         (sw5_tx_data),
        .sw_tx_ready        (sw5_tx_ready),
        .sw_tx_credit_valid (sw5_tx_credit_valid),
        .sw_tx_credit_lane  (sw5_tx_credit_lane),
        .sw_rx_valid        (sw5_rx_valid),
        .sw_rx_lane         (sw5_rx_lane),
        .sw_rx_data         (sw5_rx_data),
        .sw_rx_ready        (sw5_rx_ready),
        .sw_rx_credit_valid (sw5_rx_credit_valid),
        .sw_rx_credit_lane  (sw5_rx_credit_lane),
        .tx_valid           (tx5_south_valid),
        .tx_lane            (tx5_south_lane),
        .tx_data            (tx5_south_data),
        .tx_ready           (tx5_a_ready),
        .tx_credit_valid    (tx5_a_credit_valid),
        .tx_credit_lane     (tx5_a_credit_lane),
        .rx_valid           (rx5_a_valid),
        .rx_lane            (rx5_a_lane),
        .rx_data            (rx5_a_data),
        .rx_ready           (rx5_south_ready),
        .rx_credit_valid    (rx5_south_credit_valid),
        .rx_credit_lane     (rx5_south_credit_lane)
    );

    // Transmit stations
    link_station u_station_tx_a5 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[5]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx5_south_valid),
        .beat_lane_in     (tx5_south_lane),
        .beat_data_in     (tx5_south_data),
        .beat_valid_out   (tx5_a_valid),
        .beat_lane_out    (tx5_a_lane),
        .beat_data_out    (tx5_a_data),
        .ready_in         (tx5_b_ready),
        .credit_valid_in  (tx5_b_credit_valid),
        .credit_lane_in   (tx5_b_credit_lane),
        .ready_out        (tx5_a_ready),
        .credit_valid_out (tx5_a_credit_valid),
        .credit_lane_out  (tx5_a_credit_lane)
    );

    link_station u_station_tx_b5 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[5]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx5_a_valid),
        .beat_lane_in     (tx5_a_lane),
        .beat_data_in     (tx5_a_data),
        .beat_valid_out   (tx5_b_valid),
        .beat_lane_out    (tx5_b_lane),
        .beat_data_out    (tx5_b_data),
        .ready_in         (tx5_port_ready),
        .credit_valid_in  (tx5_port_credit_valid),
        .credit_lane_in   (tx5_port_credit_lane),
        .ready_out        (tx5_b_ready),
        .credit_valid_out (tx5_b_credit_valid),
        .credit_lane_out  (tx5_b_credit_lane)
    );

    // Receive stations
    link_station u_station_rx_b5 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[5]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx5_port_valid),
        .beat_lane_in     (rx5_port_lane),
        .beat_data_in     (rx5_port_data),
        .beat_valid_out   (rx5_b_valid),
        .beat_lane_out    (rx5_b_lane),
        .beat_data_out    (rx5_b_data),
        .ready_in         (rx5_a_ready),
        .credit_valid_in  (rx5_a_credit_valid),
        .credit_lane_in   (rx5_a_credit_lane),
        .ready_out        (rx5_b_ready),
        .credit_valid_out (rx5_b_credit_valid),
        .credit_lane_out  (rx5_b_credit_lane)
    );

    link_station u_station_rx_a5 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[5]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx5_b_valid),
        .beat_lane_in     (rx5_b_lane),
        .beat_data_in     (rx5_b_data),
        .beat_valid_out   (rx5_a_valid),
        .beat_lane_out    (rx5_a_lane),
        .beat_data_out    (rx5_a_data),
        .ready_in         (rx5_south_ready),
        .credit_valid_in  (rx5_south_credit_valid),
        .credit_lane_in   (rx5_south_credit_lane),
        .ready_out        (rx5_a_ready),
        .credit_valid_out (rx5_a_credit_valid),
        .credit_lane_out  (rx5_a_credit_lane)
    );

    // Partition
    link_port u_port5 (
        .link_clk            (link_clk),
        .port_rst_n          (port_rst_n[5]),
        .sw_tx_valid         (tx5_b_valid),
        .sw_tx_lane          (tx5_b_lane),
        .sw_tx_data          (tx5_b_data),
        .sw_tx_ready         (tx5_port_ready),
        .sw_tx_credit_valid  (tx5_port_credit_valid),
        .sw_tx_credit_lane   (tx5_port_credit_lane),
        .sw_rx_valid         (rx5_port_valid),
        .sw_rx_lane          (rx5_port_lane),
        .sw_rx_data          (rx5_port_data),
        .sw_rx_ready         (rx5_b_ready),
        .sw_rx_credit_valid  (rx5_b_credit_valid),
        .sw_rx_credit_lane   (rx5_b_credit_lane),
        .line_tx_valid       (line5_tx_valid),
        .line_tx_start       (line5_tx_start),
        .line_tx_data        (line5_tx_data),
        .line_tx_ready       (line5_tx_ready),
        .line_rx_valid       (line5_rx_valid),
        .line_rx_start       (line5_rx_start),
        .line_rx_data        (line5_rx_data),
        .ring_up_in_valid    (port6_up_valid),
        .ring_up_in_frame    (port6_up_frame),
        .ring_up_out_valid   (port5_up_valid),
        .ring_up_out_frame   (port5_up_frame),
        .ring_down_in_valid  (port4_down_valid),
        .ring_down_in_frame  (port4_down_frame),
        .ring_down_out_valid (port5_down_valid),
        .ring_down_out_frame (port5_down_frame),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (port6_scan_out),
        .scan_out            (port5_scan_out)
    );

    // ==================================================================
    // Port 6
    // ==================================================================

    wire          tx6_south_valid;
    wire [2:0]    tx6_south_lane;
    wire [255:0]  tx6_south_data;
    wire          tx6_a_valid;
    wire [2:0]    tx6_a_lane;
    wire [255:0]  tx6_a_data;
    wire          tx6_b_valid;
    wire [2:0]    tx6_b_lane;
    wire [255:0]  tx6_b_data;
    wire          tx6_port_ready;
    wire          tx6_port_credit_valid;
    wire [2:0]    tx6_port_credit_lane;
    wire          tx6_b_ready;
    wire          tx6_b_credit_valid;
    wire [2:0]    tx6_b_credit_lane;
    wire          tx6_a_ready;
    wire          tx6_a_credit_valid;
    wire [2:0]    tx6_a_credit_lane;
    wire          rx6_port_valid;
    wire [2:0]    rx6_port_lane;
    wire [255:0]  rx6_port_data;
    wire          rx6_b_valid;
    wire [2:0]    rx6_b_lane;
    wire [255:0]  rx6_b_data;
    wire          rx6_a_valid;
    wire [2:0]    rx6_a_lane;
    wire [255:0]  rx6_a_data;
    wire          rx6_south_ready;
    wire          rx6_south_credit_valid;
    wire [2:0]    rx6_south_credit_lane;
    wire          rx6_a_ready;
    wire          rx6_a_credit_valid;
    wire [2:0]    rx6_a_credit_lane;
    wire          rx6_b_ready;
    wire          rx6_b_credit_valid;
    wire [2:0]    rx6_b_credit_lane;

    // South edge
    south_boundary u_south6 (
        .clk                (link_clk),
        .rst_n              (station_rst_n[6]),
        .test_mode          (test_mode),
        .sw_tx_valid        (sw6_tx_valid),
        .sw_tx_lane         (sw6_tx_lane),
        .sw_tx_data         (sw6_tx_data),
        .sw_tx_ready        (sw6_tx_ready),
        .sw_tx_credit_valid (sw6_tx_credit_valid),
        .sw_tx_credit_lane  (sw6_tx_credit_lane),
        .sw_rx_valid        (sw6_rx_valid),
        .sw_rx_lane         (sw6_rx_lane),
        .sw_rx_data         (sw6_rx_data),
        .sw_rx_ready        (sw6_rx_ready),
        .sw_rx_credit_valid (sw6_rx_credit_valid),
        .sw_rx_credit_lane  (sw6_rx_credit_lane),
        .tx_valid           (tx6_south_valid),
        .tx_lane            (tx6_south_lane),
        .tx_data            (tx6_south_data),
        .tx_ready           (tx6_a_ready),
        .tx_credit_valid    (tx6_a_credit_valid),
        .tx_credit_lane     (tx6_a_credit_lane),
        .rx_valid           (rx6_a_valid),
        .rx_lane            (rx6_a_lane),
        .rx_data            (rx6_a_data),
        .rx_ready           (rx6_south_ready),
        .rx_credit_valid    (rx6_south_credit_valid),
        .rx_credit_lane     (rx6_south_credit_lane)
    );

    // Transmit stations
    link_station u_station_tx_a6 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[6]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx6_south_valid),
        .beat_lane_in     (tx6_south_lane),
        .beat_data_in     (tx6_south_data),
        .beat_valid_out   (tx6_a_valid),
        .beat_lane_out    (tx6_a_lane),
        .beat_data_out    (tx6_a_data),
        .ready_in         (tx6_b_ready),
        .credit_valid_in  (tx6_b_credit_valid),
        .credit_lane_in   (tx6_b_credit_lane),
        .ready_out        (tx6_a_ready),
        .credit_valid_out (tx6_a_credit_valid),
        .credit_lane_out  (tx6_a_credit_lane)
    );

    link_station u_station_tx_b6 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[6]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx6_a_valid),
        .beat_lane_in     (tx6_a_lane),
        .beat_data_in     (tx6_a_data),
        .beat_valid_out   (tx6_b_valid),
        .beat_lane_out    (tx6_b_lane),
        .beat_data_out    (tx6_b_data),
        .ready_in         (tx6_port_ready),
        .credit_valid_in  (tx6_port_credit_valid),
        .credit_lane_in   (tx6_port_credit_lane),
        .ready_out        (tx6_b_ready),
        .credit_valid_out (tx6_b_credit_valid),
        .credit_lane_out  (tx6_b_credit_lane)
    );

    // Receive stations
    link_station u_station_rx_b6 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[6]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx6_port_valid),
        .beat_lane_in     (rx6_port_lane),
        .beat_data_in     (rx6_port_data),
        .beat_valid_out   (rx6_b_valid),
        .beat_lane_out    (rx6_b_lane),
        .beat_data_out    (rx6_b_data),
        .ready_in         (rx6_a_ready),
        .credit_valid_in  (rx6_a_credit_valid),
        .credit_lane_in   (rx6_a_credit_lane),
        .ready_out        (rx6_b_ready),
        .credit_valid_out (rx6_b_credit_valid),
        .credit_lane_out  (rx6_b_credit_lane)
    );

    link_station u_station_rx_a6 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[6]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx6_b_valid),
        .beat_lane_in     (rx6_b_lane),
        .beat_data_in     (rx6_b_data),
        .beat_valid_out   (rx6_a_valid),
        .beat_lane_out    (rx6_a_lane),
        .beat_data_out    (rx6_a_data),
        .ready_in         (rx6_south_ready),
        .credit_valid_in  (rx6_south_credit_valid),
        .credit_lane_in   (rx6_south_credit_lane),
        .ready_out        (rx6_a_ready),
        .credit_valid_out (rx6_a_credit_valid),
        .credit_lane_out  (rx6_a_credit_lane)
    );

    // Partition
    link_port u_port6 (
        .link_clk            (link_clk),
        .port_rst_n          (port_rst_n[6]),
        .sw_tx_valid         (tx6_b_valid),
        .sw_tx_lane          (tx6_b_lane),
        .sw_tx_data          (tx6_b_data),
        .sw_tx_ready         (tx6_port_ready),
        .sw_tx_credit_valid  (tx6_port_credit_valid),
        .sw_tx_credit_lane   (tx6_port_credit_lane),
        .sw_rx_valid         (rx6_port_valid),
        .sw_rx_lane          (rx6_port_lane),
        .sw_rx_data          (rx6_port_data),
        .sw_rx_ready         (rx6_b_ready),
        .sw_rx_credit_valid  (rx6_b_credit_valid),
        .sw_rx_credit_lane   (rx6_b_credit_lane),
        .line_tx_valid       (line6_tx_valid),
        .line_tx_start       (line6_tx_start),
        .line_tx_data        (line6_tx_data),
        .line_tx_ready       (line6_tx_ready),
        .line_rx_valid       (line6_rx_valid),
        .line_rx_start       (line6_rx_start),
        .line_rx_data        (line6_rx_data),
        .ring_up_in_valid    (port7_up_valid),
        .ring_up_in_frame    (port7_up_frame),
        .ring_up_out_valid   (port6_up_valid),
        .ring_up_out_frame   (port6_up_frame),
        .ring_down_in_valid  (port5_down_valid),
        .ring_down_in_frame  (port5_down_frame),
        .ring_down_out_valid (port6_down_valid),
        .ring_down_out_frame (port6_down_frame),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (port7_scan_out),
        .scan_out            (port6_scan_out)
    );

    // ==================================================================
    // Port 7
    // ==================================================================

    wire          tx7_south_valid;
    wire [2:0]    tx7_south_lane;
    wire [255:0]  tx7_south_data;
    wire          tx7_a_valid;
    wire [2:0]    tx7_a_lane;
    wire [255:0]  tx7_a_data;
    wire          tx7_b_valid;
    wire [2:0]    tx7_b_lane;
    wire [255:0]  tx7_b_data;
    wire          tx7_port_ready;
    wire          tx7_port_credit_valid;
    wire [2:0]    tx7_port_credit_lane;
    wire          tx7_b_ready;
    wire          tx7_b_credit_valid;
    wire [2:0]    tx7_b_credit_lane;
    wire          tx7_a_ready;
    wire          tx7_a_credit_valid;
    wire [2:0]    tx7_a_credit_lane;
    wire          rx7_port_valid;
    wire [2:0]    rx7_port_lane;
    wire [255:0]  rx7_port_data;
    wire          rx7_b_valid;
    wire [2:0]    rx7_b_lane;
    wire [255:0]  rx7_b_data;
    wire          rx7_a_valid;
    wire [2:0]    rx7_a_lane;
    wire [255:0]  rx7_a_data;
    wire          rx7_south_ready;
    wire          rx7_south_credit_valid;
    wire [2:0]    rx7_south_credit_lane;
    wire          rx7_a_ready;
    wire          rx7_a_credit_valid;
    wire [2:0]    rx7_a_credit_lane;
    wire          rx7_b_ready;
    wire          rx7_b_credit_valid;
    wire [2:0]    rx7_b_credit_lane;

    // South edge
    south_boundary u_south7 (
        .clk                (link_clk),
        .rst_n              (station_rst_n[7]),
        .test_mode          (test_mode),
        .sw_tx_valid        (sw7_tx_valid),
        .sw_tx_lane         (sw7_tx_lane),
        .sw_tx_data         (sw7_tx_data),
        .sw_tx_ready        (sw7_tx_ready),
        .sw_tx_credit_valid (sw7_tx_credit_valid),
        .sw_tx_credit_lane  (sw7_tx_credit_lane),
        .sw_rx_valid        (sw7_rx_valid),
        .sw_rx_lane         (sw7_rx_lane),
        .sw_rx_data         (sw7_rx_data),
        .sw_rx_ready        (sw7_rx_ready),
        .sw_rx_credit_valid (sw7_rx_credit_valid),
        .sw_rx_credit_lane  (sw7_rx_credit_lane),
        .tx_valid           (tx7_south_valid),
        .tx_lane            (tx7_south_lane),
        .tx_data            (tx7_south_data),
        .tx_ready           (tx7_a_ready),
        .tx_credit_valid    (tx7_a_credit_valid),
        .tx_credit_lane     (tx7_a_credit_lane),
        .rx_valid           (rx7_a_valid),
        .rx_lane            (rx7_a_lane),
        .rx_data            (rx7_a_data),
        .rx_ready           (rx7_south_ready),
        .rx_credit_valid    (rx7_south_credit_valid),
        .rx_credit_lane     (rx7_south_credit_lane)
    );

    // Transmit stations
    link_station u_station_tx_a7 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[7]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx7_south_valid),
        .beat_lane_in     (tx7_south_lane),
        .beat_data_in     (tx7_south_data),
        .beat_valid_out   (tx7_a_valid),
        .beat_lane_out    (tx7_a_lane),
        .beat_data_out    (tx7_a_data),
        .ready_in         (tx7_b_ready),
        .credit_valid_in  (tx7_b_credit_valid),
        .credit_lane_in   (tx7_b_credit_lane),
        .ready_out        (tx7_a_ready),
        .credit_valid_out (tx7_a_credit_valid),
        .credit_lane_out  (tx7_a_credit_lane)
    );

    link_station u_station_tx_b7 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[7]),
        .test_mode        (test_mode),
        .beat_valid_in    (tx7_a_valid),
        .beat_lane_in     (tx7_a_lane),
        .beat_data_in     (tx7_a_data),
        .beat_valid_out   (tx7_b_valid),
        .beat_lane_out    (tx7_b_lane),
        .beat_data_out    (tx7_b_data),
        .ready_in         (tx7_port_ready),
        .credit_valid_in  (tx7_port_credit_valid),
        .credit_lane_in   (tx7_port_credit_lane),
        .ready_out        (tx7_b_ready),
        .credit_valid_out (tx7_b_credit_valid),
        .credit_lane_out  (tx7_b_credit_lane)
    );

    // Receive stations
    link_station u_station_rx_b7 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[7]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx7_port_valid),
        .beat_lane_in     (rx7_port_lane),
        .beat_data_in     (rx7_port_data),
        .beat_valid_out   (rx7_b_valid),
        .beat_lane_out    (rx7_b_lane),
        .beat_data_out    (rx7_b_data),
        .ready_in         (rx7_a_ready),
        .credit_valid_in  (rx7_a_credit_valid),
        .credit_lane_in   (rx7_a_credit_lane),
        .ready_out        (rx7_b_ready),
        .credit_valid_out (rx7_b_credit_valid),
        .credit_lane_out  (rx7_b_credit_lane)
    );

    link_station u_station_rx_a7 (
        .clk              (link_clk),
        .rst_n            (station_rst_n[7]),
        .test_mode        (test_mode),
        .beat_valid_in    (rx7_b_valid),
        .beat_lane_in     (rx7_b_lane),
        .beat_data_in     (rx7_b_data),
        .beat_valid_out   (rx7_a_valid),
        .beat_lane_out    (rx7_a_lane),
        .beat_data_out    (rx7_a_data),
        .ready_in         (rx7_south_ready),
        .credit_valid_in  (rx7_south_credit_valid),
        .credit_lane_in   (rx7_south_credit_lane),
        .ready_out        (rx7_a_ready),
        .credit_valid_out (rx7_a_credit_valid),
        .credit_lane_out  (rx7_a_credit_lane)
    );

    // Partition
    link_port u_port7 (
        .link_clk            (link_clk),
        .port_rst_n          (port_rst_n[7]),
        .sw_tx_valid         (tx7_b_valid),
        .sw_tx_lane          (tx7_b_lane),
        .sw_tx_data          (tx7_b_data),
        .sw_tx_ready         (tx7_port_ready),
        .sw_tx_credit_valid  (tx7_port_credit_valid),
        .sw_tx_credit_lane   (tx7_port_credit_lane),
        .sw_rx_valid         (rx7_port_valid),
        .sw_rx_lane          (rx7_port_lane),
        .sw_rx_data          (rx7_port_data),
        .sw_rx_ready         (rx7_b_ready),
        .sw_rx_credit_valid  (rx7_b_credit_valid),
        .sw_rx_credit_lane   (rx7_b_credit_lane),
        .line_tx_valid       (line7_tx_valid),
        .line_tx_start       (line7_tx_start),
        .line_tx_data        (line7_tx_data),
        .line_tx_ready       (line7_tx_ready),
        .line_rx_valid       (line7_rx_valid),
        .line_rx_start       (line7_rx_start),
        .line_rx_data        (line7_rx_data),
        .ring_up_in_valid    (spine_ring_valid),
        .ring_up_in_frame    (spine_ring_frame),
        .ring_up_out_valid   (port7_up_valid),
        .ring_up_out_frame   (port7_up_frame),
        .ring_down_in_valid  (port6_down_valid),
        .ring_down_in_frame  (port6_down_frame),
        .ring_down_out_valid (port7_down_valid),
        .ring_down_out_frame (port7_down_frame),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (scan_in[7:4]),
        .scan_out            (port7_scan_out)
    );

endmodule
