// Pipelined 24x24 multiplier

module mwf_solver_mult #(
    parameter bit SIGNED = 1'b1
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        partial_enable,
    input  logic        sum_enable,
    input  logic [23:0] a,
    input  logic [23:0] b,
    output logic [47:0] product
);

    logic        partial_clk;
    logic        sum_clk;
    logic [36:0] low_next;
    logic [35:0] high_next;
    logic [36:0] low_q;
    logic [35:0] high_q;
    logic [47:0] high_shifted;
    logic [47:0] low_extended;

    mwf_clock_gate u_partial_gate (
        .clk       (clk),
        .enable    (partial_enable),
        .scan_en   (scan_en),
        .clk_gated (partial_clk)
    );

    mwf_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (sum_enable),
        .scan_en   (scan_en),
        .clk_gated (sum_clk)
    );

    // Form the two 24x12 partial products
    // The low half of b is always unsigned; the high half carries the sign in signed mode.
    always_comb begin
        if (SIGNED) begin
            low_next  = 37'($signed(a) * $signed({1'b0, b[11:0]}));
            high_next = 36'($signed(a) * $signed(b[23:12]));
        end else begin
            low_next  = 37'({1'b0, a} * {1'b0, b[11:0]});
            high_next = 36'({1'b0, a} * {1'b0, b[23:12]});
        end
    end

    always_ff @(posedge partial_clk) begin
        low_q  <= low_next;
        high_q <= high_next;
    end

    // Add the partial products
    assign low_extended = {{11{low_q[36]}}, low_q};
    assign high_shifted = {high_q, 12'd0};

    always_ff @(posedge sum_clk) begin
        product <= low_extended + high_shifted;
    end

endmodule
