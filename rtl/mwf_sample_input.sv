// Sample stream input

module mwf_sample_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Sample stream
    input  logic         smp_valid,
    output logic         smp_ready,
    input  logic [127:0] smp_data,
    input  logic [5:0]   smp_bin,
    input  logic         smp_frame_start,
    input  logic         smp_voice,

    // Buffer writes
    output logic [1:0]   buffer_write,
    output logic [7:0]   buffer_addr,
    output logic [31:0]  buffer_wdata,

    // Frame hand-over
    output logic         frame_ready,
    output logic         frame_buffer,
    output logic [1:0]   buffer_voice,
    output logic [1:0]   buffer_full,
    input  logic         frame_take,
    input  logic         frame_release,
    input  logic         release_buffer,

    // Error events
    output logic         beat_dropped,
    output logic         frame_aborted,

    // Memory self-test
    input  logic         hold
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] FULL = 2'd2;
    localparam logic [1:0] ACTIVE = 2'd3;

    logic         accept;
    logic         hold_clk;
    logic         control_enable;
    logic         control_clk;
    logic         state_enable;
    logic         state_clk;

    logic [127:0] hold_data_q;
    logic [5:0]   hold_bin_q;
    logic         hold_start_q;
    logic         hold_voice_q;

    logic         hold_valid_q;
    logic [1:0]   word_q;
    logic         target_q;
    logic         keep_q;
    logic         beat_dropped_q;
    logic         frame_aborted_q;
    logic         ready_q;

    logic [1:0]   state_q [2];
    logic [63:0]  mask_q [2];
    logic [1:0]   voice_q;
    logic         oldest_q;

    logic         decide;
    logic         filling_any;
    logic         filling_index;
    logic         free_index;
    logic         decide_target;
    logic         decide_keep;
    logic [63:0]  mask_next;
    logic         mask_complete;
    logic         hold_valid_d;
    logic [1:0]   word_d;
    logic [1:0]   state_d [2];
    logic         can_take_d;
    logic [1:0]   full_visible;
    logic         release_held_q;
    logic         release_apply;

    assign accept = smp_valid & smp_ready;

    // Hold one beat
    mwf_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .clk_gated (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_data_q <= smp_data;
        hold_bin_q <= smp_bin;
        hold_start_q <= smp_frame_start;
        hold_voice_q <= smp_voice;
    end

    // Route the beat in its first word cycle
    assign decide = hold_valid_q & (word_q == 2'd0);
    assign filling_any = (state_q[0] == FILLING) | (state_q[1] == FILLING);
    assign filling_index = (state_q[1] == FILLING);
    assign free_index = (state_q[0] != FREE);
    assign decide_target = (hold_start_q & ~filling_any) ? free_index : filling_index;
    assign decide_keep = hold_start_q | filling_any;

    // Step the word counter
    always_comb begin
        hold_valid_d = accept;
        word_d = 2'd0;
        if (hold_valid_q && word_q != 2'd3) begin
            hold_valid_d = 1'b1;
            word_d = word_q + 2'd1;
        end
    end

    // A simulator applies an asynchronous reset only on an edge, and a reset that is low
    // from power-up gives none, so each gate in front of reset flops opens during reset.
    assign control_enable = accept | hold_valid_q | ~rst_n;

    mwf_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .clk_gated (control_clk)
    );

    // Drop the beat's routing after its last word
    // Otherwise the next beat's routing cycle would still mask the buffer that the previous beat
    // filled, and a frame launched in that cycle would be taken from the other buffer.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid_q <= 1'b0;
            word_q <= 2'd0;
            target_q <= 1'b0;
            keep_q <= 1'b0;
            beat_dropped_q <= 1'b0;
            frame_aborted_q <= 1'b0;
        end else begin
            hold_valid_q <= hold_valid_d;
            word_q <= word_d;
            beat_dropped_q <= decide & ~decide_keep;
            frame_aborted_q <= decide & hold_start_q & filling_any;
            if (decide) begin
                target_q <= decide_target;
                keep_q <= decide_keep;
            end else if (word_q == 2'd3) begin
                keep_q <= 1'b0;
            end
        end
    end

    // Write the held beat word by word
    always_comb begin
        buffer_write = 2'b00;
        if (decide && decide_keep) begin
            buffer_write[decide_target] = 1'b1;
        end
        if (hold_valid_q && !decide && keep_q) begin
            buffer_write[target_q] = 1'b1;
        end
    end

    assign buffer_addr = {hold_bin_q, word_q};
    assign buffer_wdata = hold_data_q[32 * word_q +: 32];

    // Apply a release after the beat taken at its edge
    // The beat is routed in the cycle after it is taken, so a release at that edge would already show
    // in its routing. Such a release is held for one cycle, in which smp_ready is low anyway.
    assign release_apply = (frame_release & ~accept) | release_held_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_held_q <= 1'b0;
        end else begin
            release_held_q <= frame_release & accept;
        end
    end

    // Mark the bin and close a complete frame
    assign mask_next = (hold_start_q ? 64'd0 : mask_q[decide_target]) | (64'd1 << hold_bin_q);
    assign mask_complete = &mask_next;

    always_comb begin
        state_d[0] = state_q[0];
        state_d[1] = state_q[1];
        if (decide && decide_keep) begin
            state_d[decide_target] = mask_complete ? FULL : FILLING;
        end
        if (frame_take) begin
            state_d[frame_buffer] = ACTIVE;
        end
        if (release_apply) begin
            state_d[release_buffer] = FREE;
        end
    end

    assign state_enable = decide | frame_take | release_apply | ~rst_n;

    mwf_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (state_enable),
        .scan_en   (scan_en),
        .clk_gated (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q[0] <= FREE;
            state_q[1] <= FREE;
            mask_q[0] <= 64'd0;
            mask_q[1] <= 64'd0;
            voice_q <= 2'b00;
            oldest_q <= 1'b0;
        end else begin
            state_q[0] <= state_d[0];
            state_q[1] <= state_d[1];
            if (frame_take) begin
                oldest_q <= ~frame_buffer;
            end
            if (decide && decide_keep) begin
                mask_q[decide_target] <= mask_next;
                if (hold_start_q) begin
                    voice_q[decide_target] <= hold_voice_q;
                end
                if (mask_complete && state_q[~decide_target] != FULL) begin
                    oldest_q <= decide_target;
                end
            end
        end
    end

    // Offer the oldest complete frame once its last word is in
    always_comb begin
        for (int n = 0; n < 2; n++) begin
            full_visible[n] = (state_q[n] == FULL) & ~(hold_valid_q & keep_q & (target_q == 1'(n)));
            buffer_full[n] = state_q[n][1];
        end
    end

    assign frame_ready = |full_visible;
    assign frame_buffer = (&full_visible) ? oldest_q : full_visible[1];
    assign buffer_voice = voice_q;

    // Accept while a buffer can take the beat
    assign can_take_d = ~state_d[0][1] | ~state_d[1][1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= can_take_d & (~hold_valid_d | (word_d == 2'd3));
        end
    end

    assign smp_ready = rst_n & ready_q & ~hold;
    assign beat_dropped = beat_dropped_q;
    assign frame_aborted = frame_aborted_q;

endmodule
