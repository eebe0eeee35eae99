// ======================================================================
// ring_master.sv    Register-ring master on the ring clock
// ======================================================================

`timescale 1ns / 1ps

module ring_master
    import bench_pkg::*;
(
    input  logic        clk,
    output logic        in_valid,
    output logic [55:0] in_frame,
    input  logic        out_valid,
    input  logic [55:0] out_frame
);

    localparam logic [1:0] READ     = 2'd0;
    localparam logic [1:0] WRITE    = 2'd1;
    localparam logic [1:0] RESPONSE = 2'd2;
    localparam logic [1:0] ERROR    = 2'd3;

    // A frame sent in ring cycle c is back on ring_out in cycle c + 2
    localparam int SLOT_DELAY = 2;
    localparam int WAIT_LIMIT = 100;

    typedef struct {
        logic [55:0] frame;
        int unsigned cycle;
    } arrival_t;

    int unsigned ring_cycle    = 0;
    arrival_t    arrivals      [$];
    logic        tag           = 1'b0;

    // Accesses that reached the link half: answered, and not in their own slot
    int unsigned link_accesses = 0;

    // The ring cycle count runs on, as only differences of it are used
    function automatic void clear_model();
        arrivals.delete();
        tag           = 1'b0;
        link_accesses = 0;
        in_valid      = 1'b0;
        in_frame      = '0;
    endfunction

    initial clear_model();

    always @(clear_models) clear_model();

    always @(negedge clk) begin
        ring_cycle++;
    end

    always @(posedge clk) begin
        if (out_valid && judging) begin
            arrivals.push_back('{out_frame, ring_cycle});
        end
    end

    function automatic logic [55:0] frame(logic [1:0] kind, logic frame_tag, int cluster, int port,
                                          int address, logic [31:0] data);
        return {kind, frame_tag, 3'(cluster), 3'(port), 7'(address), 8'd0, data};
    endfunction

    function automatic string outcome(bit found, logic [55:0] f, bit own_slot);
        string text;
        text = found ? describe(f) : "no answer";
        if (own_slot) begin
            text = {text, ", in its own slot"};
        end
        return text;
    endfunction

    function automatic string describe(logic [55:0] f);
        return $sformatf("kind %0d tag %0d cluster %0d port %0d address 0x%02h data 0x%08h",
                         f[55:54], f[53], f[52:50], f[49:47], f[46:40], f[31:0]);
    endfunction

    // Inputs change a nanosecond after the edge, because Verilator runs a
    // non-blocking assignment in a task called from an initial block at once
    task automatic next_slot();
        @(posedge clk);
        #1;
    endtask

    // One frame in one ring slot
    task automatic put(logic [55:0] f, output int unsigned sent_cycle);
        next_slot();
        in_valid   = 1'b1;
        in_frame   = f;
        sent_cycle = ring_cycle;
        next_slot();
        in_valid   = 1'b0;
        in_frame   = '0;
    endtask

    // Two frames in consecutive ring slots
    task automatic put_pair(logic [55:0] first, logic [55:0] second,
                            output int unsigned first_cycle, output int unsigned second_cycle);
        next_slot();
        in_valid     = 1'b1;
        in_frame     = first;
        first_cycle  = ring_cycle;
        next_slot();
        in_frame     = second;
        second_cycle = ring_cycle;
        next_slot();
        in_valid     = 1'b0;
        in_frame     = '0;
    endtask

    // Whatever frame comes next, within a few ring cycles
    task automatic next_frame(output bit found, output logic [55:0] f, output int unsigned at);
        found = 1'b0;
        for (int waited = 0; waited < 8 && arrivals.size() == 0; waited++) begin
            @(negedge clk);
        end
        if (arrivals.size() > 0) begin
            found = 1'b1;
            f     = arrivals[0].frame;
            at    = arrivals[0].cycle;
            void'(arrivals.pop_front());
        end
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Wait for the frame that answers the given tag
    task automatic collect(logic want_tag, int unsigned sent_cycle, output bit found,
                           output logic [55:0] answer, output int unsigned answer_cycle,
                           input int unsigned wait_limit = WAIT_LIMIT);
        int unsigned waited;
        found  = 1'b0;
        waited = 0;
        while (!found && waited < wait_limit) begin
            while (arrivals.size() > 0 && !found) begin
                if (arrivals[0].frame[55:54] >= RESPONSE && arrivals[0].frame[53] == want_tag) begin
                    found        = 1'b1;
                    answer       = arrivals[0].frame;
                    answer_cycle = arrivals[0].cycle;
                end
                else begin
                    mismatch($sformatf("ring: unexpected frame (%s) while waiting for tag %0d",
                                       describe(arrivals[0].frame), want_tag));
                end
                void'(arrivals.pop_front());
            end
            if (!found) begin
                @(negedge clk);
                waited++;
            end
        end
    endtask

    // One access to this cluster; the answer frame is returned as it came
    task automatic access(logic [1:0] kind, int port, int address, logic [31:0] data,
                          output logic [55:0] answer, output bit own_slot, output bit found,
                          input int unsigned wait_limit = WAIT_LIMIT);
        int unsigned sent_cycle;
        int unsigned answer_cycle;
        tag = !tag;
        put(frame(kind, tag, 0, port, address, data), sent_cycle);
        collect(tag, sent_cycle, found, answer, answer_cycle, wait_limit);
        own_slot = found && answer_cycle == sent_cycle + SLOT_DELAY;
        link_accesses += (found && !own_slot) ? 1 : 0;

        // Tag, port and address of the request, cluster 0, reserved 0, and
        // data 0 in an error response
        if (found && (answer[52:32] != {3'd0, 3'(port), 7'(address), 8'd0} ||
                      (answer[55:54] == ERROR && answer[31:0] != '0))) begin
            mismatch($sformatf("ring: answer to port %0d address 0x%02h carries %s", port, address, describe(answer)));
        end
    endtask

    task automatic read(int port, int address, output logic [31:0] value, output bit ok);
        logic [55:0] answer;
        bit          own_slot;
        bit          found;
        access(READ, port, address, '0, answer, own_slot, found);
        ok    = found && answer[55:54] == RESPONSE;
        value = answer[31:0];
        if (!found) begin
            mismatch($sformatf("ring: no answer to a read of port %0d address 0x%02h", port, address));
        end
    endtask

    task automatic write(int port, int address, logic [31:0] value, output bit ok);
        logic [55:0] answer;
        bit          own_slot;
        bit          found;
        access(WRITE, port, address, value, answer, own_slot, found);
        ok = found && answer[55:54] == RESPONSE;
        if (!found) begin
            mismatch($sformatf("ring: no answer to a write of port %0d address 0x%02h", port, address));
        end
        else if (ok && answer[31:0] != value) begin
            mismatch($sformatf("ring: write of 0x%08h to port %0d address 0x%02h answered with data 0x%08h",
                               value, port, address, answer[31:0]));
        end
    endtask

    // Accesses that must succeed
    task automatic expect_read(int port, int address, logic [31:0] expected, logic [31:0] mask = '1);
        logic [31:0] value;
        bit          ok;
        read(port, address, value, ok);
        if (!ok) begin
            mismatch($sformatf("ring: read of port %0d address 0x%02h gave an error response", port, address));
        end
        else if ((value & mask) != (expected & mask)) begin
            mismatch($sformatf("ring: port %0d address 0x%02h read 0x%08h, expected 0x%08h (mask 0x%08h)",
                               port, address, value, expected, mask));
        end
    endtask

    task automatic must_write(int port, int address, logic [31:0] value);
        bit ok;
        write(port, address, value, ok);
        if (!ok) begin
            mismatch($sformatf("ring: write to port %0d address 0x%02h gave an error response", port, address));
        end
    endtask

    task automatic must_read(int port, int address, output logic [31:0] value);
        bit ok;
        read(port, address, value, ok);
        if (!ok) begin
            mismatch($sformatf("ring: read of port %0d address 0x%02h gave an error response", port, address));
        end
    endtask

    // Accesses that must be refused with an error response
    task automatic expect_error(logic [1:0] kind, int port, int address, logic [31:0] data);
        logic [55:0] answer;
        bit          own_slot;
        bit          found;
        access(kind, port, address, data, answer, own_slot, found);
        if (found && answer[55:54] != ERROR) begin
            mismatch($sformatf("ring: %s of port %0d address 0x%02h was answered with %s, expected an error",
                               kind == READ ? "read" : "write", port, address, describe(answer)));
        end
        if (!found) begin
            mismatch($sformatf("ring: no answer to an access of port %0d address 0x%02h", port, address));
        end
    endtask

    function automatic int pending();
        return arrivals.size();
    endfunction

endmodule
