// Reset synchronizer

module mwf_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic first_q;
    logic second_q;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_q <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q <= 1'b1;
            second_q <= first_q;
        end
    end

    // Hand the pin straight through in test mode
    // The bypass is a cell of its own, so that synthesis can't fold the pin into the functional reset,
    // where the pin would reach the reset tree beside the synchronizer.
    sg13g2_mux2_1 u_bypass (
        .A0 (second_q),
        .A1 (rst_n_in),
        .S  (scan_mode),
        .X  (rst_n_out)
    );

endmodule
