// Covariance update unit

module mwf_update (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Frame control
    input  logic        start,
    input  logic [3:0]  shift,
    output logic        done,

    // Sample buffer reads
    output logic        sample_read,
    output logic [7:0]  sample_addr,
    input  logic [31:0] sample_rdata,

    // Lane 0 bank
    output logic        lane0_enable,
    output logic        lane0_write,
    output logic [8:0]  lane0_addr,
    output logic [63:0] lane0_wdata,
    input  logic [63:0] lane0_rdata,

    // Lane 1 bank
    output logic        lane1_enable,
    output logic        lane1_write,
    output logic [8:0]  lane1_addr,
    output logic [63:0] lane1_wdata,
    input  logic [63:0] lane1_rdata
);

    logic       running_q;
    logic [5:0] bin_q;
    logic [3:0] phase_q;
    logic       draining_q;
    logic [2:0] drain_q;
    logic       done_q;

    logic       sample_read_q;
    logic [7:0] sample_addr_q;
    logic       issue_q;
    logic [2:0] issue_slot_q;
    logic [5:0] issue_bin_q;

    logic [2:0] slot;
    logic [1:0] mic;

    // Pick the microphone of each read
    // Slots read the pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), first sample on the even phase.
    assign slot = phase_q[3:1];

    always_comb begin
        case (slot)
            3'd0: mic = phase_q[0] ? 2'd1 : 2'd0;
            3'd1: mic = phase_q[0] ? 2'd2 : 2'd0;
            3'd2: mic = phase_q[0] ? 2'd3 : 2'd0;
            3'd3: mic = phase_q[0] ? 2'd2 : 2'd1;
            3'd4: mic = phase_q[0] ? 2'd3 : 2'd1;
            default: mic = phase_q[0] ? 2'd3 : 2'd2;
        endcase
    end

    // Step through 64 bins of 12 cycles, then drain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            bin_q <= 6'd0;
            phase_q <= 4'd0;
            draining_q <= 1'b0;
            drain_q <= 3'd0;
            done_q <= 1'b0;
        end else begin
            done_q <= 1'b0;
            if (start) begin
                running_q <= 1'b1;
                bin_q <= 6'd0;
                phase_q <= 4'd0;
            end else if (running_q) begin
                if (phase_q == 4'd11) begin
                    phase_q <= 4'd0;
                    bin_q <= bin_q + 6'd1;
                    if (bin_q == 6'd63) begin
                        running_q <= 1'b0;
                        draining_q <= 1'b1;
                        drain_q <= 3'd0;
                    end
                end else begin
                    phase_q <= phase_q + 4'd1;
                end
            end
            if (draining_q) begin
                drain_q <= drain_q + 3'd1;
                if (drain_q == 3'd6) begin
                    draining_q <= 1'b0;
                    done_q <= 1'b1;
                end
            end
        end
    end

    // Drive the sample reads and issue the slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_read_q <= 1'b0;
            sample_addr_q <= 8'd0;
            issue_q <= 1'b0;
            issue_slot_q <= 3'd0;
            issue_bin_q <= 6'd0;
        end else begin
            sample_read_q <= running_q;
            sample_addr_q <= {bin_q, mic};
            issue_q <= running_q & ~phase_q[0];
            issue_slot_q <= slot;
            issue_bin_q <= bin_q;
        end
    end

    assign sample_read = sample_read_q;
    assign sample_addr = sample_addr_q;
    assign done = done_q;

    // Update lanes
    mwf_update_lane #(
        .LANE (0)
    ) u_lane0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .shift        (shift),
        .issue        (issue_q),
        .issue_slot   (issue_slot_q),
        .issue_bin    (issue_bin_q),
        .sample_rdata (sample_rdata),
        .bank_enable  (lane0_enable),
        .bank_write   (lane0_write),
        .bank_addr    (lane0_addr),
        .bank_wdata   (lane0_wdata),
        .bank_rdata   (lane0_rdata)
    );

    mwf_update_lane #(
        .LANE (1)
    ) u_lane1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .shift        (shift),
        .issue        (issue_q),
        .issue_slot   (issue_slot_q),
        .issue_bin    (issue_bin_q),
        .sample_rdata (sample_rdata),
        .bank_enable  (lane1_enable),
        .bank_write   (lane1_write),
        .bank_addr    (lane1_addr),
        .bank_wdata   (lane1_wdata),
        .bank_rdata   (lane1_rdata)
    );

endmodule
