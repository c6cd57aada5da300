// Solver working register file

module mwf_solver_regfile #(
    parameter bit SCALE_PORT = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Operand read ports
    input  logic [5:0]  a_address,
    input  logic        a_imag,
    output logic [23:0] a_data,
    input  logic [5:0]  b_address,
    output logic [47:0] b_data,
    input  logic [5:0]  c_address,
    input  logic        c_imag,
    output logic [23:0] c_data,
    input  logic [2:0]  r_address,
    output logic [23:0] r_data,

    // Result read ports
    input  logic [1:0]  eig_index,
    output logic [47:0] eig_data,
    input  logic [2:0]  push_index,
    output logic [47:0] push_data,

    // Pair results, requested one cycle ahead of the data
    input  logic        main_write_next,
    input  logic [5:0]  main_address_next,
    input  logic [47:0] main_data,

    // Scale lane results, requested one cycle ahead of the data
    input  logic        scale_write_next,
    input  logic [5:0]  scale_address_next,
    input  logic [47:0] scale_data,

    // Start vector, requested one cycle ahead of the data
    input  logic        vector_write_next,
    input  logic [1:0]  vector_index_next,
    input  logic [47:0] vector_data,

    // Real registers
    input  logic [5:0]  root_write,
    input  logic [23:0] root_data,
    input  logic        gain_write_next,
    input  logic [23:0] gain_data
);

    localparam int ENTRIES = 44;
    localparam int VECTOR_BASE = 36;
    localparam int ROOT_VIEW = 44;

    logic [47:0] entry_q [ENTRIES];
    logic [23:0] real_q [7];
    logic        entry_clk [ENTRIES];
    logic        real_clk [7];
    logic        entry_enable [ENTRIES];
    logic        real_enable [7];
    logic        main_write_q;
    logic [5:0]  main_address_q;
    logic        scale_write_q;
    logic [5:0]  scale_address_q;
    logic        vector_write_q;
    logic [1:0]  vector_index_q;
    logic        gain_write_q;
    logic [47:0] view [ENTRIES + 1];

    // Register the write requests: they open the entries' clock gates
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_write_q    <= 1'b0;
            main_address_q  <= 6'd0;
            scale_write_q   <= 1'b0;
            scale_address_q <= 6'd0;
            vector_write_q  <= 1'b0;
            vector_index_q  <= 2'd0;
            gain_write_q    <= 1'b0;
        end else begin
            main_write_q    <= main_write_next;
            main_address_q  <= main_address_next;
            scale_write_q   <= scale_write_next && SCALE_PORT;
            scale_address_q <= scale_address_next;
            vector_write_q  <= vector_write_next;
            vector_index_q  <= vector_index_next;
            gain_write_q    <= gain_write_next;
        end
    end

    // Complex entries, one clock gate each
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic main_hit;
        logic scale_hit;
        logic vector_hit;

        assign main_hit   = main_write_q && (main_address_q == 6'(e));
        assign scale_hit  = scale_write_q && (scale_address_q == 6'(e));
        assign vector_hit = (e >= VECTOR_BASE) && (e < VECTOR_BASE + 4)
                          && vector_write_q && (vector_index_q == 2'(e - VECTOR_BASE));
        assign entry_enable[e] = main_hit || scale_hit || vector_hit;

        mwf_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_enable[e]),
            .scan_en   (scan_en),
            .clk_gated (entry_clk[e])
        );

        logic [47:0] value_q;

        always_ff @(posedge entry_clk[e]) begin
            if (scale_hit) begin
                value_q <= scale_data;
            end else if (vector_hit) begin
                value_q <= vector_data;
            end else begin
                value_q <= main_data;
            end
        end

        assign entry_q[e] = value_q;
    end

    // Real registers: inverse diagonal, norm root, eigenvalue root and gain
    for (genvar r = 0; r < 7; r++) begin : g_real
        if (r < 6) begin : g_root
            assign real_enable[r] = root_write[r];
        end else begin : g_gain
            assign real_enable[r] = gain_write_q;
        end

        mwf_clock_gate u_gate (
            .clk       (clk),
            .enable    (real_enable[r]),
            .scan_en   (scan_en),
            .clk_gated (real_clk[r])
        );

        logic [23:0] value_q;

        always_ff @(posedge real_clk[r]) begin
            value_q <= (r < 6) ? root_data : gain_data;
        end

        assign real_q[r] = value_q;
    end

    // Read view: the entries and the eigenvalue root as a complex value
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            view[e] = entry_q[e];
        end
        view[ROOT_VIEW] = {24'd0, real_q[5]};
    end

    // Operand read ports
    always_comb begin
        logic [47:0] a_word;
        logic [47:0] c_word;

        a_word = (a_address <= 6'(ROOT_VIEW)) ? view[a_address] : 48'd0;
        a_data = a_imag ? a_word[47:24] : a_word[23:0];
        b_data = (b_address <= 6'(ROOT_VIEW)) ? view[b_address] : 48'd0;
        c_word = (SCALE_PORT && c_address < 6'(ENTRIES)) ? entry_q[c_address] : 48'd0;
        c_data = c_imag ? c_word[47:24] : c_word[23:0];
        r_data = (r_address < 3'd7) ? real_q[r_address] : 24'd0;
    end

    // Result read ports
    assign eig_data  = entry_q[6'd10 + {4'd0, eig_index}];
    assign push_data = entry_q[6'd20 + {3'd0, push_index}];

endmodule
