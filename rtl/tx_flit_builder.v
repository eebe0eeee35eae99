// ======================================================================
// tx_flit_builder.v    Flit sequencing, trailer, CRC and line output
// ======================================================================

module tx_flit_builder #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // receiver state
    input  wire                 link_up,
    input  wire                 init_received,
    input  wire                 link_restart,
    input  wire [7:0]           rx_expected,
    input  wire                 nak_request,
    input  wire [7:0]           nak_request_seq,
    output reg                  nak_sent,
    input  wire [LANES*12-1:0]  relay_count,

    // scheduler and staging
    input  wire                 slot_available,
    output wire                 slot_request,
    input  wire                 slot_pick_valid,
    input  wire [2:0]           slot_pick_lane,
    input  wire [255:0]         stage_read_data,

    // replay window
    input  wire [5:0]           window_count,
    input  wire [7:0]           next_seq,
    input  wire                 replaying,
    input  wire [7:0]           replay_seq,
    output wire                 data_flit_start,
    output wire                 replay_flit_start,
    output wire                 replay_write,
    output wire                 replay_read,
    output wire [8:0]           replay_address,
    output wire [255:0]         replay_write_data,
    input  wire [255:0]         replay_read_data,

    // status events
    output reg                  tx_flit_sent,
    output reg                  tx_flit_replayed,

    // line transmit port
    output reg                  line_tx_valid,
    output reg                  line_tx_start,
    output reg  [255:0]         line_tx_data,
    input  wire                 line_tx_ready
);

    localparam [1:0]  KIND_IDLE = 2'd0;
    localparam [1:0]  KIND_DATA = 2'd1;
    localparam [1:0]  KIND_INIT = 2'd2;

    localparam [3:0]  LAST_BEAT = 4'd15;

    // The first flit after reset is an init flit with zero payload. The
    // output register produces its first PRIMED_BEATS beats by itself, so
    // that a beat is on the line in the first cycle out of reset, and issue
    // starts at beat 8 from PRIMED_CRC, the CRC of eight zero beats.
    localparam [3:0]  PRIMED_BEATS = 4'd8;
    localparam [31:0] PRIMED_CRC   = 32'hE55E964F;

    // At most CAPACITY beats are issued and not yet taken by the line.
    // Issue runs 7 cycles ahead of the output register, so a smaller
    // value lets the buffer run dry with ready held high.
    localparam [3:0]  CAPACITY     = 4'd8;
    localparam        BUFFER_DEPTH = 7;

    // ------------------------------------------------------------------
    // Flit choice
    // ------------------------------------------------------------------

    reg        can_issue;
    reg  [3:0] issue_beat;
    reg  [1:0] flit_kind;
    reg        flit_replayed;
    reg  [7:0] flit_seq;
    reg        data_chosen;

    // Data readiness is taken one cycle early, so that the slot request
    // of beat 0 does not wait on the window count.
    always @(posedge clk) begin
        if (!rst_n) begin
            data_chosen <= 1'b0;
        end else begin
            data_chosen <= slot_available & (window_count < 6'd32);
        end
    end

    wire flit_boundary = (issue_beat == 4'd0);
    wire choose_init   = ~link_up | link_restart;
    wire choose_replay = ~choose_init & replaying;
    wire choose_data   = ~choose_init & ~replaying & data_chosen;

    wire [1:0] choice_kind = choose_init ? KIND_INIT
                           : (choose_replay || choose_data) ? KIND_DATA
                           : KIND_IDLE;
    wire [7:0] choice_seq  = choose_replay ? replay_seq
                           : choose_data ? next_seq
                           : 8'd0;

    wire [1:0] issue_kind     = flit_boundary ? choice_kind : flit_kind;
    wire       issue_replayed = flit_boundary ? choose_replay : flit_replayed;
    wire [7:0] issue_seq      = flit_boundary ? choice_seq : flit_seq;

    assign data_flit_start   = can_issue & flit_boundary & choose_data;
    assign replay_flit_start = can_issue & flit_boundary & choose_replay;

    wire fresh_payload = (flit_kind == KIND_DATA) & ~flit_replayed & (issue_beat != LAST_BEAT);

    assign slot_request = can_issue & (flit_boundary ? choose_data : fresh_payload);

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_beat    <= PRIMED_BEATS;
            flit_kind     <= KIND_INIT;
            flit_replayed <= 1'b0;
            flit_seq      <= 8'd0;
        end else if (can_issue) begin
            issue_beat <= issue_beat + 4'd1;
            if (flit_boundary) begin
                flit_kind     <= choice_kind;
                flit_replayed <= choose_replay;
                flit_seq      <= choice_seq;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_flit_sent     <= 1'b0;
            tx_flit_replayed <= 1'b0;
        end else begin
            tx_flit_sent     <= data_flit_start;
            tx_flit_replayed <= replay_flit_start;
        end
    end

    // ------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------

    reg        pipe_valid   [1:4];
    reg  [3:0] pipe_beat    [1:4];
    reg  [1:0] pipe_kind    [1:4];
    reg        pipe_replay  [1:4];
    reg  [7:0] pipe_seq     [1:4];
    reg  [3:0] slot_code    [2:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_valid[1] <= 1'b0;
            pipe_valid[2] <= 1'b0;
            pipe_valid[3] <= 1'b0;
            pipe_valid[4] <= 1'b0;
        end else begin
            pipe_valid[1] <= can_issue;
            pipe_valid[2] <= pipe_valid[1];
            pipe_valid[3] <= pipe_valid[2];
            pipe_valid[4] <= pipe_valid[3];
        end
    end

    always @(posedge clk) begin
        pipe_beat[1]   <= issue_beat;
        pipe_kind[1]   <= issue_kind;
        pipe_replay[1] <= issue_replayed;
        pipe_seq[1]    <= issue_seq;

        pipe_beat[2]   <= pipe_beat[1];
        pipe_kind[2]   <= pipe_kind[1];
        pipe_replay[2] <= pipe_replay[1];
        pipe_seq[2]    <= pipe_seq[1];

        pipe_beat[3]   <= pipe_beat[2];
        pipe_kind[3]   <= pipe_kind[2];
        pipe_replay[3] <= pipe_replay[2];
        pipe_seq[3]    <= pipe_seq[2];

        pipe_beat[4]   <= pipe_beat[3];
        pipe_kind[4]   <= pipe_kind[3];
        pipe_replay[4] <= pipe_replay[3];
        pipe_seq[4]    <= pipe_seq[3];

        slot_code[2] <= {slot_pick_valid, slot_pick_lane & {3{slot_pick_valid}}};
        slot_code[3] <= slot_code[2];
    end

    // ------------------------------------------------------------------
    // Staged payload
    // ------------------------------------------------------------------

    // The read data of a slot that was not picked is stale, so it is
    // cleared before it reaches the replay memory.
    reg [255:0] stage_beat;
    reg [255:0] stage_beat_delayed;

    always @(posedge clk) begin
        stage_beat         <= stage_read_data & {256{slot_code[2][3]}};
        stage_beat_delayed <= stage_beat;
    end

    // ------------------------------------------------------------------
    // Slot map and replay memory
    // ------------------------------------------------------------------

    reg  [59:0] slot_map;

    wire fresh_data = pipe_valid[3] & (pipe_kind[3] == KIND_DATA) & ~pipe_replay[3];

    genvar slot;

    generate
        for (slot = 0; slot < 15; slot = slot + 1) begin : g_slot
            always @(posedge clk) begin
                if (fresh_data && pipe_beat[3] == slot) begin
                    slot_map[4*slot +: 4] <= slot_code[3];
                end
            end
        end
    endgenerate

    wire        kept_beat  = (pipe_beat[3] == LAST_BEAT);
    wire [67:0] kept_words = {pipe_seq[3], slot_map} & {68{kept_beat}};

    assign replay_write      = fresh_data;
    assign replay_read       = pipe_valid[3] & pipe_replay[3];
    assign replay_address    = {pipe_seq[3][4:0], pipe_beat[3]};
    assign replay_write_data = {stage_beat[255:68], stage_beat[67:0] | kept_words};

    // ------------------------------------------------------------------
    // Trailer and beat merge
    // ------------------------------------------------------------------

    wire        trailer_beat = (pipe_beat[4] == LAST_BEAT);
    wire        trailer_init = (pipe_kind[4] == KIND_INIT);
    wire        trailer_data = (pipe_kind[4] == KIND_DATA);
    wire [59:0] kept_map     = pipe_replay[4] ? replay_read_data[59:0] : slot_map;
    wire [7:0]  kept_seq     = pipe_replay[4] ? replay_read_data[67:60] : pipe_seq[4];

    wire [255:0] trailer;

    assign trailer[1:0]     = pipe_kind[4];
    assign trailer[2]       = trailer_init & init_received;
    assign trailer[3]       = 1'b0;
    assign trailer[63:4]    = kept_map & {60{trailer_data}};
    assign trailer[71:64]   = kept_seq & {8{trailer_data}};
    assign trailer[80:72]   = {link_up, rx_expected} & {9{~trailer_init}};
    assign trailer[89:81]   = {1'b1, nak_request_seq} & {9{nak_request & ~trailer_init}};
    assign trailer[255:90]  = {{166-LANES*12{1'b0}}, relay_count & {LANES*12{~trailer_init}}};

    wire [255:0] payload = pipe_replay[4] ? replay_read_data : stage_beat_delayed;

    reg         merge_valid;
    reg  [3:0]  merge_beat_index;
    reg [255:0] merge_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            nak_sent    <= 1'b0;
        end else begin
            merge_valid <= pipe_valid[4];
            nak_sent    <= pipe_valid[4] & trailer_beat & ~trailer_init & nak_request;
        end
    end

    always @(posedge clk) begin
        merge_beat_index <= pipe_beat[4];
        merge_beat       <= trailer_beat ? trailer : payload;
    end

    // ------------------------------------------------------------------
    // CRC
    // ------------------------------------------------------------------

    reg  [31:0] crc_state;
    wire [31:0] crc_seed = (merge_beat_index == 4'd0) ? 32'hFFFFFFFF : crc_state;
    wire [31:0] crc_next;

    crc32_256 u_crc (
        .crc_in  (crc_seed),
        .data    (merge_beat),
        .crc_out (crc_next)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            crc_state <= PRIMED_CRC;
        end else if (merge_valid) begin
            crc_state <= crc_next;
        end
    end

    wire         merge_last  = (merge_beat_index == LAST_BEAT);
    wire [256:0] buffer_entry = {merge_beat_index == 4'd0,
                                 merge_last ? crc_next : merge_beat[255:224],
                                 merge_beat[223:0]};

    // ------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------

    reg [256:0]            buffer [0:BUFFER_DEPTH-1];
    reg [BUFFER_DEPTH-1:0] buffer_write;
    reg [2:0]              buffer_read;
    reg [3:0]              outstanding;
    reg [3:0]              primed_left;

    wire line_take = line_tx_valid & line_tx_ready;

    genvar entry;

    generate
        for (entry = 0; entry < BUFFER_DEPTH; entry = entry + 1) begin : g_entry
            always @(posedge clk) begin
                if (merge_valid && buffer_write[entry]) begin
                    buffer[entry] <= buffer_entry;
                end
            end
        end
    endgenerate

    // Write pointer, one-hot
    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_write <= {{BUFFER_DEPTH-1{1'b0}}, 1'b1};
        end else if (merge_valid) begin
            buffer_write <= {buffer_write[BUFFER_DEPTH-2:0], buffer_write[BUFFER_DEPTH-1]};
        end
    end

    // Issue is held back by the count alone, and the line's ready only
    // selects between two precomputed counts.
    wire [3:0] outstanding_kept  = outstanding + {3'd0, can_issue};
    wire [3:0] outstanding_taken = outstanding_kept - 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= PRIMED_BEATS;
            can_issue   <= 1'b0;
        end else if (line_take) begin
            outstanding <= outstanding_taken;
            can_issue   <= (outstanding_taken < CAPACITY);
        end else begin
            outstanding <= outstanding_kept;
            can_issue   <= (outstanding_kept < CAPACITY);
        end
    end

    // Line output register
    // Both candidates carry the reset value in reset and are kept as nets,
    // so that synthesis leaves the late ready at the last mux of each bit
    // rather than folding it into the candidates' logic.
    wire         primed     = primed_left != 4'd0;
    wire [256:0] line_ahead = primed ? 257'd0 : buffer[buffer_read];
    wire [256:0] line_reset = {1'b1, 256'd0};

    (* keep *) wire [256:0] line_taken = rst_n ? line_ahead : line_reset;
    (* keep *) wire [256:0] line_held  = rst_n ? {line_tx_start, line_tx_data} : line_reset;

    always @(posedge clk) begin
        if (line_take) begin
            {line_tx_start, line_tx_data} <= line_taken;
        end else begin
            {line_tx_start, line_tx_data} <= line_held;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            line_tx_valid <= 1'b0;
            primed_left   <= PRIMED_BEATS - 4'd1;
            buffer_read   <= 3'd0;
        end else begin
            line_tx_valid <= 1'b1;
            if (line_take && primed) begin
                primed_left <= primed_left - 4'd1;
            end
            if (line_take && !primed) begin
                buffer_read <= (buffer_read == BUFFER_DEPTH - 1) ? 3'd0 : buffer_read + 3'd1;
            end
        end
    end

endmodule
