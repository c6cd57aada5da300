// Solver multiply-accumulate lane

module mwf_solver_lane (
    input  logic        clk,
    input  logic        scan_en,

    // Operand registers
    input  logic        operand_load,
    input  logic [23:0] x_next,
    input  logic [23:0] y_next,
    output logic [23:0] y,

    // Multiplier stages
    input  logic        partial_enable,
    input  logic        sum_enable,

    // Accumulator
    input  logic        acc_enable,
    input  logic        acc_first,
    input  logic [47:0] acc_init,
    input  logic        acc_add,
    input  logic        acc_subtract,
    output logic [47:0] acc,

    // Rounding
    input  logic [4:0]  round_shift,
    input  logic        round_truncate,
    output logic [23:0] shifted,
    output logic        above_one,
    output logic [23:0] result
);

    logic        operand_clk;
    logic [23:0] x;
    logic [47:0] product;

    // Hold the operands while the multiplier is idle
    mwf_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (operand_load),
        .scan_en   (scan_en),
        .clk_gated (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        x <= x_next;
        y <= y_next;
    end

    mwf_solver_mult u_mult (
        .clk            (clk),
        .scan_en        (scan_en),
        .partial_enable (partial_enable),
        .sum_enable     (sum_enable),
        .a              (x),
        .b              (y),
        .product        (product)
    );

    mwf_sat_acc u_acc (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (acc_enable),
        .first    (acc_first),
        .init     (acc_init),
        .add      (acc_add),
        .subtract (acc_subtract),
        .product  (product),
        .sum      (acc)
    );

    mwf_solver_round u_round (
        .value     (acc),
        .shift     (round_shift),
        .truncate  (round_truncate),
        .shifted   (shifted),
        .above_one (above_one),
        .result    (result)
    );

endmodule
