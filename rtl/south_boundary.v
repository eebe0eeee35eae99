// ======================================================================
// south_boundary.v    South-edge port registers of one switch port
// ======================================================================

module south_boundary (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Transmit link, pin side
    input  wire         sw_tx_valid,
    input  wire [2:0]   sw_tx_lane,
    input  wire [255:0] sw_tx_data,
    output wire         sw_tx_ready,
    output wire         sw_tx_credit_valid,
    output wire [2:0]   sw_tx_credit_lane,

    // Receive link, pin side
    output wire         sw_rx_valid,
    output wire [2:0]   sw_rx_lane,
    output wire [255:0] sw_rx_data,
    input  wire         sw_rx_ready,
    input  wire         sw_rx_credit_valid,
    input  wire [2:0]   sw_rx_credit_lane,

    // Transmit link, spine side
    output wire         tx_valid,
    output wire [2:0]   tx_lane,
    output wire [255:0] tx_data,
    input  wire         tx_ready,
    input  wire         tx_credit_valid,
    input  wire [2:0]   tx_credit_lane,

    // Receive link, spine side
    input  wire         rx_valid,
    input  wire [2:0]   rx_lane,
    input  wire [255:0] rx_data,
    output wire         rx_ready,
    output wire         rx_credit_valid,
    output wire [2:0]   rx_credit_lane
);

    // Transmit edge flops
    link_station u_tx (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .beat_valid_in    (sw_tx_valid),
        .beat_lane_in     (sw_tx_lane),
        .beat_data_in     (sw_tx_data),
        .beat_valid_out   (tx_valid),
        .beat_lane_out    (tx_lane),
        .beat_data_out    (tx_data),
        .ready_in         (tx_ready),
        .credit_valid_in  (tx_credit_valid),
        .credit_lane_in   (tx_credit_lane),
        .ready_out        (sw_tx_ready),
        .credit_valid_out (sw_tx_credit_valid),
        .credit_lane_out  (sw_tx_credit_lane)
    );

    // Receive edge flops
    link_station u_rx (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .beat_valid_in    (rx_valid),
        .beat_lane_in     (rx_lane),
        .beat_data_in     (rx_data),
        .beat_valid_out   (sw_rx_valid),
        .beat_lane_out    (sw_rx_lane),
        .beat_data_out    (sw_rx_data),
        .ready_in         (sw_rx_ready),
        .credit_valid_in  (sw_rx_credit_valid),
        .credit_lane_in   (sw_rx_credit_lane),
        .ready_out        (rx_ready),
        .credit_valid_out (rx_credit_valid),
        .credit_lane_out  (rx_credit_lane)
    );

endmodule
