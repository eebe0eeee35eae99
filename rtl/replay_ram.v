// ======================================================================
// replay_ram.v    512 x 256 single-port memory from four RAM macros
// ======================================================================

module replay_ram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write_enable,
    input  wire [8:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    wire [255:0] bank_data [0:1];
    reg          read_bank;

    // Bank select of the last read
    always @(posedge clk) begin
        if (enable && !write_enable) begin
            read_bank <= address[8];
        end
    end

    assign read_data = bank_data[read_bank];

    genvar bank;
    genvar column;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            for (column = 0; column < 2; column = column + 1) begin : g_column
                fakeram_256x128 u_macro (
                    .clk     (clk),
                    .ce_in   (enable && (address[8] == bank)),
                    .we_in   (write_enable),
                    .addr_in (address[7:0]),
                    .wd_in   (write_data[128*column +: 128]),
                    .rd_out  (bank_data[bank][128*column +: 128])
                );
            end
        end
    endgenerate

endmodule
