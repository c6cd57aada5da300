// Sample buffer memory

module mwf_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic        read_q;
    logic        capture_clk;
    logic [31:0] macro_rdata;
    logic [31:0] rdata_q;

    // Macro with the test port held off
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_rdata),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}})
    );

    // Mark the cycle after a read
    always_ff @(posedge clk) begin
        read_q <= enable & ~write;
    end

    // Capture read data at the pins
    mwf_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_q),
        .scan_en   (scan_en),
        .clk_gated (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rdata_q <= macro_rdata;
    end

    assign rdata = rdata_q;

endmodule
