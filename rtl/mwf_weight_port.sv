// Weight read port and write buffer

module mwf_weight_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Weight reads
    input  logic        wgt_ren,
    input  logic [8:0]  wgt_addr,
    output logic        wgt_rvalid,
    output logic [63:0] wgt_rdata,
    output logic        wgt_update,

    // Solver writes
    input  logic        push,
    input  logic [8:0]  push_addr,
    input  logic [47:0] push_data,
    output logic        push_ready,

    // Weight bank
    output logic        bank_enable,
    output logic        bank_write,
    output logic [8:0]  bank_addr,
    output logic [63:0] bank_wdata,
    input  logic [63:0] bank_rdata,

    // Status
    output logic        pending
);

    localparam int DEPTH = 8;
    localparam logic [47:0] UNIT_WEIGHT = 48'h000000_100000;

    logic        access_clk;
    logic [8:0]  read_addr_q;
    logic        read_q;

    logic        lookup_clk;
    logic        flag1_q;
    logic [2:0]  select1_q;
    logic        read1_q;
    logic        align_clk;
    logic        flag2_q;
    logic [2:0]  select2_q;
    logic        read2_q;
    logic        output_clk;
    logic [47:0] rdata_q;
    logic        rvalid_q;
    logic [47:0] default_word;

    logic [8:0]  entry_addr [DEPTH];
    logic [47:0] entry_data [DEPTH];
    logic [2:0]  write_ptr_q;
    logic [2:0]  read_ptr_q;
    logic [3:0]  count_q;
    logic        pointer_enable;
    logic        pointer_clk;
    logic        store;
    logic        drain;
    logic [8:0]  head_addr;
    logic [47:0] head_data;

    logic        flag_enable;
    logic        flag_clk;
    logic [127:0] valid_q;
    logic        update_q;

    // Take a read request
    mwf_clock_gate u_access_gate (
        .clk       (clk),
        .enable    (wgt_ren),
        .scan_en   (scan_en),
        .clk_gated (access_clk)
    );

    always_ff @(posedge access_clk) begin
        read_addr_q <= wgt_addr;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            read1_q <= 1'b0;
            read2_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            read_q <= wgt_ren;
            read1_q <= read_q;
            read2_q <= read1_q;
            rvalid_q <= read2_q;
        end
    end

    // Sample the group flag with the bank access
    mwf_clock_gate u_lookup_gate (
        .clk       (clk),
        .enable    (read_q),
        .scan_en   (scan_en),
        .clk_gated (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        flag1_q <= valid_q[read_addr_q[8:2]];
        select1_q <= {read_addr_q[8], read_addr_q[1:0]};
    end

    mwf_clock_gate u_align_gate (
        .clk       (clk),
        .enable    (read1_q),
        .scan_en   (scan_en),
        .clk_gated (align_clk)
    );

    always_ff @(posedge align_clk) begin
        flag2_q <= flag1_q;
        select2_q <= select1_q;
    end

    // Substitute the default word for a group not yet written
    // Unit weight sits on mic 0 of the left ear and mic 2 of the right ear.
    always_comb begin
        default_word = 48'd0;
        if (select2_q == 3'b000 || select2_q == 3'b110) begin
            default_word = UNIT_WEIGHT;
        end
    end

    mwf_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (read2_q),
        .scan_en   (scan_en),
        .clk_gated (output_clk)
    );

    always_ff @(posedge output_clk) begin
        rdata_q <= flag2_q ? bank_rdata[47:0] : default_word;
    end

    assign wgt_rvalid = rvalid_q;
    assign wgt_rdata = {16'd0, rdata_q};

    // Queue solver words
    assign push_ready = (count_q != 4'd8);
    assign store = push & push_ready;
    assign drain = ~read_q & (count_q != 4'd0);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [8:0]  addr_q;
        logic [47:0] data_q;

        mwf_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (store & (write_ptr_q == i)),
            .scan_en   (scan_en),
            .clk_gated (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            addr_q <= push_addr;
            data_q <= push_data;
        end

        assign entry_addr[i] = addr_q;
        assign entry_data[i] = data_q;
    end

    // A simulator applies an asynchronous reset only on an edge, and a reset that is low
    // from power-up gives none, so each gate in front of reset flops opens during reset.
    assign pointer_enable = store | drain | ~rst_n;

    mwf_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (pointer_enable),
        .scan_en   (scan_en),
        .clk_gated (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= 3'd0;
            read_ptr_q <= 3'd0;
            count_q <= 4'd0;
        end else begin
            if (store) begin
                write_ptr_q <= write_ptr_q + 3'd1;
            end
            if (drain) begin
                read_ptr_q <= read_ptr_q + 3'd1;
            end
            count_q <= count_q + {3'd0, store} - {3'd0, drain};
        end
    end

    // Write the head whenever no read holds the bank
    assign head_addr = entry_addr[read_ptr_q];
    assign head_data = entry_data[read_ptr_q];

    assign bank_enable = read_q | drain;
    assign bank_write = ~read_q;
    assign bank_addr = read_q ? read_addr_q : head_addr;
    assign bank_wdata = {16'd0, head_data};

    // Mark a group valid when its mic 3 word is written
    assign flag_enable = drain | ~rst_n;

    mwf_clock_gate u_flag_gate (
        .clk       (clk),
        .enable    (flag_enable),
        .scan_en   (scan_en),
        .clk_gated (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 128'd0;
        end else if (head_addr[1:0] == 2'd3) begin
            valid_q[head_addr[8:2]] <= 1'b1;
        end
    end

    // Pulse when the last word of a set is written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_q <= 1'b0;
        end else begin
            update_q <= drain & (head_addr == 9'h1FF);
        end
    end

    assign wgt_update = update_q;
    assign pending = (count_q != 4'd0);

endmodule
