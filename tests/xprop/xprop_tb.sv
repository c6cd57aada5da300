// Control outputs after reset

`timescale 1ns / 10ps

module xprop_tb;

  localparam realtime CLK_PERIOD = 8.695ns;
  localparam realtime CLK_REG_PERIOD = 50ns;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 1000;
  localparam int CHECK_FROM = 2;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n;
  logic rst_reg_n;
  logic smp_ready;
  logic wgt_ready;
  logic wgt_rvalid;
  logic [63:0] wgt_rdata;
  logic wgt_update;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  mwf_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_data(128'd0),
    .smp_bin(6'd0),
    .smp_frame_start(1'b0),
    .smp_voice(1'b0),
    .wgt_ren(1'b0),
    .wgt_ready(wgt_ready),
    .wgt_addr(9'd0),
    .wgt_rvalid(wgt_rvalid),
    .wgt_rdata(wgt_rdata),
    .wgt_update(wgt_update),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CLK_REG_PERIOD / 2) clk_reg = ~clk_reg;

  int clk_edges;
  int clk_reg_edges;
  int unknown_samples;
  bit checking = 1'b0;

  // Count edges from the start of reset
  always @(posedge clk) clk_edges++;
  always @(posedge clk_reg) clk_reg_edges++;

  task automatic report_unknown(input string name, input string value, input int cycle);
    unknown_samples++;
    if (unknown_samples <= 20) begin
      $error("xprop: %s is %s at %0t (cycle %0d of its clock)", name, value, $realtime, cycle);
    end
  endtask

  // Sample the core's outputs between its edges
  always @(negedge clk) begin
    if (checking && clk_edges >= CHECK_FROM) begin
      if ($isunknown(smp_ready)) report_unknown("smp_ready", $sformatf("%b", smp_ready), clk_edges);
      if ($isunknown(wgt_ready)) report_unknown("wgt_ready", $sformatf("%b", wgt_ready), clk_edges);
      if ($isunknown(wgt_rvalid)) report_unknown("wgt_rvalid", $sformatf("%b", wgt_rvalid), clk_edges);
      if ($isunknown(wgt_update)) report_unknown("wgt_update", $sformatf("%b", wgt_update), clk_edges);
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), clk_edges);
    end
  end

  // Sample the register port's acknowledge between its edges
  always @(negedge clk_reg) begin
    if (checking && clk_reg_edges >= CHECK_FROM) begin
      if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack), clk_reg_edges);
    end
  end

  initial begin
    unknown_samples = 0;
    $timeformat(-9, 1, " ns", 10);
    checking = 1'b1;

    // Assert both resets from X ahead of the first clock edge
    # 1ns;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("xprop: both resets asserted at %0t, checks from edge %0d of each clock", $realtime, CHECK_FROM);

    // Hold both resets, then release them apart
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 3) rst_n = 1'b1;
    $display("xprop: rst_n released at %0t", $realtime);
    repeat (2) @(posedge clk_reg);
    #(CLK_REG_PERIOD / 3) rst_reg_n = 1'b1;
    $display("xprop: rst_reg_n released at %0t", $realtime);

    // Idle with clocks running
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 250 == 0) begin
        $display("xprop: %0d idle cycles, %0d unknown samples", cycle, unknown_samples);
      end
    end
    @(negedge clk);

    if (unknown_samples > 0) begin
      $fatal(1, "XPROP FAIL: %0d unknown samples of control outputs", unknown_samples);
    end
    $display("XPROP PASS: smp_ready, wgt_ready, wgt_rvalid, wgt_update, reg_ack and scan_out known over %0d core and %0d register-port cycles",
             clk_edges - CHECK_FROM + 1, clk_reg_edges - CHECK_FROM + 1);
    $finish;
  end

endmodule
