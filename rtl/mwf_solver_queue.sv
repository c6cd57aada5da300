// Solver scale queue

module mwf_solver_queue #(
    parameter int WIDTH = 12,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             empty,
    output logic             full,
    output logic [WIDTH-1:0] head
);

    localparam int POINTER = $clog2(DEPTH);

    logic [WIDTH-1:0]   slot_q [DEPTH];
    logic [POINTER-1:0] read_q;
    logic [POINTER-1:0] write_q;
    logic [POINTER:0]   count_q;

    assign empty = (count_q == '0);
    assign full  = (count_q == (POINTER + 1)'(DEPTH));
    assign head  = slot_q[read_q];

    // Store pushed descriptors
    always_ff @(posedge clk) begin
        if (push) begin
            slot_q[write_q] <= push_data;
        end
    end

    // Move the pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q  <= '0;
            write_q <= '0;
            count_q <= '0;
        end else if (clear) begin
            read_q  <= '0;
            write_q <= '0;
            count_q <= '0;
        end else begin
            if (push) begin
                write_q <= write_q + 1'b1;
            end
            if (pop) begin
                read_q <= read_q + 1'b1;
            end
            if (push && !pop) begin
                count_q <= count_q + 1'b1;
            end else if (pop && !push) begin
                count_q <= count_q - 1'b1;
            end
        end
    end

endmodule
