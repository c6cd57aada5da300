`timescale 1ps / 1ps

// Power run harness

module power_harness;

  localparam longint CheckDelay = 1000;

  mwf_engine_tb bench ();

  longint stop_ps;
  longint edge_ps;
  int edges = 0;
  bit ready_before = 1'b0;
  bit read_before = 1'b0;
  bit ack_before = 1'b0;
  bit request_before = 1'b0;
  bit request_write = 1'b0;
  logic [7:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] answer_rdata;

  // Preload every memory word and read data latch with a seeded pattern
  // A memory holds some value after power-up. Words left unknown would count no switching on the nets they
  // reach, so each word and each output latch starts from a xorshift64 sequence. Every run takes the same
  // seed, so that the runs repeat, and +memory_seed=N changes it for a trial.
  localparam longint unsigned MemorySeed = 64'h9e37_79b9_7f4a_7c15;

  longint unsigned pattern;

  function automatic longint unsigned next_word();
    pattern ^= pattern << 13;
    pattern ^= pattern >> 7;
    pattern ^= pattern << 17;
    return pattern;
  endfunction

  initial begin : preload
    if (!$value$plusargs("memory_seed=%d", pattern))
      pattern = MemorySeed;
    $display("POWER memory seed %0d", pattern);
    foreach (bench.dut.\u_smp_buf0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address])
      bench.dut.\u_smp_buf0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'(next_word());
    bench.dut.\u_smp_buf0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = 32'(next_word());
    foreach (bench.dut.\u_smp_buf1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address])
      bench.dut.\u_smp_buf1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'(next_word());
    bench.dut.\u_smp_buf1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = 32'(next_word());
    foreach (bench.dut.\u_cov_yy0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address])
      bench.dut.\u_cov_yy0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = next_word();
    bench.dut.\u_cov_yy0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = next_word();
    foreach (bench.dut.\u_cov_yy1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address])
      bench.dut.\u_cov_yy1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = next_word();
    bench.dut.\u_cov_yy1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = next_word();
    foreach (bench.dut.\u_cov_nn0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address])
      bench.dut.\u_cov_nn0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = next_word();
    bench.dut.\u_cov_nn0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = next_word();
    foreach (bench.dut.\u_cov_nn1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address])
      bench.dut.\u_cov_nn1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = next_word();
    bench.dut.\u_cov_nn1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = next_word();
    foreach (bench.dut.\u_eig_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address])
      bench.dut.\u_eig_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = next_word();
    bench.dut.\u_eig_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = next_word();
    foreach (bench.dut.\u_wgt_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address])
      bench.dut.\u_wgt_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = next_word();
    bench.dut.\u_wgt_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = next_word();
  end

  // End the run at the close of the activity window
  initial begin : window_end
    if ($value$plusargs("power_stop_ps=%d", stop_ps)) begin
      #(stop_ps);
      $display("POWER stop time %0d edges %0d", $time, edges);
      $finish;
    end
  end

  // Log the port events of each core clock edge
  // The ports are read 1 ns after the edge, where the outputs it launched have settled and the inputs it took
  // still stand, as the testbench itself reads them.
  always @(posedge bench.clk) begin
    edges++;
    edge_ps = $time;
    #(CheckDelay);
    if (bench.smp_valid && ready_before && bench.smp_frame_start)
      $display("POWER frame_start edge %0d time %0d", edges, edge_ps);
    if (bench.wgt_update)
      $display("POWER update edge %0d time %0d", edges, edge_ps);
    if (bench.wgt_ren && !read_before)
      $display("POWER read edge %0d time %0d", edges, edge_ps);
    if (!bench.wgt_ren && read_before)
      $display("POWER read_end edge %0d time %0d", edges, edge_ps);
    // Close a transfer before taking the next one, whose request can rise at the same edge
    // The host sets a transfer's fields before it raises the request and may set the next one's as soon as it
    // sees the acknowledge, so the fields are taken as the request rises. The read data stand while the
    // acknowledge is high.
    if (bench.reg_ack)
      answer_rdata = bench.reg_rdata;
    if (!bench.reg_ack && ack_before) begin
      $display("POWER register_done edge %0d time %0d", edges, edge_ps);
      // Mark the self-test's start and the reads of MEMTEST that see it running or done
      if (request_addr == 8'h08 && request_write && request_wdata[0])
        $display("POWER memtest_start edge %0d time %0d", edges, edge_ps);
      if (request_addr == 8'h08 && !request_write && answer_rdata[0])
        $display("POWER memtest_running edge %0d time %0d", edges, edge_ps);
      if (request_addr == 8'h08 && !request_write && answer_rdata[1])
        $display("POWER memtest_done edge %0d time %0d", edges, edge_ps);
    end
    if (bench.reg_req && !request_before) begin
      $display("POWER register_start edge %0d time %0d", edges, edge_ps);
      request_write = bench.reg_we;
      request_addr = bench.reg_addr;
      request_wdata = bench.reg_wdata;
    end
    ready_before = bench.smp_ready;
    read_before = bench.wgt_ren;
    ack_before = bench.reg_ack;
    request_before = bench.reg_req;
  end

  // Give the last core clock edge of the run
  final
    $display("POWER end edge %0d time %0d", edges, edge_ps);

endmodule
