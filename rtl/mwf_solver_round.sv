// Solver rounding and saturation

module mwf_solver_round (
    input  logic [47:0] value,
    input  logic [4:0]  shift,
    input  logic        truncate,
    output logic [23:0] shifted,
    output logic        above_one,
    output logic [23:0] result
);

    logic [47:0] shifted_full;
    logic        round_bit;
    logic        in_range;
    logic [23:0] incremented;

    // Shift right and pick the rounding bit
    assign shifted_full = $signed(value) >>> shift;
    assign shifted      = shifted_full[23:0];

    always_comb begin
        round_bit = 1'b0;
        if (shift != 5'd0 && !truncate) begin
            round_bit = value[{1'b0, 5'(shift - 5'd1)}];
        end
    end

    // Flag values above 2^22 for the gain step
    assign above_one = !shifted_full[47]
                     && ((shifted_full[46:23] != 24'd0)
                         || (shifted_full[22] && (shifted_full[21:0] != 22'd0)));

    // Round half up and saturate to 24 bits
    assign in_range    = (shifted_full[47:23] == {25{shifted_full[47]}});
    assign incremented = shifted + {23'd0, round_bit};

    always_comb begin
        if (!in_range) begin
            result = shifted_full[47] ? 24'h800000 : 24'h7FFFFF;
        end else if (round_bit && shifted == 24'h7FFFFF) begin
            result = 24'h7FFFFF;
        end else begin
            result = incremented;
        end
    end

endmodule
