// ======================================================================
// reset_sync.v    Reset synchronizer with test-mode bypass
// ======================================================================

module reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire reset_in_n,
    output wire reset_out_n
);

    wire reset_synced_n;

    // The reset pin is sampled like data, so assertion also takes two cycles.
    synchronizer u_sync (
        .clk      (clk),
        .data_in  (reset_in_n),
        .data_out (reset_synced_n)
    );

    assign reset_out_n = test_mode ? reset_in_n : reset_synced_n;

endmodule
