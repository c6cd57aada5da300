// Solver rounding and saturation

module mwf_solver_round (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic [47:0] value,
    input  logic [4:0]  shift,
    input  logic        truncate,
    output logic [23:0] shifted,
    output logic        above_one,
    output logic [23:0] result
);

    logic        round_clk;
    logic [47:0] shifted_full;
    logic        round_bit_next;
    logic        in_range;
    logic        over_next;
    logic        under_next;
    logic        above_one_next;
    logic        round_bit_q;
    logic        over_q;
    logic        under_q;
    logic [23:0] incremented;

    mwf_clock_gate u_round_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .clk_gated (round_clk)
    );

    // Shift right and pick the rounding bit
    assign shifted_full = $signed(value) >>> shift;

    always_comb begin
        round_bit_next = 1'b0;
        if (shift != 5'd0 && !truncate) begin
            round_bit_next = value[{1'b0, shift} - 6'd1];
        end
    end

    // Classify the shifted value against the 24-bit range
    assign in_range   = (shifted_full[47:23] == {25{shifted_full[47]}});
    assign over_next  = !in_range && !shifted_full[47];
    assign under_next = !in_range && shifted_full[47];

    // Flag values above 2^22 for the gain step
    assign above_one_next = !shifted_full[47]
                          && ((shifted_full[46:23] != 24'd0)
                              || (shifted_full[22] && (shifted_full[21:0] != 22'd0)));

    always_ff @(posedge round_clk) begin
        shifted     <= shifted_full[23:0];
        round_bit_q <= round_bit_next;
        over_q      <= over_next;
        under_q     <= under_next;
        above_one   <= above_one_next;
    end

    // Round half up and saturate
    assign incremented = shifted + {23'd0, round_bit_q};

    always_comb begin
        if (under_q) begin
            result = 24'h800000;
        end else if (over_q) begin
            result = 24'h7FFFFF;
        end else if (round_bit_q && shifted == 24'h7FFFFF) begin
            result = 24'h7FFFFF;
        end else begin
            result = incremented;
        end
    end

endmodule
