// MWF weight engine

module mwf_engine #(
    parameter int SOLVER_MULTS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clk_reg,
    input  logic         rst_reg_n,

    // Sample stream
    input  logic         smp_valid,
    output logic         smp_ready,
    input  logic [127:0] smp_data,
    input  logic [5:0]   smp_bin,
    input  logic         smp_frame_start,
    input  logic         smp_voice,

    // Weight port
    input  logic         wgt_ren,
    output logic         wgt_ready,
    input  logic [8:0]   wgt_addr,
    output logic         wgt_rvalid,
    output logic [63:0]  wgt_rdata,
    output logic         wgt_update,

    // Register port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Test
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    logic         core_rst_n;
    logic         core_reg_rst_n;
    logic         port_rst_n;
    logic         port_core_active;

    logic         update_clk;
    logic         solver_clk;
    logic         rsqrt_clk;
    logic         bank_clk;
    logic         update_gate_enable;
    logic         solve_gate_enable;
    logic         bank_gate_enable;

    logic [1:0]   buffer_write;
    logic [7:0]   buffer_addr;
    logic [31:0]  buffer_wdata;
    logic         frame_ready;
    logic         frame_buffer;
    logic [1:0]   buffer_voice;
    logic [1:0]   buffer_full;
    logic         frame_take;
    logic         frame_release;
    logic         active_buffer;
    logic         beat_dropped;
    logic         frame_aborted;

    logic         cfg_solve_quarter;
    logic [3:0]   cfg_kyy;
    logic [3:0]   cfg_knn;
    logic [23:0]  cfg_loading;
    logic [23:0]  cfg_floor;

    logic         update_start;
    logic         update_voice;
    logic [3:0]   update_shift;
    logic         update_done;
    logic         bin_start;
    logic [5:0]   bin;
    logic         bin_done;
    logic [23:0]  solve_loading;
    logic [23:0]  solve_floor;
    logic         eig_valid;
    logic         eig_set;
    logic         clear_write;
    logic [8:0]   clear_addr;
    logic         phase_update;
    logic         phase_solve;
    logic         update_clock_en;
    logic         solve_clock_en;
    logic         bank_clock_en;
    logic         busy;
    logic         solving;
    logic         clearing;
    logic         frame_done;
    logic         solve_done;

    logic         sample_read;
    logic [7:0]   sample_addr;
    logic [31:0]  sample_rdata;
    logic         lane0_enable;
    logic         lane0_write;
    logic [8:0]   lane0_addr;
    logic [63:0]  lane0_wdata;
    logic [63:0]  lane0_rdata;
    logic         lane1_enable;
    logic         lane1_write;
    logic [8:0]   lane1_addr;
    logic [63:0]  lane1_wdata;
    logic [63:0]  lane1_rdata;

    logic         cov_ren;
    logic [8:0]   cov_addr;
    logic         eig_ren;
    logic         eig_wen;
    logic [7:0]   eig_addr;
    logic [63:0]  eig_wdata;
    logic [63:0]  eig_rdata;
    logic         wgt_push;
    logic [8:0]   wgt_push_addr;
    logic [47:0]  wgt_push_data;
    logic         wgt_push_ready;
    logic         rsq_start;
    logic [23:0]  rsq_x;
    logic         rsq_done;
    logic [23:0]  rsq_y;

    logic [3:0]   cov_enable;
    logic [3:0]   cov_write;
    logic [8:0]   cov_bank_addr [4];
    logic [63:0]  cov_wdata [4];
    logic [63:0]  cov_rdata [4];
    logic         eig_enable;
    logic         eig_write;
    logic [7:0]   eig_bank_addr;
    logic [63:0]  eig_bank_wdata;
    logic [1:0]   smp_enable;
    logic [1:0]   smp_write;
    logic [7:0]   smp_addr [2];
    logic [31:0]  smp_wdata [2];
    logic [31:0]  smp_rdata [2];

    logic         wgt_enable;
    logic         wgt_write;
    logic [8:0]   wgt_bank_addr;
    logic [63:0]  wgt_wdata;
    logic [63:0]  wgt_bank_rdata;
    logic         weights_pending;

    logic         request;
    logic         command_we;
    logic [7:0]   command_addr;
    logic [23:0]  command_wdata;
    logic         answer;
    logic [31:0]  answer_rdata;

    logic         memtest_start;
    logic         memtest_running;
    logic         memtest_done;
    logic [7:0]   memtest_fail;
    logic         test_clk;
    logic         test_start;
    logic         test_hold;
    logic         test_select;
    logic         test_enable;
    logic         test_write;
    logic [8:0]   test_addr;
    logic         test_value;
    logic         test_background;
    logic [7:0]   test_fail;
    logic         frame_offered;

    // Core resets, own and from the register port
    mwf_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    mwf_sync u_core_port_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (rst_reg_n),
        .q     (core_reg_rst_n)
    );

    // Register port resets, own and from the core
    mwf_reset_sync u_port_reset (
        .clk       (clk_reg),
        .rst_n_in  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_n_out (port_rst_n)
    );

    // Sample the core reset pin as a level without a reset of its own
    // A reset from the register side would hold the level low for two more edges after rst_reg_n
    // and delay the first transfer past edge 3. Both flops are known by then, because rst_reg_n
    // releases only after two edges of clk_reg.
    mwf_sync u_port_core_sync (
        .clk   (clk_reg),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (port_core_active)
    );

    // Unit clock gates
    // A simulator applies an asynchronous reset only on an edge, and a reset that is low
    // from power-up gives none, so each unit gate opens during reset.
    assign update_gate_enable = update_clock_en | ~core_rst_n;
    assign solve_gate_enable = solve_clock_en | ~core_rst_n;
    // Hold the bank clock open for the self-test, which reaches four memories behind it
    assign bank_gate_enable = bank_clock_en | test_select | ~core_rst_n;

    mwf_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (update_gate_enable),
        .scan_en   (scan_en),
        .clk_gated (update_clk)
    );

    mwf_clock_gate u_solver_gate (
        .clk       (clk),
        .enable    (solve_gate_enable),
        .scan_en   (scan_en),
        .clk_gated (solver_clk)
    );

    mwf_clock_gate u_rsqrt_gate (
        .clk       (clk),
        .enable    (solve_gate_enable),
        .scan_en   (scan_en),
        .clk_gated (rsqrt_clk)
    );

    mwf_clock_gate u_bank_gate (
        .clk       (clk),
        .enable    (bank_gate_enable),
        .scan_en   (scan_en),
        .clk_gated (bank_clk)
    );

    // Sample input
    mwf_sample_input u_sample_input (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .smp_valid       (smp_valid),
        .smp_ready       (smp_ready),
        .smp_data        (smp_data),
        .smp_bin         (smp_bin),
        .smp_frame_start (smp_frame_start),
        .smp_voice       (smp_voice),
        .buffer_write    (buffer_write),
        .buffer_addr     (buffer_addr),
        .buffer_wdata    (buffer_wdata),
        .frame_ready     (frame_ready),
        .frame_buffer    (frame_buffer),
        .buffer_voice    (buffer_voice),
        .buffer_full     (buffer_full),
        .frame_take      (frame_take),
        .frame_release   (frame_release),
        .release_buffer  (active_buffer),
        .beat_dropped    (beat_dropped),
        .frame_aborted   (frame_aborted),
        .hold            (test_hold)
    );

    // Start no frame from the start of the memory self-test
    assign frame_offered = frame_ready & ~test_hold & ~test_start;

    // Frame sequencer
    mwf_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .frame_ready       (frame_offered),
        .frame_buffer      (frame_buffer),
        .buffer_voice      (buffer_voice),
        .frame_take        (frame_take),
        .frame_release     (frame_release),
        .active_buffer     (active_buffer),
        .cfg_solve_quarter (cfg_solve_quarter),
        .cfg_kyy           (cfg_kyy),
        .cfg_knn           (cfg_knn),
        .cfg_loading       (cfg_loading),
        .cfg_floor         (cfg_floor),
        .update_start      (update_start),
        .update_voice      (update_voice),
        .update_shift      (update_shift),
        .update_done       (update_done),
        .bin_start         (bin_start),
        .bin               (bin),
        .bin_done          (bin_done),
        .solve_loading     (solve_loading),
        .solve_floor       (solve_floor),
        .eig_valid         (eig_valid),
        .eig_set           (eig_set),
        .solve_done        (solve_done),
        .clear_write       (clear_write),
        .clear_addr        (clear_addr),
        .phase_update      (phase_update),
        .phase_solve       (phase_solve),
        .update_clock_en   (update_clock_en),
        .solve_clock_en    (solve_clock_en),
        .bank_clock_en     (bank_clock_en),
        .busy              (busy),
        .solving           (solving),
        .clearing          (clearing),
        .frame_done        (frame_done)
    );

    // Covariance update
    mwf_update u_update (
        .clk          (update_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (update_start),
        .shift        (update_shift),
        .done         (update_done),
        .sample_read  (sample_read),
        .sample_addr  (sample_addr),
        .sample_rdata (sample_rdata),
        .lane0_enable (lane0_enable),
        .lane0_write  (lane0_write),
        .lane0_addr   (lane0_addr),
        .lane0_wdata  (lane0_wdata),
        .lane0_rdata  (lane0_rdata),
        .lane1_enable (lane1_enable),
        .lane1_write  (lane1_write),
        .lane1_addr   (lane1_addr),
        .lane1_wdata  (lane1_wdata),
        .lane1_rdata  (lane1_rdata)
    );

    // Solver and reciprocal square root
    mwf_solver #(
        .SOLVER_MULTS (SOLVER_MULTS)
    ) u_solver (
        .clk            (solver_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .bin_start      (bin_start),
        .bin            (bin),
        .bin_done       (bin_done),
        .cfg_loading    (solve_loading),
        .cfg_floor      (solve_floor),
        .cov_ren        (cov_ren),
        .cov_addr       (cov_addr),
        .cov_nn0_rdata  (cov_rdata[2]),
        .cov_nn1_rdata  (cov_rdata[3]),
        .cov_yy0_rdata  (cov_rdata[0]),
        .cov_yy1_rdata  (cov_rdata[1]),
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
        .clk     (rsqrt_clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .start   (rsq_start),
        .x       (rsq_x),
        .done    (rsq_done),
        .y       (rsq_y)
    );

    // Memory port selection
    mwf_bank_mux u_bank_mux (
        .phase_clear    (clear_write),
        .phase_update   (phase_update),
        .phase_solve    (phase_solve),
        .update_voice   (update_voice),
        .active_buffer  (active_buffer),
        .clear_addr     (clear_addr),
        .lane0_enable   (lane0_enable),
        .lane0_write    (lane0_write),
        .lane0_addr     (lane0_addr),
        .lane0_wdata    (lane0_wdata),
        .lane0_rdata    (lane0_rdata),
        .lane1_enable   (lane1_enable),
        .lane1_write    (lane1_write),
        .lane1_addr     (lane1_addr),
        .lane1_wdata    (lane1_wdata),
        .lane1_rdata    (lane1_rdata),
        .cov_ren        (cov_ren),
        .cov_addr       (cov_addr),
        .eig_ren        (eig_ren),
        .eig_wen        (eig_wen),
        .eig_addr       (eig_addr),
        .eig_wdata      (eig_wdata),
        .buffer_write   (buffer_write),
        .buffer_addr    (buffer_addr),
        .buffer_wdata   (buffer_wdata),
        .sample_read    (sample_read),
        .sample_addr    (sample_addr),
        .sample_rdata   (sample_rdata),
        .cov_enable     (cov_enable),
        .cov_write      (cov_write),
        .cov_bank_addr  (cov_bank_addr),
        .cov_wdata      (cov_wdata),
        .cov_rdata      (cov_rdata),
        .eig_enable     (eig_enable),
        .eig_write      (eig_write),
        .eig_bank_addr  (eig_bank_addr),
        .eig_bank_wdata (eig_bank_wdata),
        .smp_enable     (smp_enable),
        .smp_write      (smp_write),
        .smp_addr       (smp_addr),
        .smp_wdata      (smp_wdata),
        .smp_rdata      (smp_rdata)
    );

    // Sample buffers
    mwf_sram_256x32 #(
        .TEST_STAGE (1)
    ) u_smp_buf0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (smp_enable[0]),
        .write           (smp_write[0]),
        .addr            (smp_addr[0]),
        .wdata           (smp_wdata[0]),
        .rdata           (smp_rdata[0]),
        .test_clk        (test_clk),
        .test_start      (test_start),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail[0])
    );

    mwf_sram_256x32 #(
        .TEST_STAGE (1)
    ) u_smp_buf1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (smp_enable[1]),
        .write           (smp_write[1]),
        .addr            (smp_addr[1]),
        .wdata           (smp_wdata[1]),
        .rdata           (smp_rdata[1]),
        .test_clk        (test_clk),
        .test_start      (test_start),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail[1])
    );

    // Covariance banks
    mwf_sram_512x64 #(
        .TEST_STAGE (0)
    ) u_cov_yy0 (
        .clk             (bank_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (cov_enable[0]),
        .write           (cov_write[0]),
        .addr            (cov_bank_addr[0]),
        .wdata           (cov_wdata[0]),
        .rdata           (cov_rdata[0]),
        .test_clk        (test_clk),
        .test_start      (test_start),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail[2])
    );

    mwf_sram_512x64 #(
        .TEST_STAGE (0)
    ) u_cov_yy1 (
        .clk             (bank_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (cov_enable[1]),
        .write           (cov_write[1]),
        .addr            (cov_bank_addr[1]),
        .wdata           (cov_wdata[1]),
        .rdata           (cov_rdata[1]),
        .test_clk        (test_clk),
        .test_start      (test_start),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail[3])
    );

    mwf_sram_512x64 #(
        .TEST_STAGE (0)
    ) u_cov_nn0 (
        .clk             (bank_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (cov_enable[2]),
        .write           (cov_write[2]),
        .addr            (cov_bank_addr[2]),
        .wdata           (cov_wdata[2]),
        .rdata           (cov_rdata[2]),
        .test_clk        (test_clk),
        .test_start      (test_start),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail[4])
    );

    mwf_sram_512x64 #(
        .TEST_STAGE (0)
    ) u_cov_nn1 (
        .clk             (bank_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (cov_enable[3]),
        .write           (cov_write[3]),
        .addr            (cov_bank_addr[3]),
        .wdata           (cov_wdata[3]),
        .rdata           (cov_rdata[3]),
        .test_clk        (test_clk),
        .test_start      (test_start),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail[5])
    );

    // Eigenvector bank
    mwf_sram_256x64 #(
        .TEST_STAGE (1)
    ) u_eig_bank (
        .clk             (bank_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (eig_enable),
        .write           (eig_write),
        .addr            (eig_bank_addr),
        .wdata           (eig_bank_wdata),
        .rdata           (eig_rdata),
        .test_clk        (test_clk),
        .test_start      (test_start),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail[7])
    );

    // Weight port and bank
    mwf_weight_port u_weight_port (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .wgt_ren     (wgt_ren),
        .wgt_ready   (wgt_ready),
        .wgt_addr    (wgt_addr),
        .wgt_rvalid  (wgt_rvalid),
        .wgt_rdata   (wgt_rdata),
        .wgt_update  (wgt_update),
        .push        (wgt_push),
        .push_addr   (wgt_push_addr),
        .push_data   (wgt_push_data),
        .push_ready  (wgt_push_ready),
        .solve_done  (solve_done),
        .bank_enable (wgt_enable),
        .bank_write  (wgt_write),
        .bank_addr   (wgt_bank_addr),
        .bank_wdata  (wgt_wdata),
        .bank_rdata  (wgt_bank_rdata),
        .pending     (weights_pending),
        .test_start  (test_start),
        .hold        (test_hold)
    );

    mwf_sram_512x64 #(
        .TEST_STAGE (1)
    ) u_wgt_bank (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (wgt_enable),
        .write           (wgt_write),
        .addr            (wgt_bank_addr),
        .wdata           (wgt_wdata),
        .rdata           (wgt_bank_rdata),
        .test_clk        (test_clk),
        .test_start      (test_start),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail[6])
    );

    // Register port, host side and core side
    mwf_reg_port u_reg_port (
        .clk_reg       (clk_reg),
        .rst_n         (port_rst_n),
        .core_active   (port_core_active),
        .scan_en       (scan_en),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .request       (request),
        .command_we    (command_we),
        .command_addr  (command_addr),
        .command_wdata (command_wdata),
        .answer        (answer),
        .answer_rdata  (answer_rdata)
    );

    mwf_reg_file u_reg_file (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .host_active       (core_reg_rst_n),
        .scan_en           (scan_en),
        .request           (request),
        .command_we        (command_we),
        .command_addr      (command_addr),
        .command_wdata     (command_wdata),
        .answer            (answer),
        .answer_rdata      (answer_rdata),
        .cfg_solve_quarter (cfg_solve_quarter),
        .cfg_kyy           (cfg_kyy),
        .cfg_knn           (cfg_knn),
        .cfg_loading       (cfg_loading),
        .cfg_floor         (cfg_floor),
        .busy              (busy),
        .solving           (solving),
        .clearing          (clearing),
        .buffer_full       (buffer_full),
        .weights_pending   (weights_pending),
        .frame_done        (frame_done),
        .weights_done      (wgt_update),
        .beat_dropped      (beat_dropped),
        .frame_aborted     (frame_aborted),
        .memtest_start     (memtest_start),
        .memtest_running   (memtest_running),
        .memtest_done      (memtest_done),
        .memtest_fail      (memtest_fail)
    );

    // Memory self-test
    mwf_mem_test u_mem_test (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .start           (memtest_start),
        .running         (memtest_running),
        .done            (memtest_done),
        .mem_fail        (memtest_fail),
        .test_start      (test_start),
        .hold            (test_hold),
        .test_clk        (test_clk),
        .test_select     (test_select),
        .test_enable     (test_enable),
        .test_write      (test_write),
        .test_addr       (test_addr),
        .test_value      (test_value),
        .test_background (test_background),
        .test_fail       (test_fail)
    );

    // Scan chains are stitched after placement
    assign scan_out = 9'd0;

endmodule
