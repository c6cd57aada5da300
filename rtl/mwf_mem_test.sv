// Memory self-test controller

module mwf_mem_test (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    // Register file
    input  logic       start,
    output logic       running,
    output logic       done,
    output logic [7:0] mem_fail,

    // Function
    output logic       test_start,
    output logic       hold,

    // Wrappers
    output logic       test_clk,
    output logic       test_select,
    output logic       test_enable,
    output logic       test_write,
    output logic [8:0] test_addr,
    output logic       test_value,
    output logic       test_background,
    input  logic [7:0] test_fail
);

    localparam logic [1:0] WAIT_LAST = 2'd2;
    localparam logic [1:0] DRAIN_SELECT = 2'd1;
    localparam logic [1:0] DRAIN_LAST = 2'd2;

    logic       test_enable_gate;

    logic       running_q;
    logic       done_q;
    logic       hold_q;
    logic       drain_q;
    logic [1:0] count_q;
    logic [2:0] element_q;
    logic       select_q;
    logic       access_q;
    logic       write_q;
    logic [8:0] addr_q;
    logic       value_q;
    logic       background_q;

    logic       paired;
    logic       descending;
    logic       step_address;
    logic       element_end;
    logic       element_last;
    logic       march_last;
    logic [2:0] element_next;
    logic [8:0] addr_next;
    logic       paired_next;
    logic       write_next;
    logic       value_next;

    // Take a start only while idle
    assign test_start = start & ~running_q;

    // Run the test clock from the start to the result
    // A simulator applies an asynchronous reset only on an edge, and a reset that is low
    // from power-up gives none, so the gate opens during reset.
    assign test_enable_gate = running_q | test_start | ~rst_n;

    mwf_clock_gate u_test_gate (
        .clk       (clk),
        .enable    (test_enable_gate),
        .scan_en   (scan_en),
        .clk_gated (test_clk)
    );

    // Step through the March elements
    // Elements 1 to 4 read and then write each address. Elements 3 and 4 sweep down.
    assign paired = (element_q != 3'd0) & (element_q != 3'd5);
    assign descending = (element_q == 3'd3) | (element_q == 3'd4);
    assign step_address = ~paired | write_q;
    assign element_end = descending ? (addr_q == 9'd0) : (addr_q == 9'd511);
    assign element_last = step_address & element_end;
    assign march_last = element_last & (element_q == 3'd5) & background_q;

    always_comb begin
        element_next = element_q;
        addr_next = addr_q;
        if (element_last) begin
            element_next = (element_q == 3'd5) ? 3'd0 : element_q + 3'd1;
            addr_next = ((element_next == 3'd3) || (element_next == 3'd4)) ? 9'd511 : 9'd0;
        end else if (step_address) begin
            addr_next = descending ? addr_q - 9'd1 : addr_q + 9'd1;
        end
    end

    // Pick the next access
    // A read carries the value it expects. Element 0 writes 0 and element 5 reads 0.
    assign paired_next = (element_next != 3'd0) & (element_next != 3'd5);
    assign write_next = step_address ? (element_next == 3'd0) : 1'b1;
    assign value_next = step_address ? (paired_next & ~element_next[0]) : element_q[0];

    // Wait, sweep, drain
    // The wait lets a weight read taken before the start leave the bank first. The drain keeps the
    // select on until the distant wrappers have captured their last read, and the result is given
    // at the edge of their last compare.
    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            done_q <= 1'b0;
            hold_q <= 1'b0;
            drain_q <= 1'b0;
            count_q <= 2'd0;
            element_q <= 3'd0;
            select_q <= 1'b0;
            access_q <= 1'b0;
            write_q <= 1'b0;
            addr_q <= 9'd0;
            value_q <= 1'b0;
            background_q <= 1'b0;
        end else if (test_start) begin
            running_q <= 1'b1;
            done_q <= 1'b0;
            hold_q <= 1'b1;
            drain_q <= 1'b0;
            count_q <= 2'd0;
            element_q <= 3'd0;
            select_q <= 1'b1;
            access_q <= 1'b0;
            write_q <= 1'b1;
            addr_q <= 9'd0;
            value_q <= 1'b0;
            background_q <= 1'b0;
        end else if (access_q) begin
            element_q <= element_next;
            write_q <= write_next;
            addr_q <= addr_next;
            value_q <= value_next;
            if (element_last && element_q == 3'd5) begin
                background_q <= 1'b1;
            end
            if (march_last) begin
                access_q <= 1'b0;
                drain_q <= 1'b1;
                count_q <= 2'd0;
            end
        end else if (drain_q) begin
            count_q <= count_q + 2'd1;
            if (count_q == DRAIN_SELECT) begin
                select_q <= 1'b0;
            end
            if (count_q == DRAIN_LAST) begin
                running_q <= 1'b0;
                done_q <= 1'b1;
                drain_q <= 1'b0;
            end
        end else if (running_q) begin
            count_q <= count_q + 2'd1;
            if (count_q == WAIT_LAST) begin
                access_q <= 1'b1;
            end
        end
    end

    assign running = running_q;
    assign done = done_q;
    assign mem_fail = test_fail;
    assign hold = hold_q;

    assign test_select = select_q;
    assign test_enable = access_q;
    assign test_write = write_q;
    assign test_addr = addr_q;
    assign test_value = value_q;
    assign test_background = background_q;

endmodule
