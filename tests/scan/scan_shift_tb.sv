// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CHECKED_BITS = 200;
  localparam realtime PERIOD = 40ns;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic smp_ready;
  logic wgt_ready;
  logic wgt_rvalid;
  logic [63:0] wgt_rdata;
  logic wgt_update;
  logic reg_ack;
  logic [31:0] reg_rdata;

  mwf_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .clk_reg(clk_reg),
    .rst_reg_n(1'b1),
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
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at the shift rate
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) clk_reg = ~clk_reg;

  int length [CHAINS];
  string clock_name [CHAINS];
  logic pattern [CHAINS][$];
  logic observed [CHAINS][$];

  // Read the chain lengths from the stitching report
  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int chain_length;
    string clock;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open chain file %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d clock %s length %d", chain, clock, chain_length) == 3) begin
        if (chain < 0 || chain >= CHAINS || length[chain] != 0 || chain_length < 1) begin
          $fatal(1, "scan: bad chain line: %s", line);
        end
        length[chain] = chain_length;
        clock_name[chain] = clock;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $fatal(1, "scan: chain %0d is missing from %s", k, path);
      end
    end
  endtask

  // Return the first delay at which the observed bits repeat the pattern
  function automatic int arrival(input int chain);
    int matched;
    for (int delay = 1; delay < observed[chain].size(); delay++) begin
      matched = 0;
      for (int bit_index = 0; bit_index + delay - 1 < observed[chain].size() && bit_index < CHECKED_BITS; bit_index++) begin
        if (observed[chain][bit_index + delay - 1] !== pattern[chain][bit_index]) begin
          break;
        end
        matched++;
      end
      if (matched >= CHECKED_BITS) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string chain_file;
    int longest;
    int cycles;
    int failures;
    int mismatches;
    int first;
    int unsigned state;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    read_chains(chain_file);

    // Draw a distinct bit stream for every chain
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9E37_79B9 * (k + 1);
      longest = (length[k] > longest) ? length[k] : longest;
      for (int n = 0; n < length[k] + CHECKED_BITS; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k].push_back(state[0]);
      end
    end
    cycles = longest + CHECKED_BITS;
    $display("scan: shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // Shift: drive before each rising edge, sample after it
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = (n < pattern[k].size()) ? pattern[k][n] : 1'b0;
      end
      @(posedge clk);
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k].push_back(scan_out[k]);
      end
      if ((n + 1) % 500 == 0) begin
        $display("scan: %0d cycles shifted", n + 1);
      end
    end

    // Compare each output with its input delayed by the chain's length
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      mismatches = 0;
      first = -1;
      for (int bit_index = 0; bit_index < CHECKED_BITS; bit_index++) begin
        if (observed[k][bit_index + length[k] - 1] !== pattern[k][bit_index]) begin
          mismatches++;
          if (first < 0) begin
            first = bit_index;
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %0d on %s, %0d flops: %0d bits arrived in order", k, clock_name[k], length[k], CHECKED_BITS);
      end else begin
        failures++;
        $error("scan: chain %0d on %s, %0d flops: %0d of %0d bits wrong, first at bit %0d; the pattern arrives after %0d cycles",
               k, clock_name[k], length[k], mismatches, CHECKED_BITS, first, arrival(k));
      end
    end

    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
