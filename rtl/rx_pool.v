// ======================================================================
// rx_pool.v    Receive slot pool, free map and lane lists
// ======================================================================

module rx_pool #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // landing beats and verdicts
    input  wire                 write_valid,
    input  wire [3:0]           write_index,
    input  wire [255:0]         write_data,
    input  wire                 close,
    input  wire [59:0]          close_map,
    input  wire                 abandon,
    input  wire                 verdict_valid,
    input  wire                 verdict_accept,
    output reg                  overflow,
    input  wire                 discard,

    // drain side
    output wire [LANES-1:0]     lane_ready,
    input  wire                 drain_request,
    input  wire [2:0]           drain_lane,
    output wire [255:0]         read_data,

    // linked slots and occupancy
    output reg                  link_valid,
    output reg  [2:0]           link_lane,
    output reg  [7:0]           used_count
);

    // ------------------------------------------------------------------
    // Slot allocation
    // ------------------------------------------------------------------

    reg [127:0] free_map;

    // Lowest free slot as a binary tree, so that the search is seven
    // levels deep rather than a 128-long chain.
    genvar level;
    genvar node;

    generate
        for (level = 1; level <= 7; level = level + 1) begin : g_search
            wire [(128 >> level) - 1:0]         found;
            wire [(128 >> level) * level - 1:0] first;

            for (node = 0; node < (128 >> level); node = node + 1) begin : g_node
                if (level == 1) begin : g_leaf
                    assign found[node] = free_map[2*node] | free_map[2*node + 1];
                    assign first[node] = ~free_map[2*node];
                end else begin : g_pair
                    wire                 low_found  = g_search[level-1].found[2*node];
                    wire                 high_found = g_search[level-1].found[2*node + 1];
                    wire [level - 2:0]   low_first  = g_search[level-1].first[(level-1)*(2*node) +: level - 1];
                    wire [level - 2:0]   high_first = g_search[level-1].first[(level-1)*(2*node + 1) +: level - 1];

                    assign found[node]               = low_found | high_found;
                    assign first[level*node +: level] = low_found ? {1'b0, low_first} : {1'b1, high_first};
                end
            end
        end
    endgenerate

    wire [6:0]   alloc_slot     = g_search[7].first;
    wire         slot_available = g_search[7].found;
    wire         alloc          = write_valid & slot_available;
    wire [127:0] alloc_onehot   = alloc ? (128'd1 << alloc_slot) : 128'd0;

    // ------------------------------------------------------------------
    // Landing flit
    // ------------------------------------------------------------------

    reg [6:0]   landing_slot [0:14];
    reg [127:0] landing_set;
    reg [3:0]   landing_count;
    reg         landing_overflow;

    wire first_beat = write_index == 4'd0;

    always @(posedge clk) begin
        if (!rst_n || discard) begin
            landing_set      <= 128'd0;
            landing_count    <= 4'd0;
            landing_overflow <= 1'b0;
        end else if (write_valid && first_beat) begin
            landing_set      <= alloc_onehot;
            landing_count    <= {3'd0, alloc};
            landing_overflow <= ~slot_available;
        end else if (write_valid) begin
            landing_set      <= landing_set | alloc_onehot;
            landing_count    <= landing_count + {3'd0, alloc};
            landing_overflow <= landing_overflow | ~slot_available;
        end else if (close || abandon) begin
            landing_set      <= 128'd0;
            landing_count    <= 4'd0;
            landing_overflow <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (write_valid) begin
            landing_slot[write_index] <= alloc_slot;
        end
    end

    // ------------------------------------------------------------------
    // Closed flit awaiting its verdict
    // ------------------------------------------------------------------

    reg [6:0]   closed_slot [0:14];
    reg [59:0]  closed_map;
    reg [127:0] closed_set;
    reg [3:0]   closed_count;
    reg [3:0]   closed_empty;

    reg [3:0]   map_empty;
    integer     map_index;

    always @(*) begin
        map_empty = 4'd0;
        for (map_index = 0; map_index < 15; map_index = map_index + 1) begin
            map_empty = map_empty + {3'd0, ~close_map[4*map_index + 3]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || discard) begin
            closed_set   <= 128'd0;
            closed_count <= 4'd0;
            overflow     <= 1'b0;
        end else if (close) begin
            closed_set   <= landing_set;
            closed_count <= landing_count;
            overflow     <= landing_overflow;
        end
    end

    always @(posedge clk) begin
        if (close) begin
            closed_map   <= close_map;
            closed_empty <= map_empty;
        end
    end

    wire [14:0] closed_valid;

    genvar s;

    generate
        for (s = 0; s < 15; s = s + 1) begin : g_closed
            assign closed_valid[s] = closed_map[4*s + 3];

            always @(posedge clk) begin
                if (close) begin
                    closed_slot[s] <= landing_slot[s];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Verdict frees
    // ------------------------------------------------------------------

    wire accept = verdict_valid & verdict_accept;
    wire reject = verdict_valid & ~verdict_accept;

    reg [127:0] empty_set;
    integer     empty_index;

    always @(*) begin
        empty_set = 128'd0;
        for (empty_index = 0; empty_index < 15; empty_index = empty_index + 1) begin
            if (!closed_valid[empty_index]) begin
                empty_set[closed_slot[empty_index]] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Link walk
    // ------------------------------------------------------------------

    // The walk reads the closed record directly. A verdict comes two cycles
    // after the trailer and the next trailer at least sixteen after it, so
    // the fifteenth pick still sees the record before it is overwritten.
    reg  [14:0] link_pending;
    reg  [6:0]  link_slot;

    wire [14:0] walk_mask = accept ? closed_valid : link_pending;

    reg         pick_found;
    reg  [3:0]  pick_index;
    integer     walk_index;

    always @(*) begin
        pick_found = 1'b0;
        pick_index = 4'd0;
        for (walk_index = 14; walk_index >= 0; walk_index = walk_index - 1) begin
            if (walk_mask[walk_index]) begin
                pick_found = 1'b1;
                pick_index = walk_index[3:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || discard) begin
            link_pending <= 15'd0;
            link_valid   <= 1'b0;
        end else begin
            link_pending <= walk_mask & ~(15'd1 << pick_index);
            link_valid   <= pick_found;
        end
    end

    always @(posedge clk) begin
        link_slot <= closed_slot[pick_index];
        link_lane <= closed_map[4*pick_index +: 3];
    end

    // ------------------------------------------------------------------
    // Lane lists
    // ------------------------------------------------------------------

    reg [6:0] next_slot [0:127];
    reg [6:0] head [0:LANES-1];
    reg [6:0] tail [0:LANES-1];
    reg [7:0] count [0:LANES-1];
    reg [6:0] drain_slot;

    wire [6:0] drain_next = next_slot[drain_slot];
    wire [7:0] link_count = count[link_lane];

    wire [6:0] head_quiet [0:LANES-1];

    always @(posedge clk) begin
        if (link_valid && link_count != 8'd0) begin
            next_slot[tail[link_lane]] <= link_slot;
        end
    end

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire link_here  = link_valid & (link_lane == lane);
            wire drain_here = drain_request & (drain_lane == lane);
            wire emptied    = (count[lane] == 8'd0) | (drain_here & (count[lane] == 8'd1));

            always @(posedge clk) begin
                if (!rst_n || discard) begin
                    count[lane] <= 8'd0;
                end else begin
                    count[lane] <= count[lane] + {7'd0, link_here} - {7'd0, drain_here};
                end
            end

            assign head_quiet[lane] = (link_here & emptied) ? link_slot : head[lane];

            always @(posedge clk) begin
                if (drain_here && !(link_here && emptied)) begin
                    head[lane] <= drain_next;
                end else begin
                    head[lane] <= head_quiet[lane];
                end
                if (link_here) begin
                    tail[lane] <= link_slot;
                end
            end

            assign lane_ready[lane] = (count[lane] > 8'd1) | ((count[lane] == 8'd1) & ~drain_here);
        end
    endgenerate

    // Drain slot one cycle ahead
    // The drain always registers the lowest ready lane as its next
    // request, so the pool looks up that lane's next head a cycle early
    // and keeps it in a flop. The list walk then starts from a flop, and
    // only a lane drained twice in a row takes the walk's result.
    reg [2:0] next_lane;
    integer   ready_index;

    always @(*) begin
        next_lane = 3'd0;
        for (ready_index = LANES - 1; ready_index >= 0; ready_index = ready_index - 1) begin
            if (lane_ready[ready_index]) begin
                next_lane = ready_index[2:0];
            end
        end
    end

    wire next_walks = drain_request & (next_lane == drain_lane) & (count[drain_lane] != 8'd1);

    always @(posedge clk) begin
        if (next_walks) begin
            drain_slot <= drain_next;
        end else begin
            drain_slot <= head_quiet[next_lane];
        end
    end

    // ------------------------------------------------------------------
    // Free map and occupancy
    // ------------------------------------------------------------------

    wire [127:0] drain_onehot = drain_request ? (128'd1 << drain_slot) : 128'd0;

    wire [127:0] freed = (abandon ? landing_set : 128'd0)
                       | (reject ? closed_set : 128'd0)
                       | (accept ? empty_set : 128'd0)
                       | drain_onehot;

    wire [3:0] abandon_total = abandon ? landing_count : 4'd0;
    wire [3:0] verdict_total = accept ? closed_empty : (reject ? closed_count : 4'd0);

    always @(posedge clk) begin
        if (!rst_n || discard) begin
            free_map   <= {128{1'b1}};
            used_count <= 8'd0;
        end else begin
            free_map   <= (free_map & ~alloc_onehot) | freed;
            used_count <= used_count + {7'd0, alloc} - {7'd0, drain_request} - {4'd0, abandon_total} - {4'd0, verdict_total};
        end
    end

    // Occupancy bound and list checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (used_count <= 8'd64);
            assert (!(verdict_valid && link_pending != 15'd0));
            assert (!(accept && overflow));
            assert (!(drain_request && count[drain_lane] == 8'd0));
            assert (!(drain_request && drain_slot != head[drain_lane]));
        end
    end

    // ------------------------------------------------------------------
    // Slot memory
    // ------------------------------------------------------------------

    queue_ram u_pool_ram (
        .clk           (clk),
        .read_enable   (drain_request),
        .read_address  (drain_slot),
        .read_data     (read_data),
        .write_enable  (alloc),
        .write_address (alloc_slot),
        .write_data    (write_data)
    );

endmodule
