// Covariance update lane

module mwf_update_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  shift,

    // Slot issue, in the cycle of the first sample read
    input  logic        issue,
    input  logic [2:0]  issue_slot,
    input  logic [5:0]  issue_bin,

    // Samples, two cycles after their reads
    input  logic [31:0] sample_rdata,

    // Covariance bank
    output logic        bank_enable,
    output logic        bank_write,
    output logic [8:0]  bank_addr,
    output logic [63:0] bank_wdata,
    input  logic [63:0] bank_rdata
);

    localparam logic [1:0] CROSS = 2'd0;
    localparam logic [1:0] SQUARE_FIRST = 2'd1;
    localparam logic [1:0] SQUARE_SECOND = 2'd2;

    logic               slot_active;
    logic [1:0]         slot_mode;
    logic [2:0]         slot_entry;

    logic [6:1]         valid_q;
    logic [1:0]         mode1_q;
    logic [1:0]         mode2_q;
    logic [8:0]         addr_q [1:6];
    logic               load_first_q;
    logic               load_second_q;

    logic               bank_enable_d;
    logic               bank_write_d;
    logic [8:0]         bank_addr_d;
    logic               bank_enable_q;
    logic               bank_write_q;
    logic [8:0]         bank_addr_q;

    logic               first_clk;
    logic               second_clk;
    logic               multiply_clk;
    logic               sum_clk;
    logic               final_clk;

    logic signed [15:0] first_re_q;
    logic signed [15:0] first_im_q;
    logic signed [15:0] second_re_q;
    logic signed [15:0] second_im_q;
    logic signed [23:0] part_q [8];
    logic signed [31:0] old_re_q;
    logic signed [31:0] old_im_q;

    logic signed [33:0] round_bit;
    logic signed [33:0] delta_re_q;
    logic signed [33:0] delta_im_q;

    logic signed [33:0] step_re;
    logic signed [33:0] step_im;
    logic signed [34:0] sum_re;
    logic signed [34:0] sum_im;
    logic signed [31:0] result_re_q;
    logic signed [31:0] result_im_q;

    logic               flight_valid [8];
    logic [8:0]         flight_addr [8];

    // Map the slot to this lane's entry
    always_comb begin
        slot_active = 1'b1;
        slot_mode = CROSS;
        slot_entry = issue_slot;
        if (LANE == 0) begin
            case (issue_slot)
                3'd3: slot_mode = SQUARE_FIRST;
                3'd5: slot_active = 1'b0;
                default: slot_mode = CROSS;
            endcase
        end else begin
            case (issue_slot)
                3'd0: slot_mode = SQUARE_FIRST;
                3'd1: slot_mode = SQUARE_SECOND;
                3'd2: slot_mode = SQUARE_SECOND;
                3'd4: slot_active = 1'b0;
                3'd5: slot_entry = 3'd4;
                default: slot_mode = CROSS;
            endcase
        end
    end

    // Carry each entry down the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
            mode1_q <= CROSS;
            mode2_q <= CROSS;
            for (int d = 1; d <= 6; d++) begin
                addr_q[d] <= 9'd0;
            end
            load_first_q <= 1'b0;
            load_second_q <= 1'b0;
        end else begin
            valid_q <= {valid_q[5:1], issue & slot_active};
            mode1_q <= slot_mode;
            mode2_q <= mode1_q;
            addr_q[1] <= {issue_bin, slot_entry};
            for (int d = 2; d <= 6; d++) begin
                addr_q[d] <= addr_q[d - 1];
            end
            load_first_q <= (valid_q[1] & (mode1_q != SQUARE_SECOND)) | (valid_q[2] & (mode2_q == SQUARE_SECOND));
            load_second_q <= (valid_q[1] & (mode1_q == SQUARE_FIRST)) | (valid_q[2] & (mode2_q != SQUARE_FIRST));
        end
    end

    // Read the entry on even cycles, write it back on odd ones
    always_comb begin
        bank_enable_d = valid_q[1] | valid_q[6];
        bank_write_d = valid_q[6];
        bank_addr_d = valid_q[6] ? addr_q[6] : addr_q[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable_q <= 1'b0;
            bank_write_q <= 1'b0;
            bank_addr_q <= 9'd0;
        end else begin
            bank_enable_q <= bank_enable_d;
            bank_write_q <= bank_write_d;
            bank_addr_q <= bank_addr_d;
        end
    end

    // Load the multiplier operands
    mwf_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (load_first_q),
        .scan_en   (scan_en),
        .clk_gated (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_re_q <= sample_rdata[15:0];
        first_im_q <= sample_rdata[31:16];
    end

    mwf_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (load_second_q),
        .scan_en   (scan_en),
        .clk_gated (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_re_q <= sample_rdata[15:0];
        second_im_q <= sample_rdata[31:16];
    end

    // Multiply in halves and take the stored entry
    // Each 16x16 product is split at bit 8 of its second operand, so that a multiply stage
    // holds a 16x8 array and the halves meet in the next stage's adder.
    mwf_clock_gate u_multiply_gate (
        .clk       (clk),
        .enable    (valid_q[4]),
        .scan_en   (scan_en),
        .clk_gated (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        part_q[0] <= first_re_q * $signed(second_re_q[15:8]);
        part_q[1] <= first_re_q * $signed({1'b0, second_re_q[7:0]});
        part_q[2] <= first_im_q * $signed(second_im_q[15:8]);
        part_q[3] <= first_im_q * $signed({1'b0, second_im_q[7:0]});
        part_q[4] <= first_im_q * $signed(second_re_q[15:8]);
        part_q[5] <= first_im_q * $signed({1'b0, second_re_q[7:0]});
        part_q[6] <= first_re_q * $signed(second_im_q[15:8]);
        part_q[7] <= first_re_q * $signed({1'b0, second_im_q[7:0]});
        old_re_q <= bank_rdata[31:0];
        old_im_q <= bank_rdata[63:32];
    end

    // Form P - R plus the rounding bit
    assign round_bit = (shift == 4'd0) ? 34'sd0 : (34'sd1 <<< (shift - 4'd1));

    mwf_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (valid_q[5]),
        .scan_en   (scan_en),
        .clk_gated (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        delta_re_q <= (34'(part_q[0]) <<< 8) + 34'(part_q[1]) + (34'(part_q[2]) <<< 8) + 34'(part_q[3]) - 34'(old_re_q) + round_bit;
        delta_im_q <= (34'(part_q[4]) <<< 8) + 34'(part_q[5]) - (34'(part_q[6]) <<< 8) - 34'(part_q[7]) - 34'(old_im_q) + round_bit;
    end

    // Shift, add the stored entry and saturate
    // The stored entry is still in its register here, since entries arrive two cycles apart.
    assign step_re = delta_re_q >>> shift;
    assign step_im = delta_im_q >>> shift;
    assign sum_re = 35'(old_re_q) + 35'(step_re);
    assign sum_im = 35'(old_im_q) + 35'(step_im);

    mwf_clock_gate u_final_gate (
        .clk       (clk),
        .enable    (valid_q[6]),
        .scan_en   (scan_en),
        .clk_gated (final_clk)
    );

    always_ff @(posedge final_clk) begin
        result_re_q <= saturate(sum_re);
        result_im_q <= saturate(sum_im);
    end

    assign bank_enable = bank_enable_q;
    assign bank_write = bank_write_q;
    assign bank_addr = bank_addr_q;
    assign bank_wdata = {result_im_q, result_re_q};

    // List the entries between sample read and write-back
    always_comb begin
        flight_valid[0] = issue & slot_active;
        flight_addr[0] = {issue_bin, slot_entry};
        for (int d = 1; d <= 6; d++) begin
            flight_valid[d] = valid_q[d];
            flight_addr[d] = addr_q[d];
        end
        flight_valid[7] = bank_enable_q & bank_write_q;
        flight_addr[7] = bank_addr_q;
    end

    // Check the read-modify-write window
    // An entry issued with its first sample read reaches stage 6 six cycles later and must
    // then be set up for its write, so the write-back lands at the eighth edge at the latest.
    always_ff @(posedge clk) begin
        if (valid_q[6]) begin
            assert (bank_write_d && bank_addr_d == addr_q[6]);
        end
        for (int i = 0; i < 7; i++) begin
            for (int j = i + 1; j < 8; j++) begin
                if (flight_valid[i] && flight_valid[j]) begin
                    assert (flight_addr[i] != flight_addr[j]);
                end
            end
        end
    end

    function automatic logic signed [31:0] saturate(input logic signed [34:0] value);
        if (value[34:31] != {4{value[34]}}) begin
            return value[34] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
        end
        return value[31:0];
    endfunction

endmodule
