// 48-bit saturating accumulator

module mwf_sat_acc (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        first,
    input  logic [47:0] init,
    input  logic        add,
    input  logic        subtract,
    input  logic [47:0] product,
    output logic [47:0] sum
);

    logic        acc_clk;
    logic [47:0] base;
    logic [47:0] operand;
    logic        carry;
    logic [48:0] total;
    logic [47:0] sum_next;

    mwf_clock_gate u_acc_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .clk_gated (acc_clk)
    );

    // Select the start value and the signed product
    assign base    = first ? init : sum;
    assign operand = add ? (product ^ {48{subtract}}) : 48'd0;
    assign carry   = add & subtract;

    // Add and clamp to 48 bits
    assign total = {base[47], base} + {operand[47], operand} + {48'd0, carry};

    always_comb begin
        if (total[48] != total[47]) begin
            sum_next = total[48] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
        end else begin
            sum_next = total[47:0];
        end
    end

    always_ff @(posedge acc_clk) begin
        sum <= sum_next;
    end

endmodule
