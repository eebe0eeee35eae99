// ======================================================================
// queue_ram.v    128 x 256 two-port memory from four register files
// ======================================================================

module queue_ram (
    input  wire         clk,
    input  wire         read_enable,
    input  wire [6:0]   read_address,
    output wire [255:0] read_data,
    input  wire         write_enable,
    input  wire [6:0]   write_address,
    input  wire [255:0] write_data
);

    genvar column;

    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            fakeregfile_128x64 u_macro (
                .rclk      (clk),
                .ren_in    (read_enable),
                .raddr_in  (read_address),
                .rdata_out (read_data[64*column +: 64]),
                .wclk      (clk),
                .wen_in    (write_enable),
                .waddr_in  (write_address),
                .wdata_in  (write_data[64*column +: 64]),
                .wmask_in  ({64{1'b1}})
            );
        end
    endgenerate

endmodule
