// Register file, core side

module mwf_reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        host_active,
    input  logic        scan_en,

    // Host side crossing
    input  logic        request,
    input  logic        command_we,
    input  logic [7:0]  command_addr,
    input  logic [23:0] command_wdata,
    output logic        answer,
    output logic [31:0] answer_rdata,

    // Configuration
    output logic        cfg_solve_quarter,
    output logic [3:0]  cfg_kyy,
    output logic [3:0]  cfg_knn,
    output logic [23:0] cfg_loading,
    output logic [23:0] cfg_floor,

    // Status
    input  logic        busy,
    input  logic        solving,
    input  logic        clearing,
    input  logic [1:0]  buffer_full,
    input  logic        weights_pending,

    // Events
    input  logic        frame_done,
    input  logic        weights_done,
    input  logic        beat_dropped,
    input  logic        frame_aborted,

    // Memory self-test
    output logic        memtest_start,
    input  logic        memtest_running,
    input  logic        memtest_done,
    input  logic [7:0]  memtest_fail
);

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CTRL = 8'h01;
    localparam logic [7:0] ADDR_FORGET = 8'h02;
    localparam logic [7:0] ADDR_LOADING = 8'h03;
    localparam logic [7:0] ADDR_FLOOR = 8'h04;
    localparam logic [7:0] ADDR_STATUS = 8'h05;
    localparam logic [7:0] ADDR_FRAMES = 8'h06;
    localparam logic [7:0] ADDR_ERRORS = 8'h07;
    localparam logic [7:0] ADDR_MEMTEST = 8'h08;
    localparam logic [31:0] ID_VALUE = 32'h4D57_4631;

    logic        request_sync;
    logic        capture_q;
    logic        write_q;
    logic        read_q;
    logic        answer_q;
    logic        armed_q;

    logic        command_clk;
    logic [7:0]  addr_q;
    logic [23:0] wdata_q;

    logic        config_enable;
    logic        config_clk;
    logic        solve_quarter_q;
    logic [7:0]  forget_q;
    logic [23:0] loading_q;
    logic [23:0] floor_q;

    logic        frames_enable;
    logic        frames_clk;
    logic [15:0] frames_done_q;
    logic [15:0] weight_sets_q;

    logic        errors_enable;
    logic        errors_clk;
    logic        errors_clear;
    logic [15:0] dropped_q;
    logic [15:0] aborted_q;

    logic        rdata_clk;
    logic [31:0] read_value;
    logic [31:0] rdata_q;

    // Bring the request over
    mwf_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Capture, perform once, answer
    // The register port's reset clears these flops at a clock edge, through a plain synchronizer, so that
    // a write that it cuts is performed whole or not at all.
    // After a core reset a request is taken only once it has been seen low. The register side learns of
    // a short core reset late and may still hold the request of the transfer that the reset abandoned.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            answer_q <= 1'b0;
            armed_q <= 1'b0;
        end else if (!host_active) begin
            capture_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            answer_q <= 1'b0;
        end else begin
            armed_q <= armed_q | ~request_sync;
            capture_q <= request_sync & armed_q & ~capture_q & ~write_q & ~read_q & ~answer_q;
            write_q <= capture_q & command_we;
            read_q <= capture_q & ~command_we;
            if (write_q || read_q) begin
                answer_q <= 1'b1;
            end else if (!request_sync) begin
                answer_q <= 1'b0;
            end
        end
    end

    // Copy the held command into the core
    mwf_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (capture_q),
        .scan_en   (scan_en),
        .clk_gated (command_clk)
    );

    always_ff @(posedge command_clk) begin
        addr_q <= command_addr;
        wdata_q <= command_wdata;
    end

    // Write the configuration
    // A simulator applies an asynchronous reset only on an edge, and a reset that is low
    // from power-up gives none, so each gate in front of reset flops opens during reset.
    assign config_enable = write_q | ~rst_n;

    mwf_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_enable),
        .scan_en   (scan_en),
        .clk_gated (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_quarter_q <= 1'b0;
            forget_q <= 8'h53;
            loading_q <= 24'h000010;
            floor_q <= 24'h000100;
        end else begin
            case (addr_q)
                ADDR_CTRL: solve_quarter_q <= wdata_q[0];
                ADDR_FORGET: forget_q <= wdata_q[7:0];
                ADDR_LOADING: loading_q <= wdata_q[23:0];
                ADDR_FLOOR: floor_q <= wdata_q[23:0];
                default: ;
            endcase
        end
    end

    // Count frames and weight sets
    assign frames_enable = frame_done | weights_done | ~rst_n;

    mwf_clock_gate u_frames_gate (
        .clk       (clk),
        .enable    (frames_enable),
        .scan_en   (scan_en),
        .clk_gated (frames_clk)
    );

    always_ff @(posedge frames_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_done_q <= 16'd0;
            weight_sets_q <= 16'd0;
        end else begin
            frames_done_q <= frames_done_q + {15'd0, frame_done};
            weight_sets_q <= weight_sets_q + {15'd0, weights_done};
        end
    end

    // Count errors, cleared by any write
    // An event in the cycle of the clearing write is kept as the first count.
    assign errors_clear = write_q & (addr_q == ADDR_ERRORS);
    assign errors_enable = beat_dropped | frame_aborted | write_q | ~rst_n;

    mwf_clock_gate u_errors_gate (
        .clk       (clk),
        .enable    (errors_enable),
        .scan_en   (scan_en),
        .clk_gated (errors_clk)
    );

    always_ff @(posedge errors_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_q <= 16'd0;
            aborted_q <= 16'd0;
        end else if (errors_clear) begin
            dropped_q <= {15'd0, beat_dropped};
            aborted_q <= {15'd0, frame_aborted};
        end else begin
            if (beat_dropped && dropped_q != 16'hFFFF) begin
                dropped_q <= dropped_q + 16'd1;
            end
            if (frame_aborted && aborted_q != 16'hFFFF) begin
                aborted_q <= aborted_q + 16'd1;
            end
        end
    end

    // Start the memory self-test
    assign memtest_start = write_q & (addr_q == ADDR_MEMTEST) & wdata_q[0];

    // Select the read value
    always_comb begin
        case (addr_q)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_CTRL: read_value = {31'd0, solve_quarter_q};
            ADDR_FORGET: read_value = {24'd0, forget_q};
            ADDR_LOADING: read_value = {8'd0, loading_q};
            ADDR_FLOOR: read_value = {8'd0, floor_q};
            ADDR_STATUS: read_value = {26'd0, weights_pending, buffer_full, clearing, solving, busy};
            ADDR_FRAMES: read_value = {weight_sets_q, frames_done_q};
            ADDR_ERRORS: read_value = {aborted_q, dropped_q};
            ADDR_MEMTEST: read_value = {16'd0, memtest_fail, 5'd0, |memtest_fail, memtest_done, memtest_running};
            default: read_value = 32'd0;
        endcase
    end

    // Load the read data for the host side
    mwf_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (read_q),
        .scan_en   (scan_en),
        .clk_gated (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rdata_q <= read_value;
    end

    assign answer = answer_q;
    assign answer_rdata = rdata_q;

    assign cfg_solve_quarter = solve_quarter_q;
    assign cfg_kyy = forget_q[3:0];
    assign cfg_knn = forget_q[7:4];
    assign cfg_loading = loading_q;
    assign cfg_floor = floor_q;

endmodule
