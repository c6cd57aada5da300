// Solver unit testbench

`timescale 1ns / 1ps

module mwf_solver_tb;

    parameter int SOLVER_MULTS = 2;

    localparam int IN_WORDS = 28;
    localparam int OUT_WORDS = 14;
    localparam int MAX_VECTORS = 4096;
    localparam int TIMEOUT = 5000;
    localparam int ROOT_LATENCY = 13;

    logic        clk;
    logic        rst_n = 1'b0;
    logic        bin_start = 1'b0;
    logic        clear_results = 1'b0;
    logic [5:0]  bin = 6'd0;
    logic        bin_done;
    logic [23:0] cfg_loading = 24'd0;
    logic [23:0] cfg_floor = 24'd0;
    logic        cov_ren;
    logic [8:0]  cov_addr;
    logic [63:0] cov_rdata [4];
    logic        eig_valid = 1'b0;
    logic        eig_ren;
    logic        eig_wen;
    logic [7:0]  eig_addr;
    logic [63:0] eig_wdata;
    logic [63:0] eig_rdata;
    logic        eig_set;
    logic        wgt_push;
    logic [8:0]  wgt_push_addr;
    logic [47:0] wgt_push_data;
    logic        wgt_push_ready;
    logic        rsq_start;
    logic [23:0] rsq_x;
    logic        rsq_done;
    logic [23:0] rsq_y;

    // Core clock, 115 MHz
    initial begin
        clk = 1'b0;
        forever begin
            #4.3475 clk = ~clk;
        end
    end

    mwf_solver #(
        .SOLVER_MULTS (SOLVER_MULTS)
    ) u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .bin_start      (bin_start),
        .bin            (bin),
        .bin_done       (bin_done),
        .cfg_loading    (cfg_loading),
        .cfg_floor      (cfg_floor),
        .cov_ren        (cov_ren),
        .cov_addr       (cov_addr),
        .cov_nn0_rdata  (cov_rdata[0]),
        .cov_nn1_rdata  (cov_rdata[1]),
        .cov_yy0_rdata  (cov_rdata[2]),
        .cov_yy1_rdata  (cov_rdata[3]),
        .eig_valid      (eig_valid),
        .eig_ren        (eig_ren),
        .eig_wen        (eig_wen),
        .eig_addr       (eig_addr),
        .eig_wdata      (eig_wdata),
        .eig_rdata      (eig_rdata),
        .eig_set        (eig_set),
        .wgt_push       (wgt_push),
        .wgt_push_addr  (wgt_push_addr),
        .wgt_push_data  (wgt_push_data),
        .wgt_push_ready (wgt_push_ready),
        .rsq_start      (rsq_start),
        .rsq_x          (rsq_x),
        .rsq_done       (rsq_done),
        .rsq_y          (rsq_y)
    );

    mwf_rsqrt u_rsqrt (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .start   (rsq_start),
        .x       (rsq_x),
        .done    (rsq_done),
        .y       (rsq_y)
    );

    // Covariance banks: macro output at the edge after the request, capture register one edge later
    logic [63:0] cov_mem [4][512];
    logic [63:0] cov_out [4];
    logic        cov_read_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_read_q <= 1'b0;
        end else begin
            cov_read_q <= cov_ren;
        end
    end

    always @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (cov_ren) begin
                cov_out[n] <= cov_mem[n][cov_addr];
            end
            if (cov_read_q) begin
                cov_rdata[n] <= cov_out[n];
            end
        end
    end

    // Eigenvector bank with the same read timing
    logic [63:0] eig_mem [256];
    logic [63:0] eig_out;
    logic        eig_read_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eig_read_q <= 1'b0;
        end else begin
            eig_read_q <= eig_ren;
        end
    end

    always @(posedge clk) begin
        if (eig_ren) begin
            eig_out <= eig_mem[eig_addr];
        end
        if (eig_wen) begin
            eig_mem[eig_addr] <= eig_wdata;
        end
        if (eig_read_q) begin
            eig_rdata <= eig_out;
        end
    end

    // Collected results of one bin
    logic [47:0] pushed_data [8];
    logic [8:0]  pushed_addr [8];
    int          push_count;
    logic [63:0] eig_written [4];
    logic [7:0]  eig_written_addr [4];
    int          eig_count;
    int          eig_set_count;
    int          port_errors;
    int          root_errors;

    // Collect the pushes and eigenvector writes of the running bin
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_errors   <= 0;
            push_count    <= 0;
            eig_count     <= 0;
            eig_set_count <= 0;
        end else if (clear_results) begin
            push_count    <= 0;
            eig_count     <= 0;
            eig_set_count <= 0;
        end else begin
            collect();
        end
    end

    task automatic collect();
        if (wgt_push) begin
            if (!wgt_push_ready) begin
                $display("ERROR: push while the buffer is full");
                port_errors <= port_errors + 1;
            end
            if (push_count < 8) begin
                pushed_data[push_count] <= wgt_push_data;
                pushed_addr[push_count] <= wgt_push_addr;
            end
            push_count <= push_count + 1;
        end
        if (eig_wen) begin
            if (eig_count < 4) begin
                eig_written[eig_count]      <= eig_wdata;
                eig_written_addr[eig_count] <= eig_addr;
            end
            eig_count <= eig_count + 1;
        end
        if (eig_set) begin
            eig_set_count <= eig_set_count + 1;
        end
        if (eig_ren && eig_wen) begin
            $display("ERROR: eigenvector read and write in one cycle");
            port_errors <= port_errors + 1;
        end
    endtask

    // Flag pushes between bin_done and the next bin's start
    logic bin_running;
    int   stray_pushes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_running  <= 1'b0;
            stray_pushes <= 0;
        end else begin
            if (wgt_push && !bin_running) begin
                $display("ERROR: weight push outside a bin");
                stray_pushes <= stray_pushes + 1;
            end
            if (clear_results) begin
                bin_running <= 1'b1;
            end else if (bin_done) begin
                bin_running <= 1'b0;
            end
        end
    end

    // Root requests: one at a time, each answered a fixed number of cycles after its start
    int root_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_age    <= -1;
            root_errors <= 0;
        end else if (rsq_start) begin
            if (root_age >= 0) begin
                $display("ERROR: root started while another is pending");
                root_errors <= root_errors + 1;
            end
            root_age <= 1;
        end else if (root_age >= 0) begin
            root_age <= root_age + 1;
        end
        if (rst_n && rsq_done) begin
            if (root_age != ROOT_LATENCY) begin
                $display("ERROR: root done %0d cycles after its start, expected %0d", root_age, ROOT_LATENCY);
                root_errors <= root_errors + 1;
            end
            if (!rsq_start) begin
                root_age <= -1;
            end
        end
    end

    // Push back-pressure: ready drops on a pseudo-random pattern when enabled
    int unsigned stall_seed;
    bit          stall_pushes = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_seed     <= 32'h1234_5678;
            wgt_push_ready <= 1'b1;
        end else begin
            stall_seed     <= stall_seed * 32'd1103515245 + 32'd12345;
            wgt_push_ready <= !stall_pushes || (stall_seed[17:16] != 2'b00);
        end
    end

    logic [63:0] vectors_in [MAX_VECTORS * IN_WORDS];
    logic [63:0] vectors_out [MAX_VECTORS * OUT_WORDS];

    initial begin
        string cases;
        int    count;
        int    passed;
        int    failed;
        int    cycles;
        int    cycles_max;
        int    cycles_min;
        longint cycles_sum;
        int    first_vector;
        int    last_vector;
        bit    written;
        bit    pushed;

        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        if ($test$plusargs("stall")) begin
            stall_pushes = 1'b1;
        end
        // Fill with ones so that the first unread bin word marks the end
        for (int n = 0; n < MAX_VECTORS * IN_WORDS; n++) begin
            vectors_in[n] = '1;
        end
        for (int n = 0; n < MAX_VECTORS * OUT_WORDS; n++) begin
            vectors_out[n] = '1;
        end
        $readmemh({cases, "/solver_unit.in.hex"}, vectors_in);
        $readmemh({cases, "/solver_unit.out.hex"}, vectors_out);
        count = 0;
        while (count < MAX_VECTORS && vectors_in[count * IN_WORDS + 27] < 64) begin
            count++;
        end
        if (count == 0) begin
            $display("ERROR: no vectors read from %s", cases);
            $fatal(1);
        end
        if (count == MAX_VECTORS) begin
            $display("ERROR: %s may hold more than the %0d vectors the testbench reads", cases, MAX_VECTORS);
            $fatal(1);
        end
        if (vectors_out[count * OUT_WORDS - 1] > 64'd1) begin
            $display("ERROR: the expected results in %s cover fewer than %0d vectors", cases, count);
            $fatal(1);
        end
        first_vector = 0;
        last_vector = count - 1;
        void'($value$plusargs("first=%d", first_vector));
        void'($value$plusargs("last=%d", last_vector));
        $display("solver unit test: SOLVER_MULTS=%0d, vectors %0d to %0d of %0d%s",
                 SOLVER_MULTS, first_vector, last_vector, count,
                 stall_pushes ? ", push back-pressure" : "");

        for (int n = 0; n < 256; n++) begin
            eig_mem[n] = 64'h0;
        end
        for (int b = 0; b < 4; b++) begin
            for (int n = 0; n < 512; n++) begin
                cov_mem[b][n] = 64'h0;
            end
        end
        passed = 0;
        failed = 0;
        cycles_max = 0;
        cycles_min = TIMEOUT;
        cycles_sum = 0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int v = first_vector; v <= last_vector; v++) begin
            int base;
            int expect_base;
            int mismatches;
            logic [5:0] vector_bin;

            base = v * IN_WORDS;
            expect_base = v * OUT_WORDS;
            vector_bin = vectors_in[base + 27][5:0];

            // Place the bin's words in the banks
            for (int slot = 0; slot < 5; slot++) begin
                for (int b = 0; b < 4; b++) begin
                    cov_mem[b][{vector_bin, 3'(slot)}] = vectors_in[base + 4 * slot + b];
                end
            end
            for (int slot = 5; slot < 8; slot++) begin
                for (int b = 0; b < 4; b++) begin
                    cov_mem[b][{vector_bin, 3'(slot)}] = 64'hDEAD_BEEF_0BAD_F00D;
                end
            end
            for (int mic = 0; mic < 4; mic++) begin
                eig_mem[{vector_bin, 2'(mic)}] = vectors_in[base + 20 + mic];
            end

            @(negedge clk);
            bin = vector_bin;
            eig_valid = vectors_in[base + 24][0];
            cfg_loading = vectors_in[base + 25][23:0];
            cfg_floor = vectors_in[base + 26][23:0];
            bin_start = 1'b1;
            clear_results = 1'b1;
            @(negedge clk);
            bin_start = 1'b0;
            clear_results = 1'b0;
            cycles = 1;
            while (!bin_done && cycles < TIMEOUT) begin
                // Every fifth bin gets a second start pulse, which a busy solver must ignore
                bin_start = (v % 5 == 4) && (cycles == 150);
                @(negedge clk);
                cycles++;
            end
            bin_start = 1'b0;
            @(negedge clk);

            // Compare the weights, the eigenvector and both written flags
            mismatches = 0;
            written = vectors_out[expect_base + 12][0];
            pushed = vectors_out[expect_base + 13][0];
            if (vectors_out[expect_base + 12] > 64'd1 || vectors_out[expect_base + 13] > 64'd1) begin
                $display("ERROR: vector %0d: expected flags %0h and %0h are not 0 or 1", v,
                         vectors_out[expect_base + 12], vectors_out[expect_base + 13]);
                $fatal(1);
            end
            if (cycles >= TIMEOUT) begin
                $display("vector %0d: no bin_done after %0d cycles", v, TIMEOUT);
                mismatches++;
            end
            if (push_count != (pushed ? 8 : 0)) begin
                $display("vector %0d: %0d weight words pushed, expected %0d", v, push_count,
                         pushed ? 8 : 0);
                mismatches++;
            end
            for (int n = 0; pushed && n < 8 && n < push_count; n++) begin
                if (pushed_data[n] !== vectors_out[expect_base + n][47:0]) begin
                    $display("vector %0d: weight %0d is %012x, expected %012x", v, n,
                             pushed_data[n], vectors_out[expect_base + n][47:0]);
                    mismatches++;
                end
                if (pushed_addr[n] !== {1'(n / 4), vector_bin, 2'(n % 4)}) begin
                    $display("vector %0d: weight %0d address %03x", v, n, pushed_addr[n]);
                    mismatches++;
                end
            end
            if (written) begin
                if (eig_count != 4 || eig_set_count != 1) begin
                    $display("vector %0d: %0d eigenvector writes and %0d eig_set pulses, expected 4 and 1",
                             v, eig_count, eig_set_count);
                    mismatches++;
                end
                for (int mic = 0; mic < 4 && mic < eig_count; mic++) begin
                    if (eig_written[mic] !== vectors_out[expect_base + 8 + mic]
                        || eig_written_addr[mic] !== {vector_bin, 2'(mic)}) begin
                        $display("vector %0d: eigenvector word %0d is %016x at %02x, expected %016x", v, mic,
                                 eig_written[mic], eig_written_addr[mic], vectors_out[expect_base + 8 + mic]);
                        mismatches++;
                    end
                end
            end else if (eig_count != 0 || eig_set_count != 0) begin
                $display("vector %0d: eigenvector written below the floor", v);
                mismatches++;
            end

            if (mismatches == 0) begin
                passed++;
            end else begin
                failed++;
            end
            if (cycles > cycles_max) begin
                cycles_max = cycles;
            end
            if (cycles < cycles_min) begin
                cycles_min = cycles;
            end
            cycles_sum += longint'(cycles);
            $display("vector %0d bin %0d: %0d cycles, %s", v, vector_bin, cycles,
                     (mismatches == 0) ? "pass" : "FAIL");
        end

        if (port_errors + root_errors + stray_pushes != 0) begin
            $display("ERROR: %0d port protocol errors", port_errors + root_errors + stray_pushes);
            failed++;
        end
        $display("cycles from bin_start to bin_done: min %0d, max %0d, mean %0.1f", cycles_min, cycles_max,
                 real'(cycles_sum) / real'(last_vector - first_vector + 1));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
