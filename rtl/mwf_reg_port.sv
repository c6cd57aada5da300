// Register port, host side

module mwf_reg_port (
    input  logic        clk_reg,
    input  logic        rst_n,
    input  logic        core_active,
    input  logic        scan_en,

    // Host handshake
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Core crossing
    output logic        request,
    output logic        command_we,
    output logic [7:0]  command_addr,
    output logic [23:0] command_wdata,
    input  logic        answer,
    input  logic [31:0] answer_rdata
);

    logic        req_q;
    logic        request_q;
    logic        ack_q;
    logic        answer_sync;
    logic        start;
    logic        finish;
    logic        command_clk;
    logic        command_we_q;
    logic [7:0]  command_addr_q;
    logic [23:0] command_wdata_q;
    logic        rdata_clk;
    logic [31:0] rdata_q;

    // Bring the core's answer over
    mwf_sync u_answer_sync (
        .clk   (clk_reg),
        .rst_n (rst_n),
        .d     (answer),
        .q     (answer_sync)
    );

    // Start on a request level, finish on the answer
    assign start = req_q & ~request_q & ~ack_q & ~answer_sync;
    assign finish = request_q & answer_sync;

    // Hold the handshake while either domain is in reset
    // The core reset arrives as a synchronized level and clears these flops at an edge, so reg_ack
    // never changes between edges of clk_reg.
    always_ff @(posedge clk_reg or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            request_q <= 1'b0;
            ack_q <= 1'b0;
        end else if (!core_active) begin
            req_q <= 1'b0;
            request_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            req_q <= reg_req;
            if (start) begin
                request_q <= 1'b1;
            end
            if (finish) begin
                request_q <= 1'b0;
                ack_q <= 1'b1;
            end
            if (ack_q && !req_q) begin
                ack_q <= 1'b0;
            end
        end
    end

    // Load the command at the start
    // These registers have no reset, so a reset during a transfer never alters a command
    // that the other side may still be reading.
    mwf_clock_gate u_command_gate (
        .clk       (clk_reg),
        .enable    (start),
        .scan_en   (scan_en),
        .clk_gated (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_we_q <= reg_we;
        command_addr_q <= reg_addr;
        command_wdata_q <= reg_wdata[23:0];
    end

    // Load the read data with the answer
    mwf_clock_gate u_rdata_gate (
        .clk       (clk_reg),
        .enable    (finish),
        .scan_en   (scan_en),
        .clk_gated (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rdata_q <= answer_rdata;
    end

    assign request = request_q;
    assign command_we = command_we_q;
    assign command_addr = command_addr_q;
    assign command_wdata = command_wdata_q;
    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;

endmodule
