// Clock gate monitors

// Check one clock gate cell: it passes an edge only with its enable or scan_en high, its test
// enable is scan_en, and a unit gate passes no edge while the bench holds gates_quiet.
// It is bound to the kit cell, whose instances keep their names in every view of the design.
module mwf_gate_watch (
    input logic CLK,
    input logic GATE,
    input logic SCE,
    input logic GCLK
);

  localparam int Units = 4;
  localparam string UnitGates [Units] = '{"u_update_gate", "u_solver_gate", "u_rsqrt_gate", "u_bank_gate"};

  string path;
  int unit = -1;
  logic enable_low = 1'b0;
  int edges = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void gate_fail(input string message);
    $display("[%0d] BENCH FAIL %s: clock gate %s %s at %0.3f ns", mwf_engine_tb.clk_edges, mwf_engine_tb.test,
             path, message, $realtime);
    $error("clock gate %s %s", path, message);
    $finish;
  endfunction

  // Register the gate with the bench
  initial begin
    path = $sformatf("%m");
    for (int u = 0; u < Units; u++)
      if (contains(path, UnitGates[u]))
        unit = u;
    mwf_engine_tb.gate_cells++;
    if (unit >= 0)
      mwf_engine_tb.unit_gates++;
  end

  // Follow the enable as the cell's latch does while the clock is low
  always @(CLK or GATE)
    if (!CLK)
      enable_low = GATE;

  always @(posedge CLK)
    if (mwf_engine_tb.armed && SCE !== mwf_engine_tb.scan_en)
      gate_fail($sformatf("has test enable %b while scan_en is %b", SCE, mwf_engine_tb.scan_en));

  always @(posedge GCLK) begin
    if (mwf_engine_tb.armed && enable_low !== 1'b1 && mwf_engine_tb.scan_en !== 1'b1)
      gate_fail("passed an edge with its enable low");
    if (unit >= 0 && mwf_engine_tb.gates_quiet)
      gate_fail("passed an edge while its unit must be stopped");
    edges++;
  end

  // Report a unit clock's edges at the start of each quiet window
  always @(posedge mwf_engine_tb.gates_quiet)
    if (unit >= 0)
      $display("[%0d] %s: %0d edges before this window", mwf_engine_tb.clk_edges, UnitGates[unit], edges);

endmodule

bind sg13g2_slgcp_1 mwf_gate_watch u_gate_watch (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
);
