// ======================================================================
// tx_staging.v    Per-lane circular staging queues in one memory
// ======================================================================

module tx_staging #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // writes from ingress
    input  wire                 stage_write_valid,
    input  wire [2:0]           stage_write_lane,
    input  wire [255:0]         stage_write_data,

    // reads on the scheduler's pick, data one cycle later
    input  wire                 slot_pick_valid,
    input  wire [2:0]           slot_pick_lane,
    output wire [255:0]         stage_read_data,

    // entries held per lane
    output wire [LANES*5-1:0]   stage_occupancy
);

    // ------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------

    // Pointers carry one bit above the entry index, so that a full queue
    // of 16 differs from an empty one.
    reg  [4:0] write_pointer [0:LANES-1];
    reg  [4:0] read_pointer  [0:LANES-1];

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer[lane] <= 5'd0;
                end else if (stage_write_valid && stage_write_lane == lane) begin
                    write_pointer[lane] <= write_pointer[lane] + 5'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_pointer[lane] <= 5'd0;
                end else if (slot_pick_valid && slot_pick_lane == lane) begin
                    read_pointer[lane] <= read_pointer[lane] + 5'd1;
                end
            end

            assign stage_occupancy[5*lane +: 5] = write_pointer[lane] - read_pointer[lane];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------

    wire [3:0] write_entry = write_pointer[stage_write_lane][3:0];
    wire [3:0] read_entry  = read_pointer[slot_pick_lane][3:0];

    queue_ram u_queue (
        .clk           (clk),
        .read_enable   (slot_pick_valid),
        .read_address  ({slot_pick_lane, read_entry}),
        .read_data     (stage_read_data),
        .write_enable  (stage_write_valid),
        .write_address ({stage_write_lane, write_entry}),
        .write_data    (stage_write_data)
    );

endmodule
