// Frame sequencer

module mwf_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Frame hand-over
    input  logic        frame_ready,
    input  logic        frame_buffer,
    input  logic [1:0]  buffer_voice,
    output logic        frame_take,
    output logic        frame_release,
    output logic        active_buffer,

    // Configuration
    input  logic        cfg_solve_quarter,
    input  logic [3:0]  cfg_kyy,
    input  logic [3:0]  cfg_knn,
    input  logic [23:0] cfg_loading,
    input  logic [23:0] cfg_floor,

    // Update unit
    output logic        update_start,
    output logic        update_voice,
    output logic [3:0]  update_shift,
    input  logic        update_done,

    // Solver
    output logic        bin_start,
    output logic [5:0]  bin,
    input  logic        bin_done,
    output logic [23:0] solve_loading,
    output logic [23:0] solve_floor,
    output logic        eig_valid,
    input  logic        eig_set,
    output logic        solve_done,

    // Covariance clear
    output logic        clear_write,
    output logic [8:0]  clear_addr,

    // Phases and clock enables
    output logic        phase_update,
    output logic        phase_solve,
    output logic        update_clock_en,
    output logic        solve_clock_en,
    output logic        bank_clock_en,

    // Status and events
    output logic        busy,
    output logic        solving,
    output logic        clearing,
    output logic        frame_done
);

    logic        clear_q;
    logic        idle_q;
    logic        launch_update_q;
    logic        update_q;
    logic        launch_solve_q;
    logic        solve_q;

    logic        clear_d;
    logic        idle_d;
    logic        launch_update_d;
    logic        update_d;
    logic        launch_solve_d;
    logic        solve_d;

    logic        clear_last;
    logic        bin_last;
    logic        update_clock_en_q;
    logic        solve_clock_en_q;
    logic        bank_clock_en_q;
    logic        update_start_q;
    logic        bin_start_q;
    logic        frame_release_q;

    logic        clear_enable;
    logic        clear_clk;
    logic [8:0]  clear_addr_q;

    logic        frame_enable;
    logic        frame_clk;
    logic        active_buffer_q;
    logic        voice_q;
    logic [3:0]  shift_q;
    logic [23:0] loading_q;
    logic [23:0] floor_q;
    logic        frame_solves_q;
    logic [1:0]  frame_count_q;
    logic        start_voice;

    logic        bin_enable;
    logic        bin_clk;
    logic [5:0]  bin_q;

    logic        eig_enable;
    logic        eig_clk;
    logic [63:0] eig_valid_q;

    assign clear_last = (clear_addr_q == 9'd511);
    assign bin_last = (bin_q == 6'd63);

    // Step the phases
    always_comb begin
        clear_d = clear_q & ~clear_last;
        idle_d = (clear_q & clear_last) | (idle_q & ~frame_ready);
        launch_update_d = idle_q & frame_ready;
        update_d = launch_update_q | (update_q & ~update_done);
        launch_solve_d = update_q & update_done & frame_solves_q;
        solve_d = launch_solve_q | (solve_q & ~(bin_done & bin_last));
        if (update_q && update_done && !frame_solves_q) begin
            idle_d = 1'b1;
        end
        if (solve_q && bin_done && bin_last) begin
            idle_d = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_q <= 1'b1;
            idle_q <= 1'b0;
            launch_update_q <= 1'b0;
            update_q <= 1'b0;
            launch_solve_q <= 1'b0;
            solve_q <= 1'b0;
        end else begin
            clear_q <= clear_d;
            idle_q <= idle_d;
            launch_update_q <= launch_update_d;
            update_q <= update_d;
            launch_solve_q <= launch_solve_d;
            solve_q <= solve_d;
        end
    end

    // Open each unit clock one cycle before its start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_clock_en_q <= 1'b0;
            solve_clock_en_q <= 1'b0;
            bank_clock_en_q <= 1'b1;
            update_start_q <= 1'b0;
            bin_start_q <= 1'b0;
            frame_release_q <= 1'b0;
        end else begin
            update_clock_en_q <= launch_update_d | update_d;
            solve_clock_en_q <= launch_solve_d | solve_d;
            bank_clock_en_q <= ~idle_d;
            update_start_q <= launch_update_q;
            bin_start_q <= launch_solve_q | (solve_q & bin_done & ~bin_last);
            frame_release_q <= update_q & update_done;
        end
    end

    // Count the clear addresses
    // A simulator applies an asynchronous reset only on an edge, and a reset that is low
    // from power-up gives none, so each gate in front of reset flops opens during reset.
    assign clear_enable = clear_q | ~rst_n;

    mwf_clock_gate u_clear_gate (
        .clk       (clk),
        .enable    (clear_enable),
        .scan_en   (scan_en),
        .clk_gated (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr_q <= 9'd0;
        end else begin
            clear_addr_q <= clear_addr_q + 9'd1;
        end
    end

    // Latch the frame at its start
    assign start_voice = buffer_voice[frame_buffer];
    assign frame_enable = launch_update_q | ~rst_n;

    mwf_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_enable),
        .scan_en   (scan_en),
        .clk_gated (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_buffer_q <= 1'b0;
            voice_q <= 1'b0;
            shift_q <= 4'd0;
            loading_q <= 24'd0;
            floor_q <= 24'd0;
            frame_solves_q <= 1'b0;
            frame_count_q <= 2'd0;
        end else begin
            active_buffer_q <= frame_buffer;
            voice_q <= start_voice;
            shift_q <= start_voice ? cfg_kyy : cfg_knn;
            loading_q <= cfg_loading;
            floor_q <= cfg_floor;
            frame_solves_q <= ~cfg_solve_quarter | (frame_count_q == 2'd0);
            frame_count_q <= frame_count_q + 2'd1;
        end
    end

    // Count the solved bins
    assign bin_enable = launch_solve_q | bin_done | ~rst_n;

    mwf_clock_gate u_bin_gate (
        .clk       (clk),
        .enable    (bin_enable),
        .scan_en   (scan_en),
        .clk_gated (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_q <= 6'd0;
        end else if (launch_solve_q) begin
            bin_q <= 6'd0;
        end else begin
            bin_q <= bin_q + 6'd1;
        end
    end

    // Keep one eigenvector valid flag a bin
    assign eig_enable = eig_set | ~rst_n;

    mwf_clock_gate u_eig_gate (
        .clk       (clk),
        .enable    (eig_enable),
        .scan_en   (scan_en),
        .clk_gated (eig_clk)
    );

    always_ff @(posedge eig_clk or negedge rst_n) begin
        if (!rst_n) begin
            eig_valid_q <= 64'd0;
        end else begin
            eig_valid_q[bin_q] <= 1'b1;
        end
    end

    assign frame_take = launch_update_q;
    assign frame_release = frame_release_q;
    assign active_buffer = active_buffer_q;

    assign update_start = update_start_q;
    assign update_voice = voice_q;
    assign update_shift = shift_q;

    assign bin_start = bin_start_q;
    assign solve_done = solve_q & bin_done & bin_last;
    assign bin = bin_q;
    assign solve_loading = loading_q;
    assign solve_floor = floor_q;
    assign eig_valid = eig_valid_q[bin_q];

    assign clear_write = clear_q;
    assign clear_addr = clear_addr_q;

    assign phase_update = update_q;
    assign phase_solve = solve_q;
    assign update_clock_en = update_clock_en_q;
    assign solve_clock_en = solve_clock_en_q;
    assign bank_clock_en = bank_clock_en_q;

    assign busy = launch_update_q | update_q | launch_solve_q | solve_q;
    assign solving = launch_solve_q | solve_q;
    assign clearing = clear_q;
    assign frame_done = frame_release_q;

endmodule
