// Status counter properties of the register file

module reg_file_counters (
    input logic        clk,
    input logic        rst_n,
    input logic        host_active,
    input logic        scan_en,
    input logic        request,
    input logic        command_we,
    input logic [7:0]  command_addr,
    input logic [23:0] command_wdata,
    input logic        busy,
    input logic        solving,
    input logic        clearing,
    input logic [1:0]  buffer_full,
    input logic        weights_pending,
    input logic        frame_done,
    input logic        weights_done,
    input logic        beat_dropped,
    input logic        frame_aborted,
    input logic        memtest_running,
    input logic        memtest_done,
    input logic [7:0]  memtest_fail
);

    localparam logic [7:0] ADDR_FRAMES = 8'h06;
    localparam logic [7:0] ADDR_ERRORS = 8'h07;

    logic        answer;
    logic [31:0] answer_rdata;
    logic        cfg_solve_quarter;
    logic [3:0]  cfg_kyy;
    logic [3:0]  cfg_knn;
    logic [23:0] cfg_loading;
    logic [23:0] cfg_floor;
    logic        memtest_start;

    mwf_reg_file dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .host_active       (host_active),
        .scan_en           (scan_en),
        .request           (request),
        .command_we        (command_we),
        .command_addr      (command_addr),
        .command_wdata     (command_wdata),
        .answer            (answer),
        .answer_rdata      (answer_rdata),
        .cfg_solve_quarter (cfg_solve_quarter),
        .cfg_kyy           (cfg_kyy),
        .cfg_knn           (cfg_knn),
        .cfg_loading       (cfg_loading),
        .cfg_floor         (cfg_floor),
        .busy              (busy),
        .solving           (solving),
        .clearing          (clearing),
        .buffer_full       (buffer_full),
        .weights_pending   (weights_pending),
        .frame_done        (frame_done),
        .weights_done      (weights_done),
        .beat_dropped      (beat_dropped),
        .frame_aborted     (frame_aborted),
        .memtest_start     (memtest_start),
        .memtest_running   (memtest_running),
        .memtest_done      (memtest_done),
        .memtest_fail      (memtest_fail)
    );

    // Take the counters and events before each clk edge. The counters may start anywhere, since
    // each property relates one edge's result to the values before that edge.
    logic        taken = 1'b0;
    logic [15:0] updated_before;
    logic [15:0] solved_before;
    logic [15:0] dropped_before;
    logic [15:0] aborted_before;
    logic        frame_before;
    logic        weights_before;
    logic        dropped_event;
    logic        aborted_event;
    logic        clear_before;
    logic        read_before;
    logic [7:0]  addr_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            taken <= 1'b0;
        else
            taken <= 1'b1;
    end

    always @(posedge clk) begin
        updated_before <= dut.frames_done_q;
        solved_before <= dut.weight_sets_q;
        dropped_before <= dut.dropped_q;
        aborted_before <= dut.aborted_q;
        frame_before <= frame_done;
        weights_before <= weights_done;
        dropped_event <= beat_dropped;
        aborted_event <= frame_aborted;
        clear_before <= dut.errors_clear;
        read_before <= dut.read_q;
        addr_before <= dut.addr_q;
    end

    // Check each edge's result against the values before it
    always @(posedge clk) begin
        if (rst_n && taken) begin
            // FRAMES counts wrap at 16 bits
            assert (dut.frames_done_q == updated_before + {15'd0, frame_before});
            assert (dut.weight_sets_q == solved_before + {15'd0, weights_before});
            if (updated_before == 16'hFFFF && frame_before)
                assert (dut.frames_done_q == 16'd0);
            if (solved_before == 16'hFFFF && weights_before)
                assert (dut.weight_sets_q == 16'd0);

            // ERRORS counts saturate at 0xFFFF, and a clear keeps the event of its edge
            if (clear_before) begin
                assert (dut.dropped_q == {15'd0, dropped_event});
                assert (dut.aborted_q == {15'd0, aborted_event});
            end else begin
                assert (dut.dropped_q == ((dropped_before == 16'hFFFF) ? 16'hFFFF
                                          : dropped_before + {15'd0, dropped_event}));
                assert (dut.aborted_q == ((aborted_before == 16'hFFFF) ? 16'hFFFF
                                          : aborted_before + {15'd0, aborted_event}));
            end

            // Reach each wrap and saturation
            cover (updated_before == 16'hFFFF && frame_before && dut.frames_done_q == 16'd0);
            cover (solved_before == 16'hFFFF && weights_before && dut.weight_sets_q == 16'd0);
            cover (!clear_before && dropped_before == 16'hFFFF && dropped_event);
            cover (!clear_before && aborted_before == 16'hFFFF && aborted_event);

            // A read of FRAMES or ERRORS returns the counts before its edge
            if (read_before && addr_before == ADDR_FRAMES)
                assert (answer_rdata == {solved_before, updated_before});
            if (read_before && addr_before == ADDR_ERRORS)
                assert (answer_rdata == {aborted_before, dropped_before});
        end
    end

endmodule
