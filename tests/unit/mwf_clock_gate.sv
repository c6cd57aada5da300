// Clock gate model for the unit testbench

module mwf_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic clk_gated
);

    logic latched;

    // Latch the enable while the clock is low
    always_latch begin
        if (!clk) begin
            latched = enable || scan_en;
        end
    end

    assign clk_gated = clk && latched;

endmodule
