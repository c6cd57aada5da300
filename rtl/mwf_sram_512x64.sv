// Covariance and weight memory

module mwf_sram_512x64 #(
    parameter int TEST_STAGE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,

    // Self-test
    input  logic        test_clk,
    input  logic        test_start,
    input  logic        test_select,
    input  logic        test_enable,
    input  logic        test_write,
    input  logic [8:0]  test_addr,
    input  logic        test_value,
    input  logic        test_background,
    output logic        test_fail
);

    logic        select;
    logic        access;
    logic        access_write;
    logic [8:0]  address;
    logic        value;
    logic        background;
    logic        pattern_even;
    logic        pattern_odd;

    logic        macro_enable;
    logic        macro_write;
    logic [8:0]  macro_addr;
    logic [63:0] macro_wdata;

    logic        read_q;
    logic        capture_clk;
    logic [63:0] macro_rdata;
    logic [63:0] rdata_q;

    logic        check1_q;
    logic        even1_q;
    logic        odd1_q;
    logic        check2_q;
    logic        even2_q;
    logic        odd2_q;
    logic [63:0] expected;
    logic        mismatch;
    logic        fail_q;

    // Register the test access once more near a distant macro
    if (TEST_STAGE != 0) begin : g_stage
        logic       select_q;
        logic       access_q;
        logic       write_q;
        logic [8:0] addr_q;
        logic       value_q;
        logic       background_q;

        always_ff @(posedge test_clk or negedge rst_n) begin
            if (!rst_n) begin
                select_q <= 1'b0;
                access_q <= 1'b0;
                write_q <= 1'b0;
                addr_q <= 9'd0;
                value_q <= 1'b0;
                background_q <= 1'b0;
            end else begin
                select_q <= test_select;
                access_q <= test_enable;
                write_q <= test_write;
                addr_q <= test_addr;
                value_q <= test_value;
                background_q <= test_background;
            end
        end

        assign select = select_q;
        assign access = access_q;
        assign access_write = write_q;
        assign address = addr_q;
        assign value = value_q;
        assign background = background_q;
    end else begin : g_direct
        assign select = test_select;
        assign access = test_enable;
        assign access_write = test_write;
        assign address = test_addr;
        assign value = test_value;
        assign background = test_background;
    end

    // Build the test word, alternating bits on the checkerboard background
    assign pattern_even = value ^ (background & address[0]);
    assign pattern_odd = value ^ (background & ~address[0]);

    // Put the test access in front of the function
    assign macro_enable = select ? access : enable;
    assign macro_write = select ? access_write : write;
    assign macro_addr = select ? address : addr;
    assign macro_wdata = select ? {32{pattern_odd, pattern_even}} : wdata;

    // Macro with the test port held off
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_enable & macro_write),
        .A_REN       (macro_enable & ~macro_write),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({9{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    // Mark the cycle after a read
    always_ff @(posedge clk) begin
        read_q <= macro_enable & ~macro_write;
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

    // Carry the expected word beside the read, up to the captured data
    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            check1_q <= 1'b0;
            even1_q <= 1'b0;
            odd1_q <= 1'b0;
            check2_q <= 1'b0;
            even2_q <= 1'b0;
            odd2_q <= 1'b0;
        end else begin
            check1_q <= select & macro_enable & ~macro_write;
            even1_q <= pattern_even;
            odd1_q <= pattern_odd;
            check2_q <= check1_q;
            even2_q <= even1_q;
            odd2_q <= odd1_q;
        end
    end

    // Compare the captured word and keep the first miss
    assign expected = {32{odd2_q, even2_q}};
    assign mismatch = check2_q & (rdata_q != expected);

    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (test_start) begin
            fail_q <= 1'b0;
        end else if (mismatch) begin
            fail_q <= 1'b1;
        end
    end

    assign test_fail = fail_q;

endmodule
