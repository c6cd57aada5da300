// Weight read port and write buffer

module mwf_weight_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Weight reads
    input  logic        wgt_ren,
    output logic        wgt_ready,
    input  logic [8:0]  wgt_addr,
    output logic        wgt_rvalid,
    output logic [63:0] wgt_rdata,
    output logic        wgt_update,

    // Solver writes
    input  logic        push,
    input  logic [8:0]  push_addr,
    input  logic [47:0] push_data,
    output logic        push_ready,
    input  logic        solve_done,

    // Weight bank
    output logic        bank_enable,
    output logic        bank_write,
    output logic [8:0]  bank_addr,
    output logic [63:0] bank_wdata,
    input  logic [63:0] bank_rdata,

    // Status
    output logic        pending,

    // Memory self-test
    input  logic        test_start,
    input  logic        hold
);

    localparam int DEPTH = 8;
    localparam logic [47:0] UNIT_WEIGHT = 48'h000000_100000;

    logic        ready_q;
    logic        take;
    logic        access_clk;
    logic [8:0]  read_addr_q;
    logic        read_q;

    logic        lookup_clk;
    logic        flag1_q;
    logic        forward1_q;
    logic        slot1_q;
    logic [2:0]  select1_q;
    logic        read1_q;
    logic        align_clk;
    logic        bank2_q;
    logic [47:0] word2_q;
    logic        read2_q;
    logic        output_clk;
    logic [47:0] rdata_q;
    logic        rvalid_q;
    logic [47:0] default_word;
    logic [47:0] forward_word;
    logic        head_hit;

    logic [6:0]  slot_group [2];
    logic [47:0] entry_data [DEPTH];
    logic [2:0]  write_ptr_q;
    logic [2:0]  read_ptr_q;
    logic [1:0]  slot_busy_q;
    logic [1:0]  slot_full_q;
    logic [1:0]  slot_freed;
    logic        pointer_enable;
    logic        pointer_clk;
    logic        store;
    logic        drain;
    logic        drop;
    logic        head_started;
    logic        head_free;
    logic [8:0]  head_addr;
    logic [47:0] head_data;

    logic        flag_enable;
    logic        flag_clk;
    logic [127:0] valid_q;
    logic        solve_waiting_q;
    logic        solve_ended;
    logic        buffer_emptied;
    logic        update_q;

    // Take a read request once out of reset
    assign take = wgt_ren & ready_q;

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
            ready_q <= 1'b0;
            read_q <= 1'b0;
            read1_q <= 1'b0;
            read2_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
            read_q <= take;
            read1_q <= read_q;
            read2_q <= read1_q;
            rvalid_q <= read2_q;
        end
    end

    // Sample the group flag and the buffer head with the bank access
    // A group whose mic 0 word is in the bank and whose mic 3 word is not is read from the buffer,
    // so that every read sees one version of the whole group.
    assign head_hit = head_started & (read_addr_q[8:2] == slot_group[read_ptr_q[2]]);

    mwf_clock_gate u_lookup_gate (
        .clk       (clk),
        .enable    (read_q),
        .scan_en   (scan_en),
        .clk_gated (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        flag1_q <= valid_q[read_addr_q[8:2]];
        forward1_q <= head_hit;
        slot1_q <= read_ptr_q[2];
        select1_q <= {read_addr_q[8], read_addr_q[1:0]};
    end

    // Substitute the default word for a group not yet written
    // Unit weight sits on mic 0 of the left ear and mic 2 of the right ear.
    always_comb begin
        default_word = 48'd0;
        if (select1_q == 3'b000 || select1_q == 3'b110) begin
            default_word = UNIT_WEIGHT;
        end
    end

    // Pick the buffered or default word a cycle ahead of the bank data
    // The slot is read one edge after the hit. It is still intact then, because it is freed no
    // earlier than that edge and refilled one edge later.
    assign forward_word = entry_data[{slot1_q, select1_q[1:0]}];

    mwf_clock_gate u_align_gate (
        .clk       (clk),
        .enable    (read1_q),
        .scan_en   (scan_en),
        .clk_gated (align_clk)
    );

    always_ff @(posedge align_clk) begin
        bank2_q <= flag1_q & ~forward1_q;
        word2_q <= forward1_q ? forward_word : default_word;
    end

    mwf_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (read2_q),
        .scan_en   (scan_en),
        .clk_gated (output_clk)
    );

    always_ff @(posedge output_clk) begin
        rdata_q <= bank2_q ? bank_rdata[47:0] : word2_q;
    end

    assign wgt_ready = ready_q;
    assign wgt_rvalid = rvalid_q;
    assign wgt_rdata = {16'd0, rdata_q};

    // Queue solver words in two group slots
    // The solver pushes whole groups in mic order, so the low pointer bits are the mic. A group is
    // written into the bank only once all four words are in its slot, because every read of it is
    // served from the slot from its mic 0 write on.
    // From the start of the memory self-test every word is taken and dropped.
    assign drop = test_start | hold;
    assign push_ready = (write_ptr_q[1:0] != 2'd0) | ~slot_busy_q[write_ptr_q[2]] | drop;
    assign store = push & push_ready & ~drop;
    assign drain = ~read_q & slot_full_q[read_ptr_q[2]];
    assign head_started = (read_ptr_q[1:0] != 2'd0);
    assign head_free = drain & (read_ptr_q[1:0] == 2'd3);
    assign slot_freed = {head_free & read_ptr_q[2], head_free & ~read_ptr_q[2]};

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [47:0] data_q;

        mwf_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (store & (write_ptr_q == i)),
            .scan_en   (scan_en),
            .clk_gated (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q <= push_data;
        end

        assign entry_data[i] = data_q;
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic       group_clk;
        logic [6:0] group_q;

        mwf_clock_gate u_group_gate (
            .clk       (clk),
            .enable    (store & (write_ptr_q == 3'(4 * s))),
            .scan_en   (scan_en),
            .clk_gated (group_clk)
        );

        always_ff @(posedge group_clk) begin
            group_q <= push_addr[8:2];
        end

        assign slot_group[s] = group_q;
    end

    // A simulator applies an asynchronous reset only on an edge, and a reset that is low
    // from power-up gives none, so each gate in front of reset flops opens during reset.
    assign pointer_enable = store | drain | test_start | ~rst_n;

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
            slot_busy_q <= 2'b00;
            slot_full_q <= 2'b00;
        end else if (test_start) begin
            write_ptr_q <= 3'd0;
            read_ptr_q <= 3'd0;
            slot_busy_q <= 2'b00;
            slot_full_q <= 2'b00;
        end else begin
            if (store) begin
                write_ptr_q <= write_ptr_q + 3'd1;
            end
            if (drain) begin
                read_ptr_q <= read_ptr_q + 3'd1;
            end
            if (store && write_ptr_q[1:0] == 2'd0) begin
                slot_busy_q[write_ptr_q[2]] <= 1'b1;
            end
            if (store && write_ptr_q[1:0] == 2'd3) begin
                slot_full_q[write_ptr_q[2]] <= 1'b1;
            end
            if (head_free) begin
                slot_busy_q[read_ptr_q[2]] <= 1'b0;
                slot_full_q[read_ptr_q[2]] <= 1'b0;
            end
        end
    end

    // Write the head whenever no read holds the bank
    assign head_addr = {slot_group[read_ptr_q[2]], read_ptr_q[1:0]};
    assign head_data = entry_data[read_ptr_q];

    assign bank_enable = read_q | drain;
    assign bank_write = ~read_q;
    assign bank_addr = read_q ? read_addr_q : head_addr;
    assign bank_wdata = {16'd0, head_data};

    // Mark a group valid when its mic 3 word is written, and clear every group for the self-test
    assign flag_enable = drain | test_start | ~rst_n;

    mwf_clock_gate u_flag_gate (
        .clk       (clk),
        .enable    (flag_enable),
        .scan_en   (scan_en),
        .clk_gated (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 128'd0;
        end else if (test_start) begin
            valid_q <= 128'd0;
        end else if (head_addr[1:0] == 2'd3) begin
            valid_q[head_addr[8:2]] <= 1'b1;
        end
    end

    // Pulse once the solve has ended and its last word is in the bank
    assign solve_ended = solve_done | solve_waiting_q;
    assign buffer_emptied = ((slot_busy_q & ~slot_freed) == 2'b00);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_waiting_q <= 1'b0;
            update_q <= 1'b0;
        end else begin
            solve_waiting_q <= solve_ended & ~buffer_emptied & ~drop;
            update_q <= solve_ended & buffer_emptied & ~drop;
        end
    end

    assign wgt_update = update_q;
    assign pending = |slot_busy_q;

endmodule
