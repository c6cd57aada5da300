`timescale 1ns / 1ps

// MWF engine testbench

module mwf_engine_tb;

  // Bench timing
  localparam real DriveDelay = 2.0;
  localparam real SampleDelay = 1.0;
  localparam real RegisterPeriod = 50.0;
  localparam real MinResetWidth = 100.0;

  // Interface figures
  localparam int ReadLatency = 3;
  localparam int RegisterAckEdges = 8;
  localparam int BeatCycles = 4;
  localparam int FrameCyclesLimit = 36000;
  localparam int LatencyLimit = 46000;
  localparam int UpdateWaitLimit = 80000;
  localparam int Never = 32'h7fff_ffff;
  localparam int MaxFrames = 16;
  localparam int CounterFull = 16'hFFFF;

  // Frame time and latency that the workload run measured at two solver multipliers.
  // Its frames take the same cycles on every run, so the run fails when a change makes either figure larger.
  // The write buffer's whole-group writes added 3 cycles to the 25,554 measured at the first freeze.
  localparam int FrameCyclesRecorded = 25557;

  // Register map
  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegCtrl = 8'h01;
  localparam logic [7:0] RegForget = 8'h02;
  localparam logic [7:0] RegLoading = 8'h03;
  localparam logic [7:0] RegFloor = 8'h04;
  localparam logic [7:0] RegStatus = 8'h05;
  localparam logic [7:0] RegFrames = 8'h06;
  localparam logic [7:0] RegErrors = 8'h07;
  localparam logic [7:0] RegMemtest = 8'h08;
  localparam logic [31:0] IdValue = 32'h4D57_4631;
  localparam logic [31:0] StatusBusy = 32'h01;
  localparam logic [31:0] StatusSolving = 32'h02;
  localparam logic [31:0] StatusClearing = 32'h04;
  localparam logic [31:0] StatusBuffer0 = 32'h08;
  localparam logic [31:0] StatusBuffer1 = 32'h10;
  localparam logic [31:0] StatusPending = 32'h20;
  localparam logic [31:0] StatusAll = 32'h3f;
  localparam logic [63:0] UnitWord = 64'h0000_0000_0010_0000;

  // Memory self-test
  localparam logic [31:0] MemtestRunning = 32'h1;
  localparam logic [31:0] MemtestDone = 32'h2;
  localparam int MemtestAccesses = 10240;
  localparam int MemtestLimit = 10300;
  localparam int Memories = 8;
  localparam string MemoryNames [Memories] = '{
    "u_smp_buf0", "u_smp_buf1", "u_cov_yy0", "u_cov_yy1", "u_cov_nn0", "u_cov_nn1", "u_wgt_bank", "u_eig_bank"
  };
  localparam int MemoryWords [Memories] = '{256, 256, 512, 512, 512, 512, 512, 256};
  localparam int MemoryBits [Memories] = '{32, 32, 64, 64, 64, 64, 64, 64};
  localparam int FaultStuck = 1;
  localparam int FaultAlias = 2;
  localparam int FaultBridge = 3;

  // Runs
  localparam int Tests = 27;
  localparam string TestNames [Tests] = '{
    "workload", "partial", "idle", "reset_core", "reset_reg", "stream", "collide", "regs", "onset", "queue",
    "loud", "vectors", "idle_after", "settled", "merge", "dropped", "aborted", "gates", "idle_start",
    "short_reset", "release_edge", "memtest", "memtest_faults", "memtest_frames", "memtest_reset",
    "memtest_launch", "memtest_update"
  };
  localparam int TestCycles [Tests] = '{
    260000, 340000, 30000, 180000, 110000, 120000, 180000, 150000, 180000, 180000, 180000, 240000,
    140000, 500000, 150000, 300000, 300000, 80000, 120000, 30000, 60000, 80000, 240000, 160000, 90000, 60000, 150000
  };

  string test;
  string next_test;
  int test_index;
  int next_index;
  real period_ns;

  function automatic int test_number(input string name);
    for (int i = 0; i < Tests; i++)
      if (TestNames[i] == name)
        return i;
    return -1;
  endfunction

  // Select the run, and the test that +then= plays after it
  function automatic void select_test();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("then=%s", next_test))
      next_test = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    test_index = test_number(test);
    next_index = test_number(next_test);
  endfunction

  // Clocks
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  real clk_rise_time = -1.0;
  real reg_rise_time = -1.0;

  // Keep clk events on a 5 ps grid and clk_reg events 2 ps off it.
  // No edge of one clock then meets an event of the other.
  initial begin : core_clock
    int period_ps;
    int high_ps;
    select_test();
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    #5.0;
    forever begin
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Shift the register clock's phase from run to run
  initial begin : register_clock
    int phase_ps;
    select_test();
    phase_ps = 2002 + 4995 * ((test_index < 0) ? 0 : test_index);
    #(phase_ps / 1000.0);
    forever begin
      reg_rise_time = $realtime;
      clk_reg = 1'b1;
      #(RegisterPeriod / 2.0);
      clk_reg = 1'b0;
      #(RegisterPeriod / 2.0);
    end
  end

  // Ports
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [127:0] smp_data = '0;
  logic [5:0] smp_bin = '0;
  logic smp_frame_start = 1'b0;
  logic smp_voice = 1'b0;
  logic wgt_ren = 1'b0;
  logic wgt_ready;
  logic [8:0] wgt_addr = '0;
  logic wgt_rvalid;
  logic [63:0] wgt_rdata;
  logic wgt_update;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  mwf_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_bin(smp_bin),
    .smp_frame_start(smp_frame_start),
    .smp_voice(smp_voice),
    .wgt_ren(wgt_ren),
    .wgt_ready(wgt_ready),
    .wgt_addr(wgt_addr),
    .wgt_rvalid(wgt_rvalid),
    .wgt_rdata(wgt_rdata),
    .wgt_update(wgt_update),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data, with a marker bit above each word to find the end of a file
  logic [32:0] case_config [0:4 * MaxFrames + 3];
  logic [1:0] case_voice [0:MaxFrames];
  logic [128:0] case_beats [0:64 * MaxFrames - 1];
  logic [64:0] case_weights [0:512 * MaxFrames - 1];
  int case_frames;
  int case_sets;
  bit case_config_per_frame;

  // Bench state
  int clk_edges = 0;
  real clk_edge_time = 0.0;
  int reg_edges = 0;
  real reg_edge_time = 0.0;
  bit armed = 1'b0;
  int core_ready_edge = Never;
  int reg_ready_core = Never;
  int reg_ready_port = Never;
  bit register_reset_hit = 1'b0;
  int update_count = 0;
  int update_edges [$];
  int frame_first_edge [0:MaxFrames - 1];
  int frame_last_edge [0:MaxFrames - 1];
  int beat_wait = 0;
  int read_mismatches = 0;
  int reads_first = 0;
  int reads_second = 0;
  bit seen_second [0:511];

  // Unit clock windows: the gate bench binds a monitor to every clock gate cell, which fails on an
  // edge of a unit clock while gates_quiet is high and counts the gates it watches
  bit gates_quiet = 1'b0;
  int gate_cells = 0;
  int unit_gates = 0;
  int quiet_from = 0;

  // Set while the process of the later tests runs one
  bit later_running = 1'b0;

  // Set while the process of the self-test runs one
  bit memory_running = 1'b0;

  // Self-test state: edge S of the running test (Never before the first START after rst_n), and the port
  // flags around S. The port takes reg_req into a register at the edge that starts a transfer and raises its
  // request at the next clk_reg edge, so the bench counts an access from that edge (the transfer's base edge).
  int memtest_edge = Never;
  bit memtest_hold = 1'b0;
  int access_offset = -1;
  bit start_watch = 1'b0;
  int start_seen_edge = Never;
  int transfer_base_edge = 0;
  int last_ready_edge = -1;
  int last_beat_edge = -1;
  int last_update_edge = -1;

  // DONE lies after edge S + done_after and at or before S + done_by, over the tests of equal length
  int done_after = 0;
  int done_by = Never;

  // Memory watches bound to the SRAM model: faults to plant and the self-test's trace at the pins
  int memory_watches [Memories];
  int memory_watch_unknown = 0;
  bit memory_log_on = 1'b0;
  int memory_log_round = 0;
  int memory_check_round = 0;
  int memory_reports = 0;
  int memory_complete [Memories];
  int memory_errors [Memories];
  int solid_last_edge [Memories];
  int checker_read_edge [Memories];
  int fault_kind = 0;
  int fault_memory = -1;
  int fault_address = 0;
  int fault_other = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;
  int bridge_changes = 0;
  int bridge_first_edge = Never;

  // Reset history
  real core_fall_time = -1000.0;
  real core_rise_time = -1000.0;
  real reg_fall_time = -1000.0;
  int core_release_edge = -100;
  bit core_release_scan = 1'b0;
  int core_fall_reg_edge = 0;
  bit core_window_open = 1'b0;
  bit window_allowed = 1'b0;
  int window_acks = 0;
  real transfer_start_time = -1.0;
  int last_ack_edge = 0;

  // Weight reads taken and refused
  int reads_taken = 0;
  int reads_refused = 0;
  int refused_since_release = 0;
  int first_taken_edge = -1;

  // Read kinds: a word of either of two sets, one word of a group version, or part of a group read
  typedef enum {ReadWord, ReadVersionWord, ReadGroup, ReadAroundStart} read_kind_t;

  typedef struct {
    logic [8:0] address;
    logic [63:0] first;
    logic [63:0] second;
    int request_edge;
    bit ordered;
    read_kind_t kind;
    int position;
    int old_set;
    int new_set;
  } read_t;

  read_t reads [$];

  typedef struct {
    logic [127:0] data;
    logic [5:0] bin;
    logic start;
  } beat_t;

  beat_t plan [$];

  // Report progress
  function automatic void note(input string message);
    $display("[%0d] %s: %s", clk_edges, test, message);
  endfunction

  // Stop the run on a failed check
  function automatic void fail(input string message);
    $display("[%0d] BENCH FAIL %s: %s", clk_edges, test, message);
    $error("%s", message);
    $finish;
  endfunction

  // Advance to the drive point of the next clk cycle
  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(DriveDelay);
    end
  endtask

  // Advance to the drive point of the next clk_reg cycle
  task automatic tick_reg(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk_reg);
      #(DriveDelay);
    end
  endtask

  // Case files

  // Read the four files of a case and check their lengths
  task automatic load_case(input string name);
    string path;
    int expected_sets;
    for (int i = 0; i < 4 * MaxFrames + 4; i++)
      case_config[i] = {1'b1, 32'b0};
    for (int i = 0; i <= MaxFrames; i++)
      case_voice[i] = 2'b10;
    for (int i = 0; i < 64 * MaxFrames; i++)
      case_beats[i] = {1'b1, 128'b0};
    for (int i = 0; i < 512 * MaxFrames; i++)
      case_weights[i] = {1'b1, 64'b0};
    path = {"tests/cases/", name};
    $readmemh({path, ".cfg.hex"}, case_config);
    $readmemh({path, ".voice.hex"}, case_voice);
    $readmemh({path, ".beats.hex"}, case_beats);
    $readmemh({path, ".weights.hex"}, case_weights);

    case_frames = 0;
    while (case_frames < MaxFrames && !case_voice[case_frames][1])
      case_frames++;
    case_sets = 0;
    while (case_sets < MaxFrames && !case_weights[case_sets * 512][64])
      case_sets++;
    if (case_frames == 0)
      fail($sformatf("case %s: no frames", name));
    if (!case_voice[MaxFrames][1])
      fail($sformatf("case %s: more than %0d frames", name, MaxFrames));

    // Take one configuration for the case, or one for every frame
    case_config_per_frame = !case_config[4][32];
    for (int i = 0; i < (case_config_per_frame ? 4 * case_frames : 4); i++)
      if (case_config[i][32])
        fail($sformatf("case %s: configuration file ends at line %0d", name, i));
    if (case_config_per_frame && !case_config[4 * case_frames][32])
      fail($sformatf("case %s: configuration file longer than %0d frames", name, case_frames));
    for (int i = 0; i < case_frames * 64; i++)
      if (case_beats[i][128])
        fail($sformatf("case %s: beat file ends at line %0d", name, i));
    for (int i = 0; i < case_sets * 512; i++)
      if (case_weights[i][64])
        fail($sformatf("case %s: weight file ends at line %0d", name, i));
    expected_sets = 0;
    for (int f = 0; f < case_frames; f++)
      if (!frame_config(f, RegCtrl)[0] || f % 4 == 0)
        expected_sets++;
    if (case_sets != expected_sets)
      fail($sformatf("case %s: %0d weight sets for %0d frames", name, case_sets, case_frames));
    note($sformatf("case %s: %0d frames, %0d weight sets", name, case_frames, case_sets));
  endtask

  // Value of a configuration register for a frame of the case
  function automatic logic [31:0] frame_config(input int frame, input logic [7:0] address);
    return case_config[(case_config_per_frame ? 4 * frame : 0) + int'(address - RegCtrl)][31:0];
  endfunction

  function automatic logic [63:0] set_word(input int set, input int address);
    return case_weights[set * 512 + address][63:0];
  endfunction

  function automatic logic [63:0] default_word(input int address);
    logic [8:0] word = address[8:0];
    if (word[8] == 1'b0 && word[1:0] == 2'd0)
      return UnitWord;
    if (word[8] == 1'b1 && word[1:0] == 2'd2)
      return UnitWord;
    return 64'd0;
  endfunction

  // Word of a set, or the default word for set -1
  function automatic logic [63:0] expected_word(input int set, input int address);
    return (set < 0) ? default_word(address) : set_word(set, address);
  endfunction

  function automatic logic case_voice_of(input int frame);
    return case_voice[frame][0];
  endfunction

  // Monitors

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    clk_edge_time <= $realtime;
  end

  always @(posedge clk_reg) begin
    reg_edges <= reg_edges + 1;
    reg_edge_time <= $realtime;
  end

  real reg_release_time = -1000.0;

  // Take or refuse the read requested for this clk edge, as wgt_ready says before the edge
  always @(posedge clk) begin
    if (reads.size() != 0 && reads[$].request_edge == clk_edges + 1) begin
      if (wgt_ready === 1'b1 && rst_n === 1'b1) begin
        reads_taken++;
        if (first_taken_edge < 0)
          first_taken_edge = clk_edges + 1;
      end else begin
        void'(reads.pop_back());
        reads_refused++;
        refused_since_release++;
      end
    end
  end

  // Note the clk_reg edge that starts a transfer
  always @(posedge clk_reg) begin
    if (!reg_req)
      transfer_start_time = -1.0;
    else if (transfer_start_time < 0.0 && reg_ack !== 1'b1 && rst_n && rst_reg_n
             && reg_edges + 1 >= register_ready_edge()) begin
      transfer_start_time = $realtime;
      transfer_base_edge = clk_edges + int'($floor(($realtime + RegisterPeriod - clk_rise_time) / period_ns));
    end
  end

  logic [3:0] core_flags_seen = 4'b0;
  logic [63:0] core_rdata_seen = '0;

  // Check that clk outputs change only in the time step of a clk edge
  always @(smp_ready or wgt_ready or wgt_rvalid or wgt_rdata or wgt_update) begin
    if (armed && $realtime != clk_rise_time)
      check_core_change();
    core_flags_seen = {smp_ready, wgt_ready, wgt_rvalid, wgt_update};
    core_rdata_seen = wgt_rdata;
  end

  function automatic string reset_cause();
    if ($realtime == core_fall_time)
      return " as rst_n fell";
    if ($realtime == core_rise_time)
      return " as rst_n rose";
    if ($realtime == reg_fall_time)
      return " as rst_reg_n fell";
    if ($realtime == reg_release_time)
      return " as rst_reg_n rose";
    return "";
  endfunction

  function automatic void check_core_change();
    logic [3:0] flags = {smp_ready, wgt_ready, wgt_rvalid, wgt_update};
    string names = "";
    bit falls_only = wgt_rdata === core_rdata_seen;
    for (int i = 0; i < 4; i++)
      if (flags[i] !== core_flags_seen[i] && flags[i] !== 1'b0)
        falls_only = 1'b0;

    // Allow falls at rst_n, and the direct resets of scan mode
    if ($realtime == core_fall_time && falls_only)
      return;
    if (scan_mode && ($realtime == core_fall_time || $realtime == core_rise_time))
      return;
    if (smp_ready !== core_flags_seen[3])
      names = {names, " smp_ready"};
    if (wgt_ready !== core_flags_seen[2])
      names = {names, " wgt_ready"};
    if (wgt_rvalid !== core_flags_seen[1])
      names = {names, " wgt_rvalid"};
    if (wgt_update !== core_flags_seen[0])
      names = {names, " wgt_update"};
    if (wgt_rdata !== core_rdata_seen)
      names = {names, " wgt_rdata"};
    if (names == "")
      return;
    fail($sformatf("%s changed at %0.3f ns, %0.3f ns after a clk edge%s", names.substr(1, names.len() - 1),
                   $realtime, $realtime - clk_rise_time, reset_cause()));
  endfunction

  logic register_ack_level = 1'b0;
  logic [31:0] register_rdata_level = '0;

  // Check that reg_ack and reg_rdata change only in the time step of a clk_reg edge
  always @(reg_ack or reg_rdata) begin
    if (armed && $realtime != reg_rise_time)
      check_register_change();
    register_ack_level = reg_ack;
    register_rdata_level = reg_rdata;
  end

  function automatic void check_register_change();
    string names = "";
    if ($realtime == reg_fall_time)
      return;
    if (scan_mode && ($realtime == core_fall_time || $realtime == core_rise_time))
      return;
    if (reg_ack !== register_ack_level)
      names = {names, " reg_ack"};
    if (reg_rdata !== register_rdata_level)
      names = {names, " reg_rdata"};
    if (names == "")
      return;
    fail($sformatf("%s changed at %0.3f ns, %0.3f ns after a clk_reg edge%s", names.substr(1, names.len() - 1),
                   $realtime, $realtime - reg_rise_time, reset_cause()));
  endfunction

  // Check every reset pulse against the minimum width
  always @(posedge rst_n)
    if (armed && $realtime - core_fall_time < MinResetWidth)
      fail($sformatf("rst_n pulse of %0.3f ns, below %0.1f ns", $realtime - core_fall_time, MinResetWidth));

  always @(posedge rst_reg_n)
    if (armed && $realtime - reg_fall_time < MinResetWidth)
      fail($sformatf("rst_reg_n pulse of %0.3f ns, below %0.1f ns", $realtime - reg_fall_time, MinResetWidth));

  bit ready_seen = 1'b0;
  bit update_seen = 1'b0;
  int quiet_until = -1;

  // Check the core-side outputs once a cycle
  always @(posedge clk) begin
    #(SampleDelay);
    if (armed)
      check_core_outputs();
  end

  function automatic void check_core_outputs();
    read_t request;

    if (!scan_mode && scan_out !== 9'd0)
      fail($sformatf("scan_out is %03h with scan_mode low", scan_out));

    // Find edge S, where smp_ready falls with no beat taken
    if (start_watch && rst_n && ready_seen && smp_ready === 1'b0 && !smp_valid) begin
      start_seen_edge = clk_edges;
      start_watch = 1'b0;
      memtest_edge = clk_edges;
      memtest_hold = 1'b1;
    end
    if (smp_valid && ready_seen && rst_n)
      last_beat_edge = clk_edges;
    if (smp_ready === 1'b1)
      last_ready_edge = clk_edges;
    if (wgt_update === 1'b1)
      last_update_edge = clk_edges;

    // Check the ports from edge S until the core reset.
    // A wgt_update pulse that rose at S-1 is still seen at S, where it is counted, but none may rise from S on.
    if (memtest_hold && rst_n && clk_edges >= memtest_edge) begin
      if (smp_ready !== 1'b0)
        fail($sformatf("smp_ready high at edge S+%0d of the self-test", clk_edges - memtest_edge));
      if (wgt_update !== 1'b0)
        fail($sformatf("wgt_update rose at edge S+%0d of the self-test", clk_edges - memtest_edge));
    end

    // Check the input rate after every taken beat
    if (smp_valid && ready_seen && rst_n)
      quiet_until = clk_edges + 2;
    if (smp_ready && clk_edges <= quiet_until)
      fail("smp_ready high within three cycles after a taken beat");
    ready_seen = smp_ready;

    // Check wgt_ready against the edges after rst_n rises
    if (!rst_n && wgt_ready !== 1'b0)
      fail("wgt_ready high while rst_n is low");
    if (rst_n && clk_edges - core_release_edge < 3 && !core_release_scan && wgt_ready !== 1'b0)
      fail($sformatf("wgt_ready high at edge %0d after rst_n rises", clk_edges - core_release_edge));
    if (rst_n && clk_edges - core_release_edge >= 3 && wgt_ready !== 1'b1)
      fail($sformatf("wgt_ready low at edge %0d after rst_n rises, outside a reset",
                     clk_edges - core_release_edge));

    // Check the outputs during a core reset
    if (!rst_n) begin
      if (smp_ready)
        fail("smp_ready high while rst_n is low");
      if (wgt_rvalid)
        fail("wgt_rvalid high while rst_n is low");
      if (wgt_update)
        fail("wgt_update high while rst_n is low");
    end

    // Count weight sets
    if (wgt_update) begin
      if (update_seen)
        fail("wgt_update high for two cycles");
      update_count++;
      update_edges.push_back(clk_edges + 1);
      note($sformatf("wgt_update %0d", update_count));
    end
    update_seen = wgt_update;

    // Match read results with their requests
    if (wgt_rvalid) begin
      if (reads.size() == 0) begin
        fail("wgt_rvalid with no read in flight");
      end else begin
        request = reads.pop_front();
        if (clk_edges != request.request_edge + ReadLatency)
          fail($sformatf("read of %03h requested at edge %0d returned at edge %0d",
                         request.address, request.request_edge, clk_edges + 1));
        case (request.kind)
          ReadWord: check_read(request);
          ReadVersionWord: check_version_word(request);
          ReadAroundStart: check_start_read(request);
          default: collect_group(request);
        endcase
      end
    end else if (reads.size() != 0 && clk_edges > reads[0].request_edge + ReadLatency) begin
      fail($sformatf("read of %03h requested at edge %0d did not return", reads[0].address,
                     reads[0].request_edge));
    end
  endfunction

  // Accept either word of a request, and never the first after the second
  function automatic void check_read(input read_t request);
    string problem = "";
    if (wgt_rdata !== request.first && wgt_rdata !== request.second)
      problem = "unexpected word";
    else if (request.ordered && request.first != request.second) begin
      if (wgt_rdata == request.second) begin
        seen_second[request.address] = 1'b1;
        reads_second++;
      end else if (seen_second[request.address]) begin
        problem = "old word after the new one";
      end else begin
        reads_first++;
      end
    end
    if (problem != "") begin
      read_mismatches++;
      if (read_mismatches <= 10)
        $display("[%0d] weight read %03h (ear %0d bin %0d mic %0d): %s, got %016h, expected %016h%s",
                 clk_edges, request.address, request.address[8], request.address[7:2],
                 request.address[1:0], problem, wgt_rdata, request.first,
                 (request.first == request.second) ? "" : $sformatf(" or %016h", request.second));
    end
  endfunction

  // Group versions: a group is {ear, bin}, and group_new marks one whose new version a read has returned
  bit group_new [0:127];
  logic [63:0] group_words [0:3];
  int group_collected = 0;
  int group_reads_old = 0;
  int group_reads_new = 0;
  int group_reads_same = 0;
  int word_reads_old = 0;
  int word_reads_new = 0;

  function automatic int group_of(input logic [8:0] address);
    return int'({address[8], address[7:2]});
  endfunction

  function automatic string word_name(input logic [8:0] address);
    return $sformatf("word %03h (ear %0d bin %0d mic %0d)", address, address[8], address[7:2], address[1:0]);
  endfunction

  // Accept the old or the new version of a word read alone, and never the old once its group was new
  function automatic void check_version_word(input read_t request);
    logic [63:0] old_word = expected_word(request.old_set, request.address);
    logic [63:0] new_word = expected_word(request.new_set, request.address);
    int group = group_of(request.address);
    if (wgt_rdata !== old_word && wgt_rdata !== new_word)
      fail($sformatf("%s read alone gives %016h, expected %016h or %016h", word_name(request.address),
                     wgt_rdata, old_word, new_word));
    if (old_word == new_word)
      return;
    if (wgt_rdata == new_word) begin
      group_new[group] = 1'b1;
      word_reads_new++;
    end else begin
      if (group_new[group])
        fail($sformatf("%s read alone gives the old version after its group gave the new one",
                       word_name(request.address)));
      word_reads_old++;
    end
  endfunction

  int start_reads_before = 0;
  int start_reads_after = 0;

  // A read taken before edge S returns its word, and one taken at S or later the default word
  function automatic void check_start_read(input read_t request);
    bit after_start = request.request_edge >= memtest_edge;
    logic [63:0] expected = after_start ? default_word(request.address) : request.first;
    if (after_start)
      start_reads_after++;
    else
      start_reads_before++;
    if (wgt_rdata !== expected)
      fail($sformatf("%s read at edge %s%0d gives %016h, expected %016h", word_name(request.address),
                     after_start ? "S+" : "S-", after_start ? request.request_edge - memtest_edge
                     : memtest_edge - request.request_edge, wgt_rdata, expected));
  endfunction

  // Gather the four words of a group read and check them as one version
  function automatic void collect_group(input read_t request);
    logic [8:0] base = {request.address[8:2], 2'd0};
    logic [63:0] old_word;
    logic [63:0] new_word;
    string pattern = "";
    bit all_old = 1'b1;
    bit all_new = 1'b1;
    bit differ = 1'b0;
    if (request.position == 0)
      group_collected = 0;
    group_words[request.address[1:0]] = wgt_rdata;
    group_collected++;
    if (request.position != 3)
      return;
    if (group_collected != 4)
      fail($sformatf("group read of ear %0d bin %0d returned %0d words", base[8], base[7:2], group_collected));

    for (int mic = 0; mic < 4; mic++) begin
      old_word = expected_word(request.old_set, base + mic);
      new_word = expected_word(request.new_set, base + mic);
      if (group_words[mic] !== old_word)
        all_old = 1'b0;
      if (group_words[mic] !== new_word)
        all_new = 1'b0;
      if (old_word != new_word)
        differ = 1'b1;
      if (group_words[mic] === old_word && group_words[mic] === new_word)
        pattern = {pattern, "="};
      else if (group_words[mic] === old_word)
        pattern = {pattern, "o"};
      else if (group_words[mic] === new_word)
        pattern = {pattern, "n"};
      else
        pattern = {pattern, "x"};
    end
    if (!all_old && !all_new) begin
      for (int mic = 0; mic < 4; mic++)
        $display("[%0d] group ear %0d bin %0d mic %0d: got %016h, old %016h, new %016h", clk_edges, base[8],
                 base[7:2], mic, group_words[mic], expected_word(request.old_set, base + mic),
                 expected_word(request.new_set, base + mic));
      fail($sformatf("group ear %0d bin %0d read at four consecutive edges mixes versions, mics 0 to 3 give %s (o old, n new, = both, x neither)",
                     base[8], base[7:2], pattern));
    end
    if (!differ) begin
      group_reads_same++;
    end else if (all_new) begin
      group_new[group_of(base)] = 1'b1;
      group_reads_new++;
    end else begin
      if (group_new[group_of(base)])
        fail($sformatf("group ear %0d bin %0d read whole gives the old version after the new one", base[8],
                       base[7:2]));
      group_reads_old++;
    end
  endfunction

  bit ack_seen = 1'b0;

  // Check the register port's handshake once a clk_reg cycle
  always @(posedge clk_reg) begin
    #(SampleDelay);
    if (armed)
      check_register_outputs();
  end

  function automatic void check_register_outputs();
    if (!rst_reg_n && reg_ack)
      fail("reg_ack high while rst_reg_n is low");

    // Check reg_ack from the fall of rst_n until the port takes transfers again
    if (core_window_open) begin
      if (reg_ack && reg_edges >= core_fall_reg_edge + 3)
        fail($sformatf("reg_ack high at edge %0d of clk_reg after rst_n fell", reg_edges - core_fall_reg_edge));
      if (reg_ack && !ack_seen) begin
        if (!window_allowed)
          fail($sformatf("reg_ack rose at edge %0d of clk_reg after rst_n fell, for a transfer the clk side had not answered",
                         reg_edges - core_fall_reg_edge));
        window_acks++;
      end
      if (rst_n && reg_ready_core != Never && reg_edges >= reg_ready_core)
        core_window_open = 1'b0;
    end
    if (reg_ack && !ack_seen && !reg_req)
      fail("reg_ack rose without reg_req");
    if (!reg_ack && ack_seen && reg_req && !register_reset_hit)
      fail("reg_ack fell while reg_req was high");
    if (!reg_ack && !reg_req && rst_n && rst_reg_n)
      register_reset_hit = 1'b0;
    ack_seen = reg_ack;
  endfunction

  // Resets

  // Tell whether now is within 1 ns of a clk edge
  function automatic bit near_clk_edge();
    real since = $realtime - clk_edge_time;
    return since < 1.0 || period_ns - since < 1.0;
  endfunction

  // Tell whether now is within 1 ns of a clk_reg edge
  function automatic bit near_reg_edge();
    real since = $realtime - reg_edge_time;
    return since < 1.0 || RegisterPeriod - since < 1.0;
  endfunction

  function automatic int register_ready_edge();
    return (reg_ready_core > reg_ready_port) ? reg_ready_core : reg_ready_port;
  endfunction

  // Note the fall of rst_n and whether the transfer in flight may still be acknowledged.
  // The clk side needs its two-flop synchronizer before it can answer, so a transfer
  // that started less than a clk period before the fall has not been answered.
  function automatic void note_core_fall();
    window_allowed = reg_req && reg_ack !== 1'b1 && transfer_start_time >= 0.0
                     && $realtime - transfer_start_time > period_ns;
    core_fall_reg_edge = reg_edges + int'(near_reg_edge());
    core_window_open = 1'b1;
    core_fall_time = $realtime;
    transfer_start_time = -1.0;
    core_release_scan = 1'b0;
  endfunction

  task automatic core_reset_assert();
    note_core_fall();
    rst_n = 1'b0;
    memtest_edge = Never;
    memtest_hold = 1'b0;
    start_watch = 1'b0;
    memory_log_on = 1'b0;
    reads.delete();
    ready_seen = 1'b0;
    core_ready_edge = Never;
    reg_ready_core = Never;
    register_reset_hit = 1'b1;
    #0.2;
    if (smp_ready !== 1'b0)
      fail("smp_ready not low at once when rst_n falls");
    if (wgt_ready !== 1'b0)
      fail("wgt_ready not low at once when rst_n falls");
  endtask

  // Hold rst_n low for the minimum width
  task automatic hold_core_reset();
    while ($realtime - core_fall_time < MinResetWidth)
      tick();
  endtask

  // Release rst_n at once, at least 1 ns away from a clk edge
  task automatic core_reset_rise();
    core_rise_time = $realtime;
    rst_n = 1'b1;
    core_release_edge = clk_edges;
    refused_since_release = 0;
    first_taken_edge = -1;
    core_ready_edge = clk_edges + 3;
    reg_ready_core = reg_edges + 3 + int'(near_reg_edge());
  endtask

  // Release rst_n and return in the cycle whose transfers edge 3 takes
  task automatic core_reset_release();
    hold_core_reset();
    core_reset_rise();
    tick();
    if (smp_ready !== 1'b0)
      fail("smp_ready high before edge 2 after rst_n rises");
    tick();
    if (smp_ready !== 1'b1)
      fail("smp_ready low after edge 2 after rst_n rises");
  endtask

  task automatic register_reset_assert();
    reg_fall_time = $realtime;
    rst_reg_n = 1'b0;
    reg_ready_port = Never;
    register_reset_hit = 1'b1;
    transfer_start_time = -1.0;
    #0.2;
    if (reg_ack !== 1'b0)
      fail("reg_ack not low at once when rst_reg_n falls");
  endtask

  task automatic register_reset_release();
    while ($realtime - reg_fall_time < MinResetWidth)
      tick_reg();
    reg_release_time = $realtime;
    rst_reg_n = 1'b1;
    reg_ready_port = reg_edges + 3 + int'(near_reg_edge());
  endtask

  // Reset both domains and return in the first cycle that edge 3 takes
  task automatic start_run();
    note($sformatf("clk %0.3f ns, clk_reg %0.1f ns", period_ns, RegisterPeriod));

    // Run both reset synchronizers high before asserting the pins.
    // Flops behind closed clock gates reset only on an edge of their reset net.
    tick_reg(4);
    note_core_fall();
    reg_fall_time = $realtime;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    memtest_edge = Never;
    memtest_hold = 1'b0;
    start_watch = 1'b0;
    memory_log_on = 1'b0;
    core_ready_edge = Never;
    reg_ready_core = Never;
    reg_ready_port = Never;
    tick(4);
    armed = 1'b1;
    tick_reg(2);
    register_reset_release();
    tick(3);
    core_reset_release();
    note("out of reset");
  endtask

  // Register port host

  bit request_write = 1'b0;
  int request_edge = 0;

  // Raise a request, away from a clk_reg edge
  task automatic register_raise(input logic write, input logic [7:0] address,
                                input logic [31:0] data);
    while (near_reg_edge())
      #0.5;
    if (reg_ack)
      fail("register request raised while reg_ack is high");
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_write = write;
    request_edge = reg_edges;
  endtask

  // Wait for reg_ack within the bound the interface gives
  task automatic register_wait_ack(output logic [31:0] data);
    int ready_edge;
    int start_edge;
    forever begin
      tick_reg();
      if (reg_ack) begin
        last_ack_edge = reg_edges;
        break;
      end
      ready_edge = register_ready_edge();
      if (ready_edge != Never) begin
        start_edge = (request_edge + 1 > ready_edge) ? request_edge + 1 : ready_edge;
        if (reg_edges >= start_edge + RegisterAckEdges)
          fail($sformatf("reg_ack not raised %0d edges after a transfer to %02h started",
                         RegisterAckEdges, reg_addr));
      end
    end
    data = reg_rdata;
  endtask

  // Lower the request and wait for reg_ack to fall
  task automatic register_close(input logic [31:0] data);
    int low_edge;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    low_edge = reg_edges + 1;
    forever begin
      tick_reg();
      if (!reg_ack)
        break;
      if (!request_write && reg_rdata !== data)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_edges >= low_edge + RegisterAckEdges)
        fail($sformatf("reg_ack not lowered %0d edges after reg_req fell", RegisterAckEdges));
    end
  endtask

  task automatic register_finish(output logic [31:0] data);
    register_wait_ack(data);
    register_close(data);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_raise(1'b1, address, data);
    register_finish(unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_raise(1'b0, address, 32'($urandom));
    register_finish(data);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected,
                                 input string label);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, data,
                     expected));
  endtask

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      RegCtrl: return 32'h0000_0001;
      RegForget: return 32'h0000_00ff;
      RegLoading: return 32'h00ff_ffff;
      RegFloor: return 32'h00ff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  // Write the case's configuration for a frame and read it back
  task automatic configure(input bit verify = 1'b1, input int frame = 0);
    for (int i = 0; i < 4; i++)
      register_write(RegCtrl + 8'(i), frame_config(frame, RegCtrl + 8'(i)));
    if (verify)
      expect_configuration("configuration", frame);
    note($sformatf("configured CTRL %0h FORGET %02h LOADING %06h FLOOR %06h for frame %0d",
                   frame_config(frame, RegCtrl), frame_config(frame, RegForget),
                   frame_config(frame, RegLoading), frame_config(frame, RegFloor), frame));
  endtask

  task automatic expect_configuration(input string label, input int frame = 0);
    for (int i = 0; i < 4; i++)
      register_expect(RegCtrl + 8'(i), frame_config(frame, RegCtrl + 8'(i)) & field_mask(RegCtrl + 8'(i)),
                      label);
  endtask

  // Poll STATUS until the clear phase has ended
  task automatic wait_clear();
    logic [31:0] status;
    int polls = 0;
    do begin
      register_read(RegStatus, status);
      polls++;
      if (polls > 40)
        fail("STATUS.CLEARING still high");
    end while ((status & StatusClearing) != 0);
  endtask

  // Poll STATUS until all bits of a mask are high
  task automatic wait_status(input logic [31:0] mask, input int polls_limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      register_read(RegStatus, status);
      polls++;
      if (polls > polls_limit)
        fail($sformatf("STATUS bits %02h never seen, last %02h", mask, status));
    end while ((status & mask) != mask);
  endtask

  // Poll FRAMES until a number of frames has been updated
  task automatic wait_updated(input int frames);
    logic [31:0] count;
    int polls = 0;
    do begin
      register_read(RegFrames, count);
      polls++;
      if (polls > 400)
        fail($sformatf("FRAMES.UPDATED stays at %0d, waiting for %0d", count[15:0], frames));
    end while (count[15:0] != 16'(frames));
  endtask

  // Sample stream

  int sent_edge = 0;

  // Offer one beat, hold it until it is taken and return after the taking edge
  task automatic send_beat(input logic [127:0] data, input logic [5:0] bin, input logic start,
                           input logic voice);
    // Keep the beat away from a clk edge when the caller comes from the register clock
    while (near_clk_edge())
      #0.5;
    beat_wait = 0;
    smp_valid = 1'b1;
    smp_data = data;
    smp_bin = bin;
    smp_frame_start = start;
    smp_voice = start ? voice : 1'($urandom);
    while (!smp_ready) begin
      tick();
      beat_wait++;
      if (beat_wait > UpdateWaitLimit)
        fail($sformatf("beat of bin %0d not taken", bin));
    end
    tick();
    sent_edge = clk_edges;
    smp_valid = 1'b0;
    smp_data = {$urandom, $urandom, $urandom, $urandom};
    smp_bin = 6'($urandom);
    smp_frame_start = 1'($urandom);
    smp_voice = 1'($urandom);
  endtask

  function automatic logic [127:0] noise_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Send beats without frame start
  task automatic send_strays(input int count);
    for (int i = 0; i < count; i++)
      send_beat(noise_data(), 6'($urandom), 1'b0, 1'b0);
  endtask

  // Plan a frame of the case: bin order, and garbage beats that later beats overwrite
  task automatic plan_frame(input int frame, input bit shuffle, input int duplicates);
    int order [64];
    int pick;
    int swap;
    beat_t beat;
    for (int i = 0; i < 64; i++)
      order[i] = i;
    if (shuffle) begin
      for (int i = 63; i > 0; i--) begin
        pick = $urandom_range(i, 0);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
    end
    plan.delete();
    for (int i = 0; i < 64; i++) begin
      beat.data = case_beats[frame * 64 + order[i]][127:0];
      beat.bin = 6'(order[i]);
      beat.start = (i == 0);
      plan.push_back(beat);
    end

    // Insert garbage for bins 1 to 62 of the order right after the start beat
    for (int d = 0; d < duplicates; d++) begin
      beat.data = noise_data();
      beat.bin = 6'(order[$urandom_range(62, 1)]);
      beat.start = 1'b0;
      plan.insert(1, beat);
    end
  endtask

  // Send the planned frame, holding its last beat until a number of weight sets if given
  task automatic send_plan(input int frame, input int hold_until_updates);
    int previous;
    for (int i = 0; i < plan.size(); i++) begin
      previous = sent_edge;
      if (i == plan.size() - 1 && hold_until_updates > 0) begin
        wait_updates(hold_until_updates);
        if (case_config_per_frame)
          configure(1'b1, frame);
        send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(frame));
      end else begin
        send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(frame));
        if (i > 0 && sent_edge - previous != BeatCycles)
          fail($sformatf("frame %0d beat %0d taken %0d edges after the previous one", frame, i,
                         sent_edge - previous));
      end
      if (i == 0)
        frame_first_edge[frame] = sent_edge;
    end
    frame_last_edge[frame] = sent_edge;
    note($sformatf("frame %0d (voice %0d) sent, last beat at edge %0d", frame,
                   case_voice_of(frame), sent_edge));
  endtask

  task automatic wait_updates(input int count, input int limit = UpdateWaitLimit);
    int start = clk_edges;
    while (update_count < count) begin
      if (clk_edges - start > limit)
        fail($sformatf("no wgt_update %0d within %0d cycles", count, limit));
      tick();
    end
  endtask

  // Weight port

  // Request one read at the next edge, which takes it only if wgt_ready is high
  task automatic request_read(input read_t request);
    request.request_edge = clk_edges + 1;
    reads.push_back(request);
    wgt_ren = 1'b1;
    wgt_addr = request.address;
    tick();
    wgt_ren = 1'b0;
    wgt_addr = 9'($urandom);
  endtask

  // Request one read, accepting either of two words
  task automatic read_weight(input int address, input logic [63:0] first, input logic [63:0] second,
                             input bit ordered = 1'b0);
    read_t request;
    request.address = address[8:0];
    request.first = first;
    request.second = second;
    request.ordered = ordered;
    request.kind = ReadWord;
    request.position = 0;
    request.old_set = -1;
    request.new_set = -1;
    request_read(request);
  endtask

  // Request one word of a group that a solve rewrites from one set to another
  task automatic read_version_word(input int address, input int old_set, input int new_set);
    read_t request;
    request.address = address[8:0];
    request.first = expected_word(old_set, address);
    request.second = expected_word(new_set, address);
    request.ordered = 1'b1;
    request.kind = ReadVersionWord;
    request.position = 0;
    request.old_set = old_set;
    request.new_set = new_set;
    request_read(request);
  endtask

  // Request the four words of a group at four consecutive edges, mics in random order
  task automatic read_group(input int ear, input int bin, input int old_set, input int new_set);
    int order [4] = '{0, 1, 2, 3};
    int pick;
    int swap;
    read_t request;
    for (int i = 3; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int p = 0; p < 4; p++) begin
      request.address = 9'(ear * 256 + bin * 4 + order[p]);
      request.first = expected_word(old_set, int'(request.address));
      request.second = expected_word(new_set, int'(request.address));
      request.ordered = 1'b1;
      request.kind = ReadGroup;
      request.position = p;
      request.old_set = old_set;
      request.new_set = new_set;
      request_read(request);
    end
  endtask

  task automatic drain_reads();
    int waited = 0;
    while (reads.size() != 0) begin
      tick();
      waited++;
      if (waited > ReadLatency + 4)
        fail("reads still in flight");
    end
  endtask

  task automatic check_reads(input string label);
    if (read_mismatches != 0)
      fail($sformatf("%s: %0d weight reads wrong", label, read_mismatches));
  endtask

  // Read all 512 words on consecutive cycles and compare them with a set (-1: default words)
  task automatic read_set(input int set, input string label);
    for (int a = 0; a < 512; a++)
      read_weight(a, expected_word(set, a), expected_word(set, a));
    drain_reads();
    check_reads(label);
    if (set < 0)
      note($sformatf("%s: 512 default words", label));
    else
      note($sformatf("%s: 512 words match set %0d", label, set));
  endtask

  // Frame sequences

  int play_base = 0;

  // Play the case, offering each last beat at the previous frame's wgt_update
  task automatic play_paced();
    int base = update_count;
    for (int f = 0; f < case_frames; f++)
      if (frame_config(f, RegCtrl)[0])
        fail("paced play needs every frame solved");
    play_base = base;
    fork
      begin
        for (int f = 0; f < case_frames; f++) begin
          plan_frame(f, 1'b0, 0);
          send_plan(f, (f == 0) ? 0 : base + f);
        end
      end
      begin
        for (int s = 0; s < case_sets; s++) begin
          wait_updates(base + s + 1);
          read_set(s, $sformatf("weights after frame %0d", s));
        end
      end
    join
  endtask

  // Longest wgt_update interval and longest latency of the last paced play
  task automatic paced_figures(output int frame_cycles, output int latency);
    frame_cycles = 0;
    latency = 0;
    for (int s = 0; s < case_sets; s++) begin
      if (s > 0 && update_edges[play_base + s] - update_edges[play_base + s - 1] > frame_cycles)
        frame_cycles = update_edges[play_base + s] - update_edges[play_base + s - 1];
      if (update_edges[play_base + s] - frame_last_edge[s] > latency)
        latency = update_edges[play_base + s] - frame_last_edge[s];
    end
  endtask

  // Runs

  // R6, R7: sustained workload, figures and exact weights
  task automatic test_workload();
    int frame_cycles;
    int latency;
    load_case("workload");
    start_run();
    configure();
    play_paced();
    paced_figures(frame_cycles, latency);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE weight_latency_cycles %0d", latency);
    if (frame_cycles > FrameCyclesLimit)
      fail($sformatf("frame_cycles %0d above %0d", frame_cycles, FrameCyclesLimit));
    if (latency > LatencyLimit)
      fail($sformatf("weight_latency_cycles %0d above %0d", latency, LatencyLimit));

    // Check the figures against the recorded schedule
    if (frame_cycles > FrameCyclesRecorded || latency > FrameCyclesRecorded)
      fail($sformatf("frame_cycles %0d or weight_latency_cycles %0d above the recorded %0d", frame_cycles,
                     latency, FrameCyclesRecorded));
    if (frame_cycles < FrameCyclesRecorded)
      note($sformatf("frame_cycles %0d below the recorded %0d", frame_cycles, FrameCyclesRecorded));
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES after the workload");
    register_expect(RegErrors, 32'h0, "ERRORS after the workload");
    register_expect(RegStatus, 32'h0, "STATUS after the workload");
  endtask

  // Weights every fourth frame at the sustained frame period
  task automatic test_partial();
    int base;
    int period;
    int latency;
    load_case("partial");
    start_run();
    configure();
    wait_clear();
    base = update_count;
    fork
      begin
        plan_frame(0, 1'b0, 0);
        send_plan(0, 0);
        wait_updates(base + 1);
        period = update_edges[base] - frame_first_edge[0];
        note($sformatf("frame period %0d cycles, from frame 0", period));
        for (int f = 1; f < case_frames; f++) begin
          while (clk_edges + 1 < frame_first_edge[0] + f * period)
            tick();
          plan_frame(f, 1'b0, 0);
          send_plan(f, 0);
        end
      end
      begin
        wait_updates(base + 1);
        read_set(0, "weights after frame 0");

        // Check that update-only frames 1 to 3 leave the weights alone
        while (clk_edges < frame_first_edge[0] + 4 * (update_edges[base] - frame_first_edge[0]) - 1500)
          tick();
        if (update_count != base + 1)
          fail("wgt_update from an update-only frame");
        read_set(0, "weights before frame 4");
        wait_updates(base + 2);
        read_set(1, "weights after frame 4");
      end
    join
    wait_updated(case_frames);
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES after partial");
    if (update_count != base + case_sets)
      fail($sformatf("%0d weight sets for %0d solved frames", update_count - base, case_sets));
    latency = update_edges[base + 1] - frame_last_edge[4];
    note($sformatf("frame 4 latency %0d cycles", latency));
    if (latency > LatencyLimit)
      fail($sformatf("frame 4 latency %0d above %0d", latency, LatencyLimit));
  endtask

  // Nothing happens without frames
  task automatic test_idle();
    int quiet_start;
    load_case("workload");
    start_run();
    configure();
    wait_clear();
    register_expect(RegStatus, 32'h0, "STATUS idle");
    register_expect(RegFrames, 32'h0, "FRAMES idle");
    register_expect(RegErrors, 32'h0, "ERRORS idle");

    // Leave the block alone with its clocks running
    quiet_start = clk_edges;
    note($sformatf("quiet from %0.1f ns", $realtime));
    while (clk_edges < quiet_start + 3000) begin
      tick();
      if (smp_ready !== 1'b1)
        fail("smp_ready low while idle");
    end
    note($sformatf("quiet until %0.1f ns", $realtime));

    read_set(-1, "weights idle");
    register_expect(RegStatus, 32'h0, "STATUS after the quiet time");
    register_expect(RegFrames, 32'h0, "FRAMES after the quiet time");
    register_expect(RegErrors, 32'h0, "ERRORS after the quiet time");
    register_expect(RegId, IdValue, "ID");
    expect_configuration("configuration after the quiet time");
    if (update_count != 0)
      fail("wgt_update while idle");
  endtask

  // Take a beat and a register read at edge 3 after a core reset, and a weight read at edge 4
  task automatic first_cycle_accesses();
    logic [31:0] data;
    int address = $urandom_range(511, 0);
    int refused = reads_refused;
    fork
      begin
        send_beat(noise_data(), 6'($urandom), 1'b0, 1'b0);
        if (sent_edge != core_ready_edge)
          fail($sformatf("first beat taken at edge %0d, not edge 3", sent_edge - core_ready_edge + 3));
      end
      begin
        read_weight(address, default_word(address), default_word(address));
        if (reads_refused != refused + 1)
          fail("weight read taken at edge 3 after rst_n rises");
        read_weight(address ^ 1, default_word(address ^ 1), default_word(address ^ 1));
        if (reads_refused != refused + 1)
          fail("weight read refused at edge 4 after rst_n rises");
      end
      begin
        register_raise(1'b0, RegForget, 32'($urandom));
        register_finish(data);
        if (data !== 32'h53)
          fail($sformatf("FORGET read in the first cycle after reset gives %08h", data));
      end
    join
    drain_reads();
    check_reads("read in the first cycle after reset");
    register_expect(RegErrors, 32'h0000_0001, "ERRORS after the first-cycle beat");
    note("first-cycle beat and register read taken at edge 3, weight read refused at edge 3 and taken at edge 4");
  endtask

  // Read at every edge across a core reset: reads in flight are cancelled, and edge 4 takes the first
  task automatic reads_across_reset();
    bit stop = 1'b0;
    int address;
    int in_flight;
    int taken;
    int refused;
    fork
      while (!stop) begin
        address = $urandom_range(511, 0);
        read_weight(address, default_word(address), default_word(address));
      end
      begin
        tick(12);
        in_flight = 0;
        foreach (reads[i])
          if (reads[i].request_edge <= clk_edges)
            in_flight++;
        core_reset_assert();
        note($sformatf("rst_n asserted with %0d weight reads in flight", in_flight));
        if (in_flight != ReadLatency)
          fail($sformatf("%0d reads in flight at the reset, expected %0d", in_flight, ReadLatency));
        core_reset_release();
        taken = reads_taken;
        tick(10);
        stop = 1'b1;
      end
    join
    drain_reads();
    check_reads("reads across a reset");
    if (first_taken_edge - core_release_edge != 4)
      fail($sformatf("first weight read after rst_n rises taken at edge %0d, not edge 4",
                     first_taken_edge - core_release_edge));
    if (refused_since_release != 3)
      fail($sformatf("%0d weight reads refused after rst_n rises, expected edges 1 to 3", refused_since_release));
    note($sformatf("reads at every edge across rst_n: first taken at edge 4, %0d taken after it", reads_taken - taken));
  endtask

  bit reader_stop = 1'b0;

  // Read random words of the first bins, leaving one cycle in eight free
  task automatic read_early_bins(input int set);
    int address;
    while (!reader_stop) begin
      for (int i = 0; i < 7 && !reader_stop; i++) begin
        address = $urandom_range(1, 0) * 256 + $urandom_range(7, 0) * 4 + $urandom_range(3, 0);
        read_weight(address, default_word(address), set_word(set, address), 1'b1);
      end
      tick();
    end
  endtask

  // R5: rst_n alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] forget;
    logic [7:0] value;
    bit writing;
    int early_acks;
    load_case("short");
    start_run();
    configure();

    // Reset during a beat stream, with the next beat offered
    plan_frame(0, 1'b0, 0);
    for (int i = 0; i < 20; i++)
      send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(0));
    smp_valid = 1'b1;
    smp_data = plan[20].data;
    smp_bin = plan[20].bin;
    smp_frame_start = 1'b0;
    tick();
    core_reset_assert();
    smp_valid = 1'b0;
    note("rst_n asserted during a beat stream");
    tick(3);
    core_reset_release();

    // R2: every port in the first cycle after the reset
    first_cycle_accesses();
    reads_across_reset();

    // Reset during an update phase
    wait_clear();
    plan_frame(0, 1'b0, 0);
    send_plan(0, 0);
    tick(100);
    register_expect(RegStatus, StatusBusy | StatusBuffer0, "STATUS in the update of frame 0");
    core_reset_assert();
    note("rst_n asserted during an update");
    tick(3);
    core_reset_release();
    register_expect(RegStatus, StatusClearing, "STATUS after a reset during an update");
    wait_clear();
    register_expect(RegStatus, 32'h0, "STATUS after the clear that follows a reset during an update");
    register_expect(RegFrames, 32'h0, "FRAMES after a reset during an update");

    // Reset during a solve with reads and a register write in flight
    configure();
    for (int a = 0; a < 512; a++)
      seen_second[a] = 1'b0;
    plan_frame(0, 1'b0, 0);
    send_plan(0, 0);
    wait_status(StatusSolving, 200);
    reader_stop = 1'b0;
    fork
      read_early_bins(0);
      begin
        tick(2500);
        register_raise(1'b1, RegFloor, 32'h0000_0123);
        tick(6);
        core_reset_assert();
        reader_stop = 1'b1;
        note("rst_n asserted during a solve, reads and a FLOOR write in flight");
        tick(4);
        core_reset_release();
      end
    join
    check_reads("reads before the reset");
    register_finish(data);
    register_expect(RegFloor, 32'h0000_0123, "FLOOR written across the reset");
    register_expect(RegForget, 32'h0000_0053, "FORGET after the reset");
    register_expect(RegLoading, 32'h0000_0010, "LOADING after the reset");
    register_expect(RegFrames, 32'h0, "FRAMES after the reset");
    read_set(-1, "weights after a reset during a solve");

    // Reset at each clk cycle of a register transfer, from its request to after its close
    forget = 32'h53;
    early_acks = 0;
    window_acks = 0;
    for (int delay = 0; delay < 96; delay++) begin
      value = 8'(8'h11 * (delay / 2 + 1));
      writing = delay % 2 == 0;
      tick_reg();
      if (writing)
        register_raise(1'b1, RegForget, {24'($urandom), value});
      else
        register_raise(1'b0, RegForget, 32'($urandom));
      fork
        begin
          tick(delay);
          core_reset_assert();
          core_reset_release();
        end
        register_finish(data);
      join

      // A transfer acknowledged before the port is back was performed before the reset
      if (last_ack_edge < reg_ready_core) begin
        early_acks++;
        if (writing)
          register_expect(RegForget, 32'h53, $sformatf("FORGET written and reset %0d cycles into the transfer", delay));
        else if (data !== forget)
          fail($sformatf("FORGET read before a reset %0d cycles into the transfer gives %08h, expected %08h",
                         delay, data, forget));
        forget = 32'h53;
      end else begin
        if (writing)
          register_expect(RegForget, {24'h0, value}, $sformatf("FORGET written again after a reset %0d cycles in",
                                                               delay));
        else if (data !== 32'h53)
          fail($sformatf("FORGET read again after a reset %0d cycles into the transfer gives %08h", delay, data));
        forget = writing ? {24'h0, value} : 32'h53;
      end
    end
    note($sformatf("register transfers across rst_n at 96 clk phases: %0d acknowledged before the port was back, %0d of them after rst_n fell",
                   early_acks, window_acks));

    // Run a clean case
    core_reset_assert();
    tick(3);
    core_reset_release();
    if (update_count != 0)
      fail("wgt_update before the clean run");
    configure();
    play_paced();
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES after the clean run");
    register_expect(RegErrors, 32'h0, "ERRORS after the clean run");
    scan_mode_resets();
  endtask

  // Reset both domains in test mode, where each pin drives its reset directly
  task automatic scan_mode_resets();
    logic [31:0] data;
    scan_mode = 1'b1;
    tick(2);
    core_reset_assert();
    register_reset_assert();
    tick_reg(2);

    // Release rst_reg_n, then rst_n with a register read waiting
    register_raise(1'b0, RegId, 32'($urandom));
    register_reset_release();
    reg_ready_port = reg_edges + 1 + int'(near_reg_edge());
    tick(3);
    hold_core_reset();
    core_rise_time = $realtime;
    rst_n = 1'b1;
    core_release_edge = clk_edges;
    core_release_scan = 1'b1;
    #0.2;
    if (smp_ready !== 1'b1)
      fail("smp_ready not high at once when rst_n rises in scan mode");
    core_ready_edge = clk_edges + 1;
    reg_ready_core = reg_edges + 1 + int'(near_reg_edge());

    // Take a beat at edge 1 and finish the register read
    send_beat(noise_data(), 6'($urandom), 1'b0, 1'b0);
    if (sent_edge != core_ready_edge)
      fail($sformatf("beat taken at edge %0d after rst_n rises in scan mode, not edge 1",
                     sent_edge - core_ready_edge + 1));
    register_finish(data);
    if (data !== IdValue)
      fail($sformatf("ID read across the resets in scan mode gives %08h", data));

    // Return to functional mode once both synchronizers are released
    tick_reg(3);
    scan_mode = 1'b0;
    register_expect(RegErrors, 32'h0000_0001, "ERRORS after a beat in scan mode");
    register_expect(RegStatus, StatusClearing, "STATUS in the clear phase after a reset in scan mode");
    note("resets in scan mode act at once, a beat taken at edge 1");
  endtask

  // Value of ID or of a configuration register as the case sets it
  function automatic logic [31:0] register_value(input logic [7:0] address);
    if (address == RegId)
      return IdValue;
    return frame_config(0, address) & field_mask(address);
  endfunction

  // R5: rst_reg_n alone in mid-transfer while frames run
  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0] target;
    logic [7:0] address;
    logic write;
    logic reading;
    bit abandon;
    int delay;
    load_case("short");
    start_run();
    configure();
    fork
      play_paced();
      begin
        // Cut each of eight transfer kinds at every clk delay from 0 to 40 cycles
        for (int step = 0; step < 8 * 41; step++) begin
          tick_reg();

          // Pick a transfer whose outcome the frames don't see
          case (step % 4)
            0: begin write = 1'b1; target = RegLoading; end
            1: begin write = 1'b0; target = RegForget; end
            2: begin write = 1'b1; target = RegFloor; end
            default: begin write = 1'b0; target = RegId; end
          endcase
          abandon = (step / 4) % 2 == 1;
          delay = step / 8;
          register_raise(write, target, write ? register_value(target) : 32'($urandom));

          // Assert the reset at a clk phase of the transfer
          tick(delay);
          register_reset_assert();
          tick_reg(1 + step % 3);

          // Hold the request through the reset, or abandon it and read another register at edge 3
          reading = !write;
          address = target;
          if (abandon) begin
            reg_req = 1'b0;
            register_reset_release();
            tick_reg(2);
            reading = 1'b1;
            address = (target == RegId) ? RegForget : RegId;
            register_raise(1'b0, address, 32'($urandom));
          end else begin
            register_reset_release();
          end
          expected = register_value(address);
          register_finish(data);
          if (reading && data !== expected)
            fail($sformatf("register %02h read across rst_reg_n gives %08h, expected %08h",
                           address, data, expected));

          // Check that a write cut by the reset took place whole or not at all
          if (write)
            register_expect(target, register_value(target),
                            $sformatf("register after a write cut %0d cycles in", delay));
          tick($urandom_range(120, 20));
        end
        note("328 register transfers cut by rst_reg_n at clk delays 0 to 40");
      end
    join
    expect_configuration("configuration after the register resets");
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES after the register resets");
    register_expect(RegErrors, 32'h0, "ERRORS after the register resets");
  endtask

  bit watch_buffers = 1'b0;
  bit stream_done = 1'b0;
  bit both_buffers_seen = 1'b0;

  // Sample-stream errors, backpressure and back-to-back frames
  task automatic test_stream();
    logic [31:0] status;
    int base;
    int latency;
    load_case("partial");
    start_run();

    // R2: beats before the first frame start, the first at edge 3
    send_strays(5);
    if (sent_edge != core_ready_edge + 4 * BeatCycles)
      fail("stray beats not taken at the peak rate from edge 3");
    configure();
    base = update_count;

    // Start frame 0 with the wrong voice flag, then restart it
    plan_frame(0, 1'b0, 0);
    for (int i = 0; i < 20; i++)
      send_beat(plan[i].data, plan[i].bin, plan[i].start, !case_voice_of(0));

    // R1: frame 0 as a 256-cycle burst, then a long gap
    send_plan(0, 0);
    if (frame_last_edge[0] - frame_first_edge[0] != 63 * BeatCycles)
      fail("frame 0 not sent as a 256-cycle burst");
    send_strays(3);
    wait_updates(base + 1);
    latency = update_edges[base] - frame_last_edge[0];
    note($sformatf("burst frame latency %0d cycles", latency));
    if (latency > LatencyLimit)
      fail($sformatf("burst frame latency %0d above %0d", latency, LatencyLimit));
    read_set(0, "weights after frame 0");

    // Read and clear ERRORS
    register_expect(RegErrors, {16'd1, 16'd8}, "ERRORS after strays and an abort");
    register_write(RegErrors, $urandom);
    register_expect(RegErrors, 32'h0, "ERRORS after a clear");

    // R1: voiced and unvoiced frames back to back through both buffers
    fork
      begin
        plan_frame(1, 1'b1, 0);
        send_plan(1, 0);
        plan_frame(2, 1'b0, 5);
        send_plan(2, 0);
        for (int f = 3; f <= 4; f++) begin
          plan_frame(f, f == 4, (f == 4) ? 3 : 0);
          watch_buffers = 1'b1;
          send_beat(plan[0].data, plan[0].bin, 1'b1, case_voice_of(f));
          watch_buffers = 1'b0;
          note($sformatf("frame %0d start waited %0d cycles for a buffer", f, beat_wait));
          if (beat_wait <= BeatCycles)
            fail($sformatf("frame %0d start taken with both buffers busy", f));
          plan.delete(0);
          frame_first_edge[f] = sent_edge;
          send_plan(f, 0);
        end
        stream_done = 1'b1;
      end
      begin
        while (!stream_done) begin
          if (watch_buffers) begin
            register_read(RegStatus, status);
            if ((status & (StatusBuffer0 | StatusBuffer1 | StatusBusy))
                == (StatusBuffer0 | StatusBuffer1 | StatusBusy))
              both_buffers_seen = 1'b1;
          end else begin
            tick();
          end
        end
      end
    join
    if (!both_buffers_seen)
      fail("STATUS never showed both buffers full while a frame start waited");
    wait_updates(base + 2);
    latency = update_edges[base + 1] - frame_last_edge[4];
    note($sformatf("frame 4 latency %0d cycles behind the queue", latency));
    read_set(1, "weights after frame 4");
    wait_updated(5);
    register_expect(RegFrames, {16'd2, 16'd5}, "FRAMES after the stream");
    register_expect(RegErrors, 32'h0, "ERRORS after the stream");
  endtask

  bit stall_stop = 1'b0;

  // R4: read on every cycle, alternating the first two bins and a sweep of all words
  task automatic read_every_cycle();
    int address;
    int sweep = 0;
    int step = 0;
    while (!stall_stop) begin
      if (step % 2 == 0)
        address = int'({step[3], 5'd0, step[4], step[2:1]});
      else
        address = sweep++ % 512;
      read_weight(address, default_word(address), default_word(address));
      step++;
    end
  endtask

  bit collide_stop = 1'b0;

  function automatic bit bin_renewed(input int bin, input int old_set, input int new_set);
    int address;
    for (int ear = 0; ear < 2; ear++)
      for (int mic = 0; mic < 4; mic++) begin
        address = ear * 256 + bin * 4 + mic;
        if (set_word(old_set, address) != set_word(new_set, address) && !seen_second[address])
          return 1'b0;
      end
    return 1'b1;
  endfunction

  // Read in bursts of up to 48 cycles, mostly the bins the solver is rewriting
  task automatic read_collisions(input int old_set, input int new_set);
    int frontier = 0;
    int address;
    int bin;
    int burst;
    while (!collide_stop) begin
      burst = $urandom_range(48, 1);
      for (int i = 0; i < burst && !collide_stop; i++) begin
        while (frontier < 64 && bin_renewed(frontier, old_set, new_set))
          frontier++;
        bin = frontier + $urandom_range(1, 0);
        if (bin > 63)
          bin = 63;
        if (frontier < 64 && $urandom_range(3, 0) != 0)
          address = $urandom_range(1, 0) * 256 + bin * 4 + $urandom_range(3, 0);
        else
          address = $urandom_range(511, 0);
        read_weight(address, set_word(old_set, address), set_word(new_set, address), 1'b1);
      end
      tick($urandom_range(3, 1));
    end
  endtask

  // Weight reads against solver writes
  task automatic test_collide();
    logic [31:0] data;
    int base;
    int latency;
    load_case("workload");
    if (case_voice_of(0) || !case_voice_of(1))
      fail("case workload needs frame 0 unvoiced and frame 1 voiced");
    start_run();
    base = update_count;

    // R4: read every cycle from the end of reset through a solve that writes nothing and one that writes
    stall_stop = 1'b0;
    fork
      read_every_cycle();
      begin
        configure();
        plan_frame(0, 1'b0, 0);
        send_plan(0, 0);
        wait_updates(base + 1);
        note("solve of an unvoiced first frame ended under reads on every cycle");
        plan_frame(1, 1'b0, 0);
        send_plan(1, 0);
        wait_status(StatusSolving | StatusPending, 200);
        tick(3000);
        register_expect(RegStatus, StatusBusy | StatusSolving | StatusPending,
                        "STATUS with reads on every cycle");
        if (update_count != base + 1)
          fail("wgt_update while reads took every cycle");
        stall_stop = 1'b1;
      end
    join
    drain_reads();
    check_reads("reads on every cycle through the first two solves");
    note("reads on every cycle returned default words only");
    wait_updates(base + 2);
    read_set(1, "weights after the stalled solve");

    // Read against the rewrite of every group
    for (int a = 0; a < 512; a++)
      seen_second[a] = 1'b0;
    reads_first = 0;
    reads_second = 0;
    collide_stop = 1'b0;
    fork
      read_collisions(1, 2);
      begin
        plan_frame(2, 1'b0, 0);
        send_plan(2, 0);
        wait_updates(base + 3);
        collide_stop = 1'b1;
      end
    join
    drain_reads();
    check_reads("reads against solver writes");
    note($sformatf("reads against solver writes: %0d old words, %0d new words", reads_first,
                   reads_second));
    if (reads_first == 0 || reads_second == 0)
      fail("reads against solver writes saw only one set");
    latency = update_edges[base + 2] - frame_last_edge[2];
    note($sformatf("frame 2 latency %0d cycles under reads", latency));
    if (latency > LatencyLimit)
      fail($sformatf("frame 2 latency %0d under reads above %0d", latency, LatencyLimit));
    read_set(2, "weights after the solve under reads");
    register_expect(RegFrames, {16'd3, 16'd3}, "FRAMES after the collisions");
  endtask

  // Register map, handshake and configuration timing
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] status;
    logic [7:0] address;
    logic [31:0] values [4];
    bit status_active_seen;
    int base;
    load_case("short");
    start_run();

    // Check the reset values
    register_expect(RegStatus, StatusClearing, "STATUS in the clear phase");
    register_expect(RegId, IdValue, "ID");
    register_expect(RegCtrl, 32'h0, "CTRL reset value");
    register_expect(RegForget, 32'h53, "FORGET reset value");
    register_expect(RegLoading, 32'h10, "LOADING reset value");
    register_expect(RegFloor, 32'h100, "FLOOR reset value");
    register_expect(RegFrames, 32'h0, "FRAMES reset value");
    register_expect(RegErrors, 32'h0, "ERRORS reset value");
    register_expect(RegMemtest, 32'h0, "MEMTEST reset value");
    wait_clear();
    register_expect(RegStatus, 32'h0, "STATUS after the clear phase");

    // Write every RW field through its mask
    for (int r = 0; r < 4; r++) begin
      address = RegCtrl + 8'(r);
      for (int k = 0; k < 5; k++) begin
        case (k)
          0: pattern = 32'hffff_ffff;
          1: pattern = 32'h0;
          2: pattern = 32'ha5a5_a5a5;
          3: pattern = 32'h5a5a_5a5a;
          default: pattern = $urandom;
        endcase
        register_write(address, pattern);
        register_expect(address, pattern & field_mask(address), "RW field");
      end
    end
    for (int r = 0; r < 4; r++) begin
      values[r] = $urandom & field_mask(RegCtrl + 8'(r));
      register_write(RegCtrl + 8'(r), values[r]);
    end
    for (int r = 0; r < 4; r++)
      register_expect(RegCtrl + 8'(r), values[r], "RW registers kept apart");
    note("RW fields and masks checked");

    // Write the read-only registers
    register_write(RegId, 32'h0);
    register_write(RegStatus, 32'hffff_ffff);
    register_write(RegFrames, 32'hffff_ffff);
    register_expect(RegId, IdValue, "ID after a write");
    register_expect(RegStatus, 32'h0, "STATUS after a write");
    register_expect(RegFrames, 32'h0, "FRAMES after a write");

    // Write and read every unmapped address
    for (int a = RegMemtest + 1; a < 256; a++) begin
      register_write(8'(a), 32'hffff_ffff);
      register_expect(8'(a), 32'h0, "unmapped address");
    end
    for (int r = 0; r < 4; r++)
      register_expect(RegCtrl + 8'(r), values[r], "RW registers after unmapped writes");
    register_expect(RegId, IdValue, "ID after unmapped writes");
    note("unmapped addresses 09 to ff checked");

    // A write to MEMTEST with START clear changes nothing
    register_write(RegMemtest, 32'hffff_fffe);
    register_expect(RegMemtest, 32'h0, "MEMTEST after a write with START clear");

    // Count strays and an abort, then clear ERRORS with any data
    configure();
    base = update_count;
    send_strays(2);
    plan_frame(0, 1'b0, 0);
    for (int i = 0; i < 4; i++)
      send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(0));
    register_expect(RegErrors, {16'd0, 16'd2}, "ERRORS after two strays");

    // Restart frame 0 and watch STATUS through its update
    send_plan(0, 0);
    register_expect(RegErrors, {16'd1, 16'd2}, "ERRORS after an abort");
    register_write(RegErrors, 32'h0);
    register_expect(RegErrors, 32'h0, "ERRORS after a clear with data 0");
    status_active_seen = 1'b0;
    do begin
      register_read(RegStatus, status);
      if (status == (StatusBusy | StatusBuffer0))
        status_active_seen = 1'b1;
      else if (status != StatusBuffer0 && status != StatusBusy && status != (StatusBusy | StatusSolving)
               && status != (StatusBusy | StatusSolving | StatusPending))
        fail($sformatf("STATUS %02h during frame 0", status));
    end while ((status & StatusSolving) == 0);
    if (!status_active_seen)
      fail("STATUS never showed buffer 0 active");
    register_expect(RegFrames, {16'd0, 16'd1}, "FRAMES during the solve of frame 0");

    // Write during a solve: frame 0 keeps its copy
    register_write(RegLoading, 32'h000a_bcde);

    // Send frame 1 but its last beat
    plan_frame(1, 1'b0, 0);
    for (int i = 0; i < 63; i++)
      send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(1));
    wait_updates(base + 1);
    read_set(0, "weights of frame 0 after a LOADING write during its solve");

    // Write LOADING back and offer the last beat once reg_ack is seen
    register_raise(1'b1, RegLoading, frame_config(0, RegLoading));
    register_wait_ack(data);
    fork
      begin
        tick();
        send_beat(plan[63].data, plan[63].bin, plan[63].start, case_voice_of(1));
        frame_last_edge[1] = sent_edge;
      end
      register_close(data);
    join
    note("LOADING acknowledged before the last beat of frame 1");

    // Spoil LOADING once STATUS shows frame 1 running
    wait_status(StatusBusy, 20);
    register_write(RegLoading, 32'h000a_bcde);
    wait_updates(base + 2);
    read_set(1, "weights of frame 1 with a LOADING write just before and one after its start");
    register_expect(RegLoading, 32'h000a_bcde, "LOADING after frame 1");
    register_expect(RegFrames, {16'd2, 16'd2}, "FRAMES after two frames");
    register_expect(RegStatus, 32'h0, "STATUS after two frames");
    register_expect(RegErrors, 32'h0, "ERRORS after two frames");
  endtask

  // R3: unvoiced frames after reset, then speech
  task automatic test_onset();
    int nonzero = 0;
    load_case("onset");
    start_run();
    configure();
    play_paced();
    for (int a = 0; a < 512; a++)
      if (set_word(case_sets - 1, a) != 64'd0)
        nonzero++;
    note($sformatf("last weight set has %0d nonzero words", nonzero));
    if (nonzero == 0)
      fail("last weight set is zero");
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES after onset");
  endtask

  // Full-scale samples, saturated covariances and a configuration written before each frame
  task automatic test_loud();
    load_case("loud");
    if (!case_config_per_frame)
      fail("case loud has one configuration for all frames");
    start_run();
    configure();
    play_paced();
    expect_configuration("configuration of the last frame", case_frames - 1);
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES after loud");
    register_expect(RegErrors, 32'h0, "ERRORS after loud");
  endtask

  // Frames queued behind a solve, taken oldest first from either buffer
  task automatic test_queue();
    logic [31:0] status;
    int base;
    load_case("onset");
    start_run();
    configure(1'b0);
    base = update_count;
    fork
      begin
        // Complete frame 0 in the clear phase, where it waits full
        plan_frame(0, 1'b0, 0);
        send_plan(0, 0);
        register_read(RegStatus, status);
        if (clk_edges >= core_ready_edge + 500)
          fail("frame 0 completed too late to wait for the clear phase");
        if (status != (StatusClearing | StatusBuffer0))
          fail($sformatf("STATUS %02h with frame 0 waiting for the clear phase", status));
        note("frame 0 waits full for the clear phase");
        expect_configuration("configuration");

        // Queue frames 1 and 2 so that both wait complete during the solve of frame 0, the older in buffer 1
        plan_frame(1, 1'b0, 0);
        send_plan(1, 0);
        plan_frame(2, 1'b0, 0);
        send_plan(2, 0);
        register_read(RegStatus, status);
        if (status != (StatusBusy | StatusSolving | StatusBuffer0 | StatusBuffer1)
            && status != (StatusBusy | StatusSolving | StatusBuffer0 | StatusBuffer1 | StatusPending))
          fail($sformatf("STATUS %02h with two frames waiting during a solve", status));
        note("frames 1 and 2 wait complete in both buffers");

        // Refill buffer 1 behind frame 2, which is now the older
        plan_frame(3, 1'b0, 0);
        send_plan(3, 0);
      end
      begin
        for (int s = 0; s < case_sets; s++) begin
          wait_updates(base + s + 1);
          read_set(s, $sformatf("weights after frame %0d", s));
        end
      end
    join
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES after the queue");
  endtask

  bit vector_stop = 1'b0;

  function automatic bit group_renewed(input int order, input int old_set, input int new_set);
    int base = (order % 2) * 256 + (order / 2) * 4;
    if (group_new[int'({1'(order % 2), 6'(order / 2)})])
      return 1'b1;
    for (int mic = 0; mic < 4; mic++)
      if (expected_word(old_set, base + mic) != expected_word(new_set, base + mic))
        return 1'b0;
    return 1'b1;
  endfunction

  // Read whole groups around the one the solver writes, and now and then a word alone,
  // with one to three free cycles after each so that the write buffer drains in steps
  task automatic read_vectors(input int old_set, input int new_set);
    int frontier = 0;
    int order;
    while (!vector_stop) begin
      while (frontier < 128 && group_renewed(frontier, old_set, new_set))
        frontier++;
      if (frontier < 128 && $urandom_range(7, 0) != 0)
        order = frontier + $urandom_range(1, 0);
      else
        order = $urandom_range(127, 0);
      if (order > 127)
        order = 127;
      if ($urandom_range(3, 0) == 0)
        read_version_word((order % 2) * 256 + (order / 2) * 4 + $urandom_range(3, 0), old_set, new_set);
      else
        read_group(order % 2, order / 2, old_set, new_set);
      tick($urandom_range(3, 1));
    end
  endtask

  // Solves that write nothing, then whole weight vectors through solves that rewrite them
  task automatic test_vectors();
    int base;
    load_case("workload");
    if (!case_voice_of(1) || case_voice_of(0) || frame_config(0, RegCtrl)[0])
      fail("case workload needs frame 0 unvoiced, frame 1 voiced and every frame solved");
    start_run();
    configure();
    base = update_count;

    // Solve a voiced first frame, whose Rnn is zero
    plan_frame(1, 1'b0, 0);
    send_plan(1, 0);
    wait_updates(base + 1);
    read_set(-1, "weights after a voiced first frame (Rnn zero)");
    register_expect(RegFrames, {16'd1, 16'd1}, "FRAMES after a voiced first frame");

    // Solve an unvoiced first frame, whose Ryy is zero
    core_reset_assert();
    core_reset_release();
    configure();
    base = update_count;
    plan_frame(0, 1'b0, 0);
    send_plan(0, 0);
    wait_updates(base + 1);
    read_set(-1, "weights after an unvoiced first frame (Ryy zero)");
    register_expect(RegFrames, {16'd1, 16'd1}, "FRAMES after an unvoiced first frame");

    // Rewrite the set twice under group reads
    for (int f = 1; f <= 2; f++) begin
      for (int g = 0; g < 128; g++)
        group_new[g] = 1'b0;
      group_reads_old = 0;
      group_reads_new = 0;
      group_reads_same = 0;
      word_reads_old = 0;
      word_reads_new = 0;
      vector_stop = 1'b0;
      fork
        read_vectors(f - 1, f);
        begin
          plan_frame(f, 1'b0, 0);
          send_plan(f, 0);
          wait_updates(base + f + 1);
          vector_stop = 1'b1;
        end
      join
      drain_reads();
      check_reads($sformatf("reads through the solve of frame %0d", f));
      note($sformatf("solve of frame %0d: groups read whole %0d old, %0d new, %0d alike; words alone %0d old, %0d new",
                     f, group_reads_old, group_reads_new, group_reads_same, word_reads_old, word_reads_new));
      if (group_reads_old == 0 || group_reads_new == 0)
        fail($sformatf("group reads through the solve of frame %0d saw only one version", f));
      read_set(f, $sformatf("weights after frame %0d", f));
    end
    register_expect(RegFrames, {16'd3, 16'd3}, "FRAMES after the vectors");
    register_expect(RegErrors, 32'h0, "ERRORS after the vectors");
  endtask

  // Play a case of solved and update-only frames. Each frame's last beat waits until the frame
  // before it has ended, so that a configuration written for the frame is never taken by an earlier one.
  task automatic play_case();
    int base = update_count;
    int sets_before [MaxFrames];
    int sets = 0;
    for (int f = 0; f < case_frames; f++) begin
      sets_before[f] = sets;
      if (frame_solved(f))
        sets++;
    end
    fork
      begin
        for (int f = 0; f < case_frames; f++) begin
          plan_frame(f, 1'b0, 0);
          for (int i = 0; i < 63; i++) begin
            send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(f));
            if (i == 0)
              frame_first_edge[f] = sent_edge;
          end
          if (f > 0 && frame_solved(f - 1))
            wait_updates(base + sets_before[f - 1] + 1);
          else if (f > 0)
            wait_updated(f);
          if (f > 0 && case_config_per_frame)
            configure(1'b1, f);
          send_beat(plan[63].data, plan[63].bin, plan[63].start, case_voice_of(f));
          frame_last_edge[f] = sent_edge;
          if (frame_solved(f))
            note($sformatf("frame %0d (voice %0d, solved) sent, last beat at edge %0d", f, case_voice_of(f),
                           sent_edge));
          else
            note($sformatf("frame %0d (voice %0d, update only) sent, last beat at edge %0d", f,
                           case_voice_of(f), sent_edge));
        end
      end
      begin
        for (int s = 0; s < sets; s++) begin
          wait_updates(base + s + 1);
          read_set(s, $sformatf("weights of set %0d", s));
        end
      end
    join
    wait_updated(case_frames);
  endtask

  function automatic bit frame_solved(input int frame);
    return !frame_config(frame, RegCtrl)[0] || frame % 4 == 0;
  endfunction

  // Noise-only frames, then a directional source in noise until the weights settle
  task automatic test_settled();
    load_case("settled");
    start_run();
    configure();
    play_case();
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES after settled");
    register_expect(RegErrors, 32'h0, "ERRORS after settled");
    register_expect(RegStatus, 32'h0, "STATUS after settled");
  endtask

  // Poll STATUS until all bits of a mask are low
  task automatic wait_status_low(input logic [31:0] mask, input int polls_limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      register_read(RegStatus, status);
      polls++;
      if (polls > polls_limit)
        fail($sformatf("STATUS bits %02h still high, last %02h", mask, status));
    end while ((status & mask) != 0);
  endtask

  // Idle after frames with both clocks running, for the idle part of the power runs
  task automatic test_idle_after();
    logic [63:0] rdata;
    logic [31:0] register_data;
    int base;
    int quiet_start;
    load_case("workload");
    start_run();
    configure();
    base = update_count;
    fork
      begin
        plan_frame(0, 1'b0, 0);
        send_plan(0, 0);
        plan_frame(1, 1'b0, 0);
        send_plan(1, base + 1);
      end
      begin
        for (int s = 0; s < 2; s++) begin
          wait_updates(base + s + 1);
          read_set(s, $sformatf("weights after frame %0d", s));
        end
      end
    join
    wait_status_low(StatusBusy | StatusSolving | StatusClearing | StatusBuffer0 | StatusBuffer1 | StatusPending,
                    40);
    register_expect(RegFrames, 32'h0002_0002, "FRAMES before the idle part");

    // Leave every input still and check that the outputs hold
    tick_reg();
    tick();
    rdata = wgt_rdata;
    register_data = reg_rdata;
    quiet_start = clk_edges;
    quiet_open();
    note($sformatf("idle from %0.1f ns", $realtime));
    while (clk_edges < quiet_start + 40000) begin
      tick();
      if (wgt_update !== 1'b0 || wgt_rvalid !== 1'b0 || smp_ready !== 1'b1 || wgt_ready !== 1'b1)
        fail($sformatf("port flags changed while idle: smp_ready %b wgt_ready %b wgt_rvalid %b wgt_update %b",
                       smp_ready, wgt_ready, wgt_rvalid, wgt_update));
      if (wgt_rdata !== rdata || reg_ack !== 1'b0 || reg_rdata !== register_data)
        fail("wgt_rdata, reg_ack or reg_rdata changed while idle");
    end
    quiet_close("idle after frames");
    if (update_count != base + 2)
      fail("wgt_update while idle");
    note($sformatf("idle until %0.1f ns, 40000 cycles", $realtime));
  endtask

  // wgt_update merging

  // Reads on every cycle start this many cycles before frame 2 is expected to end (+merge_lead= changes it)
  localparam int MergeLead = 150;
  bit sweep_stop = 1'b0;
  int sweep_reads = 0;

  // Read on every cycle through all words, never the old set's word after the new one's
  task automatic read_sweep(input int old_set, input int new_set);
    int address = 0;
    while (!sweep_stop) begin
      read_weight(address, expected_word(old_set, address), expected_word(new_set, address), 1'b1);
      address = (address + 1) % 512;
      sweep_reads++;
    end
  endtask

  // A solve that writes no bin ends while reads on every cycle hold the set of the solve before it
  // in the write buffer, and the two give one wgt_update
  task automatic test_merge();
    logic [31:0] status;
    int base;
    int solve_cycles;
    int reads_start;
    int reads_end;
    int lead;
    load_case("workload");
    if (case_voice_of(0) || !case_voice_of(1) || !case_voice_of(2) || frame_config(0, RegCtrl)[0]
        || frame_config(0, RegFloor) == 0)
      fail("case workload needs frame 0 unvoiced, frames 1 and 2 voiced, every frame solved and FLOOR above 0");
    start_run();
    configure();
    wait_clear();
    base = update_count;

    // Time frame 1 from its last beat to its wgt_update. A bin below FLOOR skips a root, so the time
    // depends on the data, and frame 2 takes about as long as frame 1.
    plan_frame(0, 1'b0, 0);
    send_plan(0, 0);
    wait_updates(base + 1);
    read_set(0, "weights after frame 0");
    plan_frame(1, 1'b0, 0);
    send_plan(1, 0);
    wait_updates(base + 2);
    solve_cycles = update_edges[base + 1] - frame_last_edge[1];
    read_set(1, "weights after frame 1");
    note($sformatf("frame 1 takes %0d cycles from its last beat to wgt_update", solve_cycles));

    // Read on every cycle from the last bin of frame 2 on, after its earlier bins have drained
    plan_frame(2, 1'b0, 0);
    send_plan(2, 0);
    if (!$value$plusargs("merge_lead=%d", lead))
      lead = MergeLead;
    reads_start = frame_last_edge[2] + solve_cycles - lead;
    while (clk_edges + 1 < reads_start)
      tick();
    sweep_stop = 1'b0;
    sweep_reads = 0;
    fork
      read_sweep(1, 2);
      begin
        // Frame 2 ends with its last groups in the buffer
        while (clk_edges < frame_last_edge[2] + solve_cycles + 100)
          tick();
        register_read(RegStatus, status);
        if (status != StatusPending)
          fail($sformatf("STATUS %02h after frame 2 under reads on every cycle, expected only WBUF_PENDING", status));
        if (update_count != base + 2)
          fail("wgt_update of frame 2 while reads take every cycle");
        note("frame 2 ended with weights waiting in the buffer");

        // Frame 3 is voiced silence with KYY 0, which zeroes Ryy, so no bin reaches FLOOR
        register_write(RegForget, frame_config(0, RegForget) & 32'hf0);
        for (int b = 0; b < 64; b++)
          send_beat(128'd0, 6'(b), b == 0, 1'b1);
        frame_last_edge[3] = sent_edge;
        while (clk_edges < frame_last_edge[3] + solve_cycles || clk_edges < reads_start + solve_cycles + 500)
          tick();
        register_expect(RegStatus, StatusPending, "STATUS after frame 3 under reads on every cycle");
        register_expect(RegFrames, 32'h0002_0004, "FRAMES after frame 3 under reads on every cycle");
        if (update_count != base + 2)
          fail("wgt_update while reads take every cycle");
        sweep_stop = 1'b1;
      end
    join
    reads_end = clk_edges;
    drain_reads();
    check_reads("reads on every cycle through frames 2 and 3");
    note($sformatf("%0d reads on every cycle from edge %0d to %0d, frame 3 solved in between", sweep_reads,
                   reads_start, reads_end));

    // One wgt_update for both solves once the buffer drains
    wait_updates(base + 3, 40);
    note($sformatf("one wgt_update %0d cycles after the reads stopped", update_edges[base + 2] - reads_end));
    tick(3000);
    if (update_count != base + 3)
      fail($sformatf("%0d wgt_update pulses after the reads stopped, expected one for two solves",
                     update_count - base - 2));
    register_expect(RegFrames, 32'h0003_0004, "FRAMES after the merged wgt_update");
    read_set(2, "weights after the merged wgt_update");
    register_expect(RegStatus, 32'h0, "STATUS after the merged wgt_update");
    register_expect(RegErrors, 32'h0, "ERRORS after the merged wgt_update");
  endtask

  // Error counters

  // Count dropped beats up to saturation, then clear
  task automatic test_dropped();
    start_run();
    note($sformatf("sending %0d stray beats", CounterFull - 1));
    send_strays(CounterFull - 1);
    register_expect(RegErrors, 32'(CounterFull - 1), "ERRORS one drop below saturation");
    send_strays(1);
    register_expect(RegErrors, 32'(CounterFull), "ERRORS.DROPPED at saturation");
    send_strays(3);
    register_expect(RegErrors, 32'(CounterFull), "ERRORS.DROPPED three drops past saturation");
    register_write(RegErrors, 32'h0);
    register_expect(RegErrors, 32'h0, "ERRORS cleared after saturation");
    send_strays(1);
    register_expect(RegErrors, 32'h1, "ERRORS.DROPPED after a clear");
    note("ERRORS.DROPPED holds at ffff");
  endtask

  // Count aborted frames up to saturation, then clear
  task automatic test_aborted();
    start_run();
    note($sformatf("sending %0d frame starts", CounterFull));
    for (int i = 0; i < CounterFull; i++)
      send_beat(noise_data(), 6'($urandom), 1'b1, 1'($urandom));
    register_expect(RegErrors, {16'(CounterFull - 1), 16'd0}, "ERRORS one abort below saturation");
    send_beat(noise_data(), 6'($urandom), 1'b1, 1'b0);
    register_expect(RegErrors, {16'(CounterFull), 16'd0}, "ERRORS.ABORTED at saturation");
    for (int i = 0; i < 3; i++)
      send_beat(noise_data(), 6'($urandom), 1'b1, 1'b0);
    register_expect(RegErrors, {16'(CounterFull), 16'd0}, "ERRORS.ABORTED three aborts past saturation");
    register_write(RegErrors, 32'h0);
    register_expect(RegErrors, 32'h0, "ERRORS cleared after saturation");
    send_beat(noise_data(), 6'($urandom), 1'b1, 1'b0);
    register_expect(RegErrors, 32'h0001_0000, "ERRORS.ABORTED after a clear");
    note("ERRORS.ABORTED holds at ffff");
  endtask

  // Unit clock gates

  task automatic quiet_open();
    gates_quiet = 1'b1;
    quiet_from = clk_edges;
  endtask

  task automatic quiet_close(input string label);
    gates_quiet = 1'b0;
    if (gate_cells == 0)
      note($sformatf("%s: %0d quiet cycles, no clock gate monitor in this bench", label, clk_edges - quiet_from));
    else
      note($sformatf("%s: unit clocks quiet for %0d cycles, %0d of %0d clock gates watched", label,
                     clk_edges - quiet_from, unit_gates, gate_cells));
  endtask

  // Send all beats of a frame but the last
  task automatic send_head(input int frame);
    plan_frame(frame, 1'b0, 0);
    for (int i = 0; i < 63; i++)
      send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(frame));
  endtask

  task automatic send_last(input int frame);
    send_beat(plan[63].data, plan[63].bin, plan[63].start, case_voice_of(frame));
    frame_last_edge[frame] = sent_edge;
  endtask

  // Unit clocks stopped after the clear phase and between frames, with every port in use
  task automatic test_gates();
    int base;
    load_case("partial");
    if (!frame_config(0, RegCtrl)[0])
      fail("case partial needs SOLVE_QUARTER set");
    start_run();
    configure();
    wait_clear();
    base = update_count;

    // Idle after the clear phase
    quiet_open();
    send_strays(4);
    read_set(-1, "weights while idle");
    register_expect(RegStatus, 32'h0, "STATUS while idle");
    register_write(RegLoading, frame_config(0, RegLoading));
    tick(2000);
    quiet_close("idle after the clear phase");

    // Solved frame 0, then quiet until the last beat of frame 1
    send_head(0);
    send_last(0);
    wait_updates(base + 1);
    tick(2);
    quiet_open();
    register_expect(RegStatus, 32'h0, "STATUS after the solve of frame 0");
    read_set(0, "weights after frame 0");
    send_strays(2);
    send_head(1);
    tick(1000);
    quiet_close("after solved frame 0");

    // Update-only frame 1, then quiet until the last beat of frame 2
    send_last(1);
    wait_updated(2);
    quiet_open();
    register_expect(RegStatus, 32'h0, "STATUS after update-only frame 1");
    read_set(0, "weights after frame 1");
    send_strays(2);
    send_head(2);
    tick(1000);
    quiet_close("after update-only frame 1");
    send_last(2);
    wait_updated(3);
    register_expect(RegFrames, 32'h0001_0003, "FRAMES after the gate windows");
    register_expect(RegErrors, 32'h0000_0008, "ERRORS after the gate windows");
    if (update_count != base + 1)
      fail("wgt_update from an update-only frame");
    if (unit_gates != 4)
      fail($sformatf("%0d unit clock gates watched, expected 4: this test needs the gate monitors", unit_gates));
  endtask

  // Frame starts near an idle start

  // Gaps, in edges, from the beat that completes a frame to the next frame start offered
  localparam int GapFirst = 3;
  localparam int GapLast = 7;

  // A frame completes while the block is idle and the next frame start is offered 3 to 7 edges later.
  // Each gap plays two frames: the first fills buffer 1 while the frame before it runs from buffer 0,
  // and holds its last beat until the block is idle; the second opens buffer 0 right behind that beat.
  task automatic test_idle_start();
    logic [31:0] status;
    logic [31:0] errors;
    int steps = GapLast - GapFirst + 1;
    int frames = 2 * steps + 1;
    int sets = 0;
    int base;
    int first;
    int second;
    int complete_edge;
    int start_edge;
    load_case("settled");
    if (frames > case_frames)
      fail($sformatf("case settled has %0d frames, %0d needed", case_frames, frames));
    for (int f = 0; f < frames; f++) begin
      for (int r = 0; r < 4; r++)
        if (frame_config(f, RegCtrl + 8'(r)) != frame_config(0, RegCtrl + 8'(r)))
          fail($sformatf("case settled needs one configuration for frames 0 to %0d", frames - 1));
      if (frame_solved(f))
        sets++;
    end
    start_run();
    configure();
    wait_clear();
    base = update_count;
    fork
      begin
        plan_frame(0, 1'b0, 0);
        send_plan(0, 0);
        for (int gap = GapFirst; gap <= GapLast; gap++) begin
          first = 2 * (gap - GapFirst) + 1;
          second = first + 1;

          // Fill buffer 1 but for one bin, then wait until the block is idle
          plan_frame(first, 1'b1, 0);
          for (int i = 0; i < 63; i++) begin
            send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(first));
            if (i == 0)
              frame_first_edge[first] = sent_edge;
          end
          wait_status_low(StatusAll, 2000);

          // Complete the frame, then offer the next frame start from the gap on
          send_last(first);
          complete_edge = sent_edge;
          plan_frame(second, 1'b1, 0);
          tick(gap - 1);
          send_beat(plan[0].data, plan[0].bin, 1'b1, case_voice_of(second));
          frame_first_edge[second] = sent_edge;
          start_edge = complete_edge + ((gap > BeatCycles) ? gap : BeatCycles);
          if (sent_edge != start_edge)
            fail($sformatf("frame %0d start offered %0d edges after a completed frame taken at edge +%0d, expected +%0d",
                           second, gap, sent_edge - complete_edge, start_edge - complete_edge));

          // Read STATUS while the rest of the frame arrives
          fork
            begin
              for (int i = 1; i < 64; i++)
                send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(second));
              frame_last_edge[second] = sent_edge;
            end
            register_read(RegStatus, status);
          join
          register_read(RegErrors, errors);
          note($sformatf("frame %0d completed at edge %0d with the block idle, frame %0d started %0d edges later: STATUS %02h, then ERRORS %08h",
                         first, complete_edge, second, frame_first_edge[second] - complete_edge, status, errors));
          if (status !== (StatusBusy | StatusBuffer1))
            fail($sformatf("STATUS %02h with frame %0d running from buffer 1 and frame %0d filling buffer 0, expected %02h",
                           status, first, second, StatusBusy | StatusBuffer1));
          if (errors !== 32'h0)
            fail($sformatf("ERRORS %08h after frame %0d started %0d edges behind a completed frame", errors, second,
                           frame_first_edge[second] - complete_edge));
        end
      end
      begin
        for (int s = 0; s < sets; s++) begin
          wait_updates(base + s + 1);
          read_set(s, $sformatf("weights of set %0d", s));
        end
      end
    join

    // Check that every frame ran once, in order
    wait_updated(frames);
    wait_status_low(StatusAll, 40);
    if (update_count != base + sets)
      fail($sformatf("%0d wgt_update pulses for %0d solved frames", update_count - base, sets));
    register_expect(RegFrames, {16'(sets), 16'(frames)}, "FRAMES after the idle starts");
    register_expect(RegErrors, 32'h0, "ERRORS after the idle starts");
    register_expect(RegStatus, 32'h0, "STATUS after the idle starts");
    expect_configuration("configuration after the idle starts");
  endtask

  // Short core resets

  localparam int ResetWidths = 11;
  localparam real ResetWidthStep = 10.0;
  localparam int ResetLeads = 15;
  localparam real ResetLeadStep = 10.0;

  // A FORGET write cut by an rst_n pulse of 100 to 200 ns that falls 1 to 141 ns after reg_req rises.
  // The host lowers reg_req as rst_n rises, so the write is abandoned and FORGET keeps its reset value.
  task automatic test_short_reset();
    logic [31:0] data;
    real lead;
    real width;
    int acknowledged = window_acks;
    int base;
    start_run();
    wait_clear();
    base = update_count;
    for (int w = 0; w < ResetWidths; w++) begin
      for (int l = 0; l < ResetLeads; l++) begin
        width = MinResetWidth + ResetWidthStep * w;
        lead = 1.0 + ResetLeadStep * l;

        // Raise the write and cut it
        tick_reg();
        register_raise(1'b1, RegForget, 32'h0000_0077);
        #(lead);
        core_reset_assert();
        #(width - 0.2);

        // Keep the rise 1 ns away from a clk edge, where the edge count is exact
        while (near_clk_edge() || $realtime - core_fall_time < MinResetWidth)
          #0.5;
        core_reset_rise();
        register_close(data);
        register_expect(RegForget, 32'h0000_0053,
                        $sformatf("FORGET after a write cut by a %0.1f ns rst_n pulse %0.1f ns after reg_req rose",
                                  core_rise_time - core_fall_time, lead));
      end
      note($sformatf("rst_n pulses of %0.0f ns at %0d leads: FORGET at its reset value", width, ResetLeads));
    end
    note($sformatf("%0d writes cut by short rst_n pulses, %0d of them acknowledged", ResetWidths * ResetLeads,
                   window_acks - acknowledged));

    // Check every register and the weights
    wait_clear();
    register_expect(RegId, IdValue, "ID after the short resets");
    register_expect(RegCtrl, 32'h0, "CTRL after the short resets");
    register_expect(RegForget, 32'h53, "FORGET after the short resets");
    register_expect(RegLoading, 32'h10, "LOADING after the short resets");
    register_expect(RegFloor, 32'h100, "FLOOR after the short resets");
    register_expect(RegStatus, 32'h0, "STATUS after the short resets");
    register_expect(RegFrames, 32'h0, "FRAMES after the short resets");
    register_expect(RegErrors, 32'h0, "ERRORS after the short resets");
    read_set(-1, "weights after the short resets");
    if (update_count != base)
      fail("wgt_update without frames");
  endtask

  // Frame start at a buffer release

  // Edges before and after the release at which a frame start is taken
  localparam int ReleaseOffsets = 2;

  // A frame start taken around the edge that releases buffer 0, with buffer 1 free and no buffer filling.
  // A beat taken at the release edge is handled before the release, so its frame takes buffer 1.
  task automatic test_release_edge();
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] expected;
    int release_after;
    int offset;
    int target;
    int base;
    load_case("partial");
    if (!frame_config(0, RegCtrl)[0])
      fail("case partial needs SOLVE_QUARTER set");
    start_run();
    configure();
    wait_clear();

    // Find the release edge: with buffer 1 full, a waiting frame start is taken one edge after it.
    // Frame 1 follows only once STATUS shows frame 0 running, so that no beat can delay its start.
    plan_frame(0, 1'b0, 0);
    send_plan(0, 0);
    wait_status(StatusBusy, 20);
    plan_frame(1, 1'b0, 0);
    send_plan(1, 0);
    plan_frame(2, 1'b0, 0);
    send_beat(plan[0].data, plan[0].bin, 1'b1, case_voice_of(2));
    if (beat_wait <= BeatCycles)
      fail("frame start taken while buffer 0 was active and buffer 1 full");
    release_after = sent_edge - 1 - frame_last_edge[0];
    note($sformatf("buffer 0 released %0d edges after the last beat of its frame", release_after));

    // Start frame 1 from two edges before the release to two edges after, then once more at the release
    for (int step = 0; step <= 2 * ReleaseOffsets + 1; step++) begin
      offset = (step <= 2 * ReleaseOffsets) ? step - ReleaseOffsets : 0;
      core_reset_assert();
      core_reset_release();
      configure();
      wait_clear();
      base = update_count;
      plan_frame(0, 1'b0, 0);
      send_plan(0, 0);

      // Offer the frame start at its edge and send the rest of the frame
      target = frame_last_edge[0] + release_after + offset;
      plan_frame(1, 1'b1, 0);
      while (clk_edges + 1 < target)
        tick();
      send_beat(plan[0].data, plan[0].bin, 1'b1, case_voice_of(1));
      frame_first_edge[1] = sent_edge;
      if (sent_edge != target)
        fail($sformatf("frame 1 start taken %0d edges from the release, expected %0d", sent_edge - target + offset,
                       offset));
      for (int i = 1; i < 64; i++)
        send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(1));
      frame_last_edge[1] = sent_edge;

      // Check which buffer holds frame 1 while frame 0 solves
      expected = StatusBusy | StatusSolving | ((offset <= 0) ? StatusBuffer1 : StatusBuffer0);
      register_read(RegStatus, status);
      register_read(RegErrors, errors);
      note($sformatf("frame 1 started %0d edges from the release of buffer 0: STATUS %02h, ERRORS %08h", offset,
                     status, errors));
      if ((status & ~StatusPending) !== expected)
        fail($sformatf("STATUS %02h with frame 1 started %0d edges from the release of buffer 0, expected %02h",
                       status, offset, expected));
      if (errors !== 32'h0)
        fail($sformatf("ERRORS %08h with frame 1 started %0d edges from the release of buffer 0", errors, offset));
    end

    // Run the last start to the end
    wait_updates(base + 1);
    read_set(0, "weights after frame 0");
    wait_updated(2);
    wait_status_low(StatusAll, 40);
    if (update_count != base + 1)
      fail($sformatf("%0d wgt_update pulses for one solved frame", update_count - base));
    register_expect(RegFrames, 32'h0001_0002, "FRAMES after a frame start at the release");
    register_expect(RegErrors, 32'h0, "ERRORS after a frame start at the release");
    register_expect(RegStatus, 32'h0, "STATUS after a frame start at the release");
    expect_configuration("configuration after a frame start at the release");
  endtask

  // Memory self-test

  bit watched = 1'b0;

  // Check the memory watches: the main bench has none, the extra bench one on each memory
  task automatic check_memory_watches(input bit required = 1'b0);
    int total = memory_watch_unknown;
    for (int m = 0; m < Memories; m++)
      total += memory_watches[m];
    watched = total != 0;
    if (!watched) begin
      if (required)
        fail("this test needs the memory watches of the extra bench");
      note("no memory watch in this bench, so the accesses at the memories' pins go unchecked");
      return;
    end
    for (int m = 0; m < Memories; m++)
      if (memory_watches[m] != 1)
        fail($sformatf("%0d memory watches bound to %s, expected 1", memory_watches[m], MemoryNames[m]));
    if (memory_watch_unknown != 0)
      fail($sformatf("%0d memory watches bound to an SRAM model of no known memory", memory_watch_unknown));
    note("one memory watch bound to each of the eight memories");
  endtask

  task automatic wait_edge(input int edge_number);
    while (clk_edges < edge_number)
      tick();
  endtask

  // Edge of the access of a transfer raised now, or one clk_reg period later, from a clk_reg drive point
  function automatic int next_access_edge(input int later = 0);
    real base_time = reg_edge_time + (2 + later) * RegisterPeriod;
    return clk_edges + int'($floor((base_time - clk_rise_time) / period_ns)) + access_offset;
  endfunction

  // Wait at the clk_reg drive points until a transfer raised now performs its access at an edge or later,
  // or at the reachable edge nearest to it
  task automatic wait_access_edge(input int edge_number, input bit nearest = 1'b0);
    while (next_access_edge(1) < edge_number)
      tick_reg();
    if (next_access_edge() >= edge_number)
      return;
    if (nearest && edge_number - next_access_edge() < next_access_edge(1) - edge_number)
      return;
    tick_reg();
  endtask

  // Write START and find edge S, where smp_ready falls with no beat offered, or else from the transfer's
  // start and the access offset measured at an earlier START. With begins clear a test is running and
  // the write must change nothing.
  task automatic memtest_start(input string label, input bit begins = 1'b1);
    logic [31:0] data;
    int offset;
    int start_edge;
    if (begins) begin
      start_seen_edge = Never;
      start_watch = 1'b1;
      for (int m = 0; m < Memories; m++) begin
        solid_last_edge[m] = -1;
        checker_read_edge[m] = Never;
      end
      bridge_changes = 0;
      bridge_first_edge = Never;
      memory_log_round++;
      memory_log_on = 1'b1;
    end
    register_raise(1'b1, RegMemtest, {31'($urandom), 1'b1});
    register_wait_ack(data);
    start_edge = transfer_base_edge;
    start_watch = 1'b0;
    if (begins) begin
      if (start_seen_edge != Never) begin
        offset = start_seen_edge - start_edge;
        if (access_offset < 0) begin
          access_offset = offset;
          note($sformatf("register accesses are performed %0d clk edges after the clk_reg edge that follows a transfer's start",
                         offset));
        end else if (offset != access_offset) begin
          fail($sformatf("START performed %0d clk edges after its transfer's base edge, %0d at the first START",
                         offset, access_offset));
        end
      end else begin
        if (access_offset < 0)
          fail("smp_ready did not fall at START, and no earlier START gave the access offset, so edge S is unknown");
        memtest_edge = start_edge + access_offset;
        memtest_hold = 1'b1;
        if (last_ready_edge >= memtest_edge)
          fail($sformatf("smp_ready high at edge S+%0d of the self-test", last_ready_edge - memtest_edge));
        if (last_beat_edge > memtest_edge)
          fail($sformatf("beat taken at edge S+%0d of the self-test", last_beat_edge - memtest_edge));
        if (last_update_edge >= memtest_edge)
          fail($sformatf("wgt_update rose at edge S+%0d of the self-test", last_update_edge - memtest_edge));
      end
      note($sformatf("%s: START performed at edge %0d (S)", label, memtest_edge));
    end else begin
      note($sformatf("%s: START written at edge S+%0d", label, start_edge + access_offset - memtest_edge));
    end
    register_close(data);
  endtask

  // Read MEMTEST and give the edge of the access
  task automatic memtest_read(output logic [31:0] data, output int access_edge);
    register_read(RegMemtest, data);
    access_edge = transfer_base_edge + access_offset;
  endtask

  // Check a value of MEMTEST read from edge S on: RUNNING or DONE, FAIL the OR of MEM_FAIL, and only the
  // failing memories' bits, all of them once DONE is set
  function automatic void check_memtest(input logic [31:0] data, input logic [7:0] failing, input int access_edge,
                                        input string label);
    string where = $sformatf("%s: MEMTEST %08h at edge S+%0d", label, data, access_edge - memtest_edge);
    if ((data & ~32'h0000_ff07) != 0)
      fail($sformatf("%s has unused bits set", where));
    if (data[0] == data[1])
      fail($sformatf("%s, expected exactly one of RUNNING and DONE", where));
    if (data[2] != |data[15:8])
      fail($sformatf("%s, FAIL is not the OR of MEM_FAIL", where));
    if ((data[15:8] & ~failing) != 0)
      fail($sformatf("%s, MEM_FAIL names a memory with no fault (faulty %02h)", where, failing));
    if (data[1] && data[15:8] != failing)
      fail($sformatf("%s, expected MEM_FAIL %02h at DONE", where, failing));
    if (data[1] && access_edge - memtest_edge < MemtestAccesses)
      fail($sformatf("%s, DONE before 10,240 accesses could be made", where));
  endfunction

  // Wait for DONE with progress reads, check MEMTEST on the way and the accesses at the memories' pins.
  // A plain test has no read in flight at S, so its length must equal that of the plain tests before it.
  task automatic memtest_finish(input string label, input logic [7:0] failing, input bit plain,
                                output int done_edge);
    logic [31:0] data;
    logic [7:0] seen = 8'h0;
    int access;
    int running_to = 0;
    int target;
    int polls = 0;
    int reports;

    // Read MEMTEST every 2,500 cycles while the test runs
    for (int mark = 2500; mark < MemtestAccesses; mark += 2500) begin
      if (next_access_edge() >= memtest_edge + mark)
        continue;
      wait_access_edge(memtest_edge + mark);
      memtest_read(data, access);
      check_memtest(data, failing, access, label);
      if ((seen & ~data[15:8]) != 0)
        fail($sformatf("%s: MEM_FAIL %02h at edge S+%0d after %02h", label, data[15:8], access - memtest_edge,
                       seen));
      seen = data[15:8];
      running_to = access - memtest_edge;
      note($sformatf("%s: MEMTEST %08h at edge S+%0d", label, data, running_to));
    end

    // Poll from the middle of the window that the plain tests left, or from the last access
    if (plain && done_by != Never)
      target = memtest_edge + (done_after + done_by + 1) / 2;
    else
      target = memtest_edge + MemtestAccesses;
    wait_access_edge(target, 1'b1);
    forever begin
      memtest_read(data, access);
      polls++;
      check_memtest(data, failing, access, label);
      if ((seen & ~data[15:8]) != 0)
        fail($sformatf("%s: MEM_FAIL %02h at edge S+%0d after %02h", label, data[15:8], access - memtest_edge,
                       seen));
      seen = data[15:8];
      if (data[1])
        break;
      running_to = access - memtest_edge;
      if (running_to >= MemtestLimit)
        fail($sformatf("%s: RUNNING still set at edge S+%0d, beyond %0d", label, running_to, MemtestLimit));
      if (polls > 40)
        fail($sformatf("%s: DONE not seen in %0d reads", label, polls));
    end
    done_edge = access - memtest_edge;
    note($sformatf("%s: MEMTEST %08h, DONE rose after edge S+%0d and by S+%0d", label, data, running_to, done_edge));

    // Keep one window for the plain tests of the run
    if (plain) begin
      if (running_to >= done_by || done_edge <= done_after)
        fail($sformatf("%s: DONE after S+%0d and by S+%0d, earlier tests after S+%0d and by S+%0d", label,
                       running_to, done_edge, done_after, done_by));
      if (running_to > done_after)
        done_after = running_to;
      if (done_edge < done_by)
        done_by = done_edge;
    end

    // Check the accesses of every memory
    memory_log_on = 1'b0;
    if (!watched)
      return;
    reports = memory_reports;
    memory_check_round++;
    tick();
    if (memory_reports != reports + Memories)
      fail($sformatf("%0d of %0d memory watches reported", memory_reports - reports, Memories));
    for (int m = 0; m < Memories; m++)
      if (memory_errors[m] != 0 || memory_complete[m] != MemoryWords[m])
        fail($sformatf("%s: %s took March C- whole at %0d of %0d addresses, %0d out of order", label,
                       MemoryNames[m], memory_complete[m], MemoryWords[m], memory_errors[m]));
    note($sformatf("%s: every address of the eight memories saw the 20 accesses of March C- in order", label));
  endtask

  // Plant a fault in one memory model, for the watch bound to it
  task automatic plant_fault(input int kind, input int memory, input int address, input int other, input int bit_index,
                             input logic value);
    fault_memory = memory;
    fault_address = address;
    fault_other = other;
    fault_bit = bit_index;
    fault_value = value;
    fault_kind = kind;
  endtask

  // Clean test, START after DONE, START while RUNNING, rst_reg_n in mid-test
  task automatic test_memtest();
    int done_edge;
    int base = update_count;
    start_run();
    check_memory_watches();
    done_after = 0;
    done_by = Never;
    register_expect(RegMemtest, 32'h0, "MEMTEST reset value");
    wait_clear();
    register_expect(RegStatus, 32'h0, "STATUS before the self-test");

    // A write with START clear changes nothing
    register_write(RegMemtest, 32'hffff_fffe);
    register_expect(RegMemtest, 32'h0, "MEMTEST after a write with START clear");
    tick(20);
    if (smp_ready !== 1'b1)
      fail("smp_ready low after a write of MEMTEST with START clear");

    // Clean test
    memtest_start("clean test");
    register_expect(RegMemtest, MemtestRunning, "MEMTEST after START");
    register_expect(RegStatus, 32'h0, "STATUS in the self-test");
    register_expect(RegErrors, 32'h0, "ERRORS in the self-test");
    memtest_finish("clean test", 8'h00, 1'b1, done_edge);
    register_expect(RegMemtest, MemtestDone, "MEMTEST after the clean test");
    register_expect(RegStatus, 32'h0, "STATUS after the clean test");
    register_expect(RegErrors, 32'h0, "ERRORS after the clean test");
    read_set(-1, "weights after the clean test");

    // START after DONE runs the test again, and a START or a write of 0 while it runs changes nothing
    memtest_start("second test");
    register_expect(RegMemtest, MemtestRunning, "MEMTEST after a START that follows DONE");
    wait_edge(memtest_edge + 3000);
    register_write(RegMemtest, 32'h0);
    register_expect(RegMemtest, MemtestRunning, "MEMTEST after a write of 0 while RUNNING");
    memtest_start("second test, START while RUNNING", 1'b0);
    register_expect(RegMemtest, MemtestRunning, "MEMTEST after a START while RUNNING");
    memtest_finish("second test", 8'h00, 1'b1, done_edge);
    register_expect(RegMemtest, MemtestDone, "MEMTEST after the second test");

    // rst_reg_n in mid-test
    memtest_start("third test");
    wait_edge(memtest_edge + 4000);
    register_reset_assert();
    note("rst_reg_n asserted in the self-test");
    tick_reg(3);
    register_reset_release();
    register_expect(RegMemtest, MemtestRunning, "MEMTEST after rst_reg_n in the self-test");
    memtest_finish("third test", 8'h00, 1'b1, done_edge);
    register_expect(RegMemtest, MemtestDone, "MEMTEST after the third test");
    register_expect(RegStatus, 32'h0, "STATUS after the third test");
    register_expect(RegErrors, 32'h0, "ERRORS after the third test");

    // Edges from S to the first access that reads DONE
    $display("FIGURE memtest_cycles %0d", done_by);
    note($sformatf("DONE rises after edge S+%0d and by S+%0d in each of the three tests", done_after, done_by));

    // rst_n clears MEMTEST and frees the sample stream
    core_reset_assert();
    tick(3);
    core_reset_release();
    register_expect(RegMemtest, 32'h0, "MEMTEST after rst_n");
    wait_clear();
    register_expect(RegStatus, 32'h0, "STATUS after rst_n");
    register_expect(RegErrors, 32'h0, "ERRORS after rst_n");
    read_set(-1, "weights after rst_n");
    if (update_count != base)
      fail("wgt_update without frames");
  endtask

  // Stuck bits in each memory in turn, two aliased addresses and two bridged bits
  task automatic test_memtest_faults();
    logic [31:0] data;
    string label;
    int done_edge;
    int memory;
    int address;
    int other;
    int bit_index;
    int access;
    start_run();
    check_memory_watches(1'b1);
    done_after = 0;
    done_by = Never;
    wait_clear();

    // One bit stuck at 0 and one at 1 in each memory
    for (int m = 0; m < Memories; m++) begin
      for (int value = 0; value < 2; value++) begin
        address = $urandom_range(MemoryWords[m] - 1, 0);
        bit_index = $urandom_range(MemoryBits[m] - 1, 0);
        label = $sformatf("%s bit %0d of word %03h stuck at %0d", MemoryNames[m], bit_index, address, value);
        plant_fault(FaultStuck, m, address, 0, bit_index, 1'(value));
        memtest_start(label);
        register_expect(RegMemtest, MemtestRunning, $sformatf("%s: MEMTEST after START", label));
        memtest_finish(label, 8'(1 << m), 1'b1, done_edge);
        plant_fault(0, -1, 0, 0, 0, 1'b0);
      end
    end

    // Two aliased addresses: a write to either writes both
    memory = $urandom_range(Memories - 1, 0);
    address = $urandom_range(MemoryWords[memory] - 1, 0);
    other = address ^ $urandom_range(MemoryWords[memory] - 1, 1);
    label = $sformatf("%s words %03h and %03h aliased", MemoryNames[memory], address, other);
    plant_fault(FaultAlias, memory, address, other, 0, 1'b0);
    memtest_start(label);
    memtest_finish(label, 8'(1 << memory), 1'b1, done_edge);
    plant_fault(0, -1, 0, 0, 0, 1'b0);

    // Two bridged bits, which the solid background cannot find
    memory = $urandom_range(Memories - 1, 0);
    bit_index = $urandom_range(MemoryBits[memory] - 2, 0);
    label = $sformatf("%s bits %0d and %0d wired-AND on write", MemoryNames[memory], bit_index, bit_index + 1);
    plant_fault(FaultBridge, memory, 0, 0, bit_index, 1'b0);
    memtest_start(label);

    // Read MEMTEST after the solid background's last read and before the checkerboard's first
    wait_edge(memtest_edge + MemtestAccesses / 2 + 64);
    if (solid_last_edge[memory] < 0)
      fail($sformatf("%s: the solid background has not ended at edge S+%0d", label, clk_edges - memtest_edge));
    wait_access_edge(solid_last_edge[memory] + 160);
    memtest_read(data, access);
    check_memtest(data, 8'(1 << memory), access, label);
    note($sformatf("%s: MEMTEST %08h at edge S+%0d, after the last solid read at S+%0d", label, data,
                   access - memtest_edge, solid_last_edge[memory] - memtest_edge));
    if (data !== MemtestRunning)
      fail($sformatf("%s: MEMTEST %08h after the solid background, expected RUNNING alone", label, data));
    memtest_finish(label, 8'(1 << memory), 1'b1, done_edge);
    note($sformatf("%s: first checkerboard read at edge S+%0d, %0d writes changed by the bridge, the first at S+%0d",
                   label, checker_read_edge[memory] - memtest_edge, bridge_changes, bridge_first_edge - memtest_edge));
    if (access >= checker_read_edge[memory])
      fail($sformatf("%s: the mid-test read at S+%0d came after the first checkerboard read", label,
                     access - memtest_edge));
    if (bridge_changes == 0 || bridge_first_edge <= solid_last_edge[memory])
      fail($sformatf("%s: the bridge changed a word of the solid background or none at all", label));
    plant_fault(0, -1, 0, 0, 0, 1'b0);

    // rst_n returns the block to use
    core_reset_assert();
    tick(3);
    core_reset_release();
    register_expect(RegMemtest, 32'h0, "MEMTEST after rst_n");
    wait_clear();
    register_expect(RegStatus, 32'h0, "STATUS after the faulty memories");
    register_expect(RegErrors, 32'h0, "ERRORS after the faulty memories");
    read_set(-1, "weights after the faulty memories");
    note($sformatf("18 faults found, DONE after edge S+%0d and by S+%0d in every test", done_after, done_by));
  endtask

  // Read random words on every cycle, a word of a set before edge S and the default word from S on
  task automatic read_around_start(input int set);
    read_t request;
    while (!reader_stop) begin
      request.address = 9'($urandom);
      request.first = set_word(set, int'(request.address));
      request.second = default_word(int'(request.address));
      request.ordered = 1'b0;
      request.kind = ReadAroundStart;
      request.position = 0;
      request.old_set = -1;
      request.new_set = -1;
      request_read(request);
    end
  endtask

  // A test, then the case after a core reset, then START in a frame's solve under reads on every cycle
  task automatic test_memtest_frames();
    logic [31:0] status;
    int done_edge;
    int base;
    load_case("short");
    start_run();
    check_memory_watches();
    done_after = 0;
    done_by = Never;
    wait_clear();
    memtest_start("test before the case");
    memtest_finish("test before the case", 8'h00, 1'b1, done_edge);
    register_expect(RegStatus, 32'h0, "STATUS after the test before the case");
    register_expect(RegErrors, 32'h0, "ERRORS after the test before the case");

    // The case after a core reset gives the model's words
    core_reset_assert();
    tick(3);
    core_reset_release();
    register_expect(RegMemtest, 32'h0, "MEMTEST after rst_n");
    configure();
    play_paced();
    base = update_count;
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames)}, "FRAMES of the case after the self-test");
    register_expect(RegErrors, 32'h0, "ERRORS of the case after the self-test");

    // Frame 1's beats again, with reads on every cycle from before its solve and START in the solve
    start_reads_before = 0;
    start_reads_after = 0;
    reader_stop = 1'b0;
    fork
      read_around_start(case_sets - 1);
      begin
        plan_frame(1, 1'b0, 0);
        send_plan(1, 0);
        wait_status(StatusSolving, 200);
        tick(1500);
        register_read(RegStatus, status);
        if ((status & ~StatusPending) != (StatusBusy | StatusSolving))
          fail($sformatf("STATUS %02h in the solve before START", status));
        memtest_start("START in a solve");
        register_expect(RegMemtest, MemtestRunning, "MEMTEST read right after START");
        register_expect(RegStatus, StatusBusy | StatusSolving, "STATUS in the solve after START");
        wait_edge(memtest_edge + 200);
        reader_stop = 1'b1;
      end
    join
    drain_reads();
    check_reads("reads around START");
    note($sformatf("reads on every cycle across START: %0d before edge S, %0d from S on", start_reads_before,
                   start_reads_after));
    if (start_reads_before == 0 || start_reads_after == 0)
      fail("reads on one side of edge S only");

    // Transfers during the test work as usual
    register_write(RegForget, 32'h0000_00a7);
    register_write(RegLoading, 32'h0012_3456);
    register_write(RegFloor, 32'h0000_0abc);
    register_write(RegCtrl, 32'h1);
    register_expect(RegForget, 32'h0000_00a7, "FORGET written in the self-test");
    register_expect(RegLoading, 32'h0012_3456, "LOADING written in the self-test");
    register_expect(RegFloor, 32'h0000_0abc, "FLOOR written in the self-test");
    register_expect(RegCtrl, 32'h1, "CTRL written in the self-test");
    register_write(RegErrors, 32'h0);
    register_expect(RegErrors, 32'h0, "ERRORS cleared in the self-test");
    memtest_finish("test in a solve", 8'h00, 1'b0, done_edge);

    // The frame runs to its end, and its weights are dropped
    wait_status_low(StatusBusy | StatusSolving, 1000);
    register_expect(RegFrames, {16'(case_sets), 16'(case_frames + 1)}, "FRAMES after the frame in the self-test");
    if (update_count != base)
      fail("wgt_update for the frame in the self-test");
    read_set(-1, "weights after the self-test in a solve");
    register_expect(RegStatus, 32'h0, "STATUS after the frame in the self-test");
    register_expect(RegErrors, 32'h0, "ERRORS after the frame in the self-test");
    register_expect(RegMemtest, MemtestDone, "MEMTEST after the frame in the self-test");
  endtask

  bit beats_stop = 1'b0;
  int beats_offered = 0;

  // Offer beats, some of them frame starts, each for seven cycles
  task automatic offer_beats();
    beats_offered = 0;
    while (!beats_stop) begin
      smp_valid = 1'b1;
      smp_data = noise_data();
      smp_bin = 6'($urandom);
      smp_frame_start = beats_offered % 4 == 0;
      smp_voice = 1'($urandom);
      beats_offered++;
      tick(7);
    end
    smp_valid = 1'b0;
  endtask

  // rst_n in mid-test, then START at the edge of a frame-start beat with beats offered through the test
  task automatic test_memtest_reset();
    int done_edge;
    int start_edge;
    load_case("short");
    start_run();
    check_memory_watches();
    done_after = 0;
    done_by = Never;
    configure();
    wait_clear();

    // rst_n in mid-test, and every port in the first cycle after it
    memtest_start("test cut by rst_n");
    wait_edge(memtest_edge + 3000);
    register_expect(RegMemtest, MemtestRunning, "MEMTEST before rst_n");
    core_reset_assert();
    note("rst_n asserted in the self-test");
    tick(3);
    core_reset_release();
    first_cycle_accesses();
    register_expect(RegMemtest, 32'h0, "MEMTEST after rst_n in the self-test");
    wait_clear();
    register_expect(RegStatus, 32'h0, "STATUS after rst_n in the self-test");
    register_expect(RegFrames, 32'h0, "FRAMES after rst_n in the self-test");
    register_write(RegErrors, 32'h0);
    configure();

    // START with a frame-start beat offered for edge S, then beats offered until DONE
    tick_reg();
    start_edge = next_access_edge();
    plan_frame(0, 1'b0, 0);
    fork
      memtest_start("START with a frame-start beat");
      begin
        wait_edge(start_edge - 1);
        send_beat(plan[0].data, plan[0].bin, 1'b1, case_voice_of(0));
        if (sent_edge != start_edge)
          fail($sformatf("frame-start beat offered for edge S taken at edge S+%0d", sent_edge - start_edge));
      end
    join
    if (memtest_edge != start_edge)
      fail($sformatf("START performed at edge %0d, the bench placed it at %0d", memtest_edge, start_edge));
    note("frame-start beat taken at edge S");
    beats_stop = 1'b0;
    fork
      offer_beats();
      begin
        register_expect(RegErrors, 32'h0, "ERRORS with beats offered in the self-test");
        register_expect(RegStatus, 32'h0, "STATUS with beats offered in the self-test");
        memtest_finish("test with beats offered", 8'h00, 1'b1, done_edge);
        tick(500);
        beats_stop = 1'b1;
      end
    join
    note($sformatf("%0d beats offered in the self-test, none taken", beats_offered));
    register_expect(RegErrors, 32'h0, "ERRORS after beats offered in the self-test");
    register_expect(RegStatus, 32'h0, "STATUS after beats offered in the self-test");
    register_expect(RegMemtest, MemtestDone, "MEMTEST after beats offered in the self-test");

    // The core reset discards the partial frame, so the next frame starts in buffer 0 and nothing is aborted
    core_reset_assert();
    tick(3);
    core_reset_release();
    register_expect(RegMemtest, 32'h0, "MEMTEST after rst_n");
    configure();
    wait_clear();
    plan_frame(0, 1'b0, 0);
    send_plan(0, 0);
    wait_updated(1);
    register_expect(RegStatus, StatusBusy | StatusSolving, "STATUS in the solve of a frame after the self-test");
    register_expect(RegErrors, 32'h0, "ERRORS after a frame after the self-test");
    read_set(-1, "weights in the solve of a first frame after the self-test");
  endtask

  // Frames and weight sets at edge S

  // Measure the edge of a register access with a START on the idle block, then reset the core
  task automatic measure_access_offset();
    if (access_offset >= 0)
      return;
    memtest_start("START to find the access edge");
    core_reset_assert();
    tick(3);
    core_reset_release();
    register_expect(RegMemtest, 32'h0, "MEMTEST after rst_n");
  endtask

  // Send frame 0 of the case but its last beat, then take that beat a number of edges before edge S
  task automatic start_behind_last_beat(input int lead);
    string label = $sformatf("last beat at S-%0d", lead);
    int start_edge;
    send_head(0);
    tick_reg();
    while (next_access_edge() - lead < sent_edge + BeatCycles || next_access_edge() - lead <= clk_edges + 1)
      tick_reg();
    start_edge = next_access_edge();
    fork
      memtest_start(label);
      begin
        wait_edge(start_edge - lead - 1);
        send_last(0);
      end
    join
    if (frame_last_edge[0] != start_edge - lead)
      fail($sformatf("%s: last beat taken at edge S-%0d", label, start_edge - frame_last_edge[0]));
    if (memtest_edge != start_edge)
      fail($sformatf("%s: START performed at edge %0d, the bench placed it at %0d", label, memtest_edge, start_edge));
  endtask

  // R34: START six and five edges after the last beat of a frame, with the sequencer idle
  task automatic test_memtest_launch();
    int done_edge;
    int base;
    load_case("short");
    start_run();
    check_memory_watches();
    done_after = 0;
    done_by = Never;
    measure_access_offset();
    configure();
    wait_clear();
    base = update_count;

    // Last beat at S-5: the frame waits in buffer 0 and never starts
    start_behind_last_beat(5);
    register_expect(RegStatus, StatusBuffer0, "STATUS after START, last beat at S-5");
    register_expect(RegFrames, 32'h0, "FRAMES after START, last beat at S-5");
    memtest_finish("last beat at S-5", 8'h00, 1'b1, done_edge);
    register_expect(RegStatus, StatusBuffer0, "STATUS at DONE, last beat at S-5");
    register_expect(RegFrames, 32'h0, "FRAMES at DONE, last beat at S-5");
    register_expect(RegErrors, 32'h0, "ERRORS at DONE, last beat at S-5");
    read_set(-1, "weights at DONE, last beat at S-5");
    note("frame with its last beat at S-5 still waits in buffer 0 at DONE");

    // The core reset discards the waiting frame
    core_reset_assert();
    tick(3);
    core_reset_release();
    register_expect(RegMemtest, 32'h0, "MEMTEST after rst_n");
    configure();
    wait_clear();
    register_expect(RegStatus, 32'h0, "STATUS after rst_n with a frame waiting");
    register_expect(RegFrames, 32'h0, "FRAMES after rst_n with a frame waiting");

    // Last beat at S-6: the frame starts at S, runs to its end and is counted, with no wgt_update
    start_behind_last_beat(6);
    register_expect(RegStatus, StatusBusy | StatusBuffer0, "STATUS after START, last beat at S-6");
    wait_updated(1);
    register_expect(RegFrames, 32'h0000_0001, "FRAMES after the update, last beat at S-6");
    register_expect(RegStatus, StatusBusy | StatusSolving, "STATUS in the solve, last beat at S-6");
    memtest_finish("last beat at S-6", 8'h00, 1'b1, done_edge);
    wait_status_low(StatusBusy | StatusSolving, 1000);
    register_expect(RegFrames, 32'h0000_0001, "FRAMES after the solve, last beat at S-6");
    register_expect(RegStatus, 32'h0, "STATUS after the solve, last beat at S-6");
    register_expect(RegErrors, 32'h0, "ERRORS after the solve, last beat at S-6");
    register_expect(RegMemtest, MemtestDone, "MEMTEST after the solve, last beat at S-6");
    if (update_count != base)
      fail("wgt_update for the frame started at edge S");
    read_set(-1, "weights after the solve, last beat at S-6");
    note("frame with its last beat at S-6 started, updated and solved with its weights dropped");
  endtask

  int gap_edge = Never;

  // Read random words on every cycle up to the gap, none in the four edges from it, then every word from S on
  task automatic read_to_gap(input int set);
    read_t request;
    request.ordered = 1'b0;
    request.kind = ReadAroundStart;
    request.position = 0;
    request.old_set = -1;
    request.new_set = -1;
    while (clk_edges + 1 < gap_edge) begin
      request.address = 9'($urandom);
      request.first = set_word(set, int'(request.address));
      request.second = default_word(int'(request.address));
      request_read(request);
    end
    wait_edge(gap_edge + 3);
    for (int a = 0; a < 512; a++) begin
      request.address = 9'(a);
      request.first = set_word(set, a);
      request.second = default_word(a);
      request_read(request);
    end
  endtask

  // Read one word of a set at edge S-1, then the four words of its group from S on
  task automatic read_at_update(input int set, input int address);
    read_t request;
    request.ordered = 1'b0;
    request.kind = ReadAroundStart;
    request.position = 0;
    request.old_set = -1;
    request.new_set = -1;
    for (int i = -1; i < 4; i++) begin
      request.address = (i < 0) ? 9'(address) : 9'(address) ^ 9'(i);
      request.first = set_word(set, int'(request.address));
      request.second = default_word(int'(request.address));
      request_read(request);
    end
  endtask

  // R35: START with a whole group in the write buffer, then at the edge at which wgt_update is seen
  task automatic test_memtest_update();
    logic [31:0] status;
    int base;
    int latency;
    int later;
    int target;
    int address;
    load_case("short");
    if (case_sets < 2)
      fail("case short needs two weight sets");
    start_run();
    check_memory_watches();
    done_after = 0;
    done_by = Never;
    measure_access_offset();
    configure();
    wait_clear();
    base = update_count;

    // Both frames, the second with the block idle, and the latency of its wgt_update
    plan_frame(0, 1'b0, 0);
    send_plan(0, 0);
    wait_updates(base + 1);
    read_set(0, "weights after frame 0");
    plan_frame(1, 1'b0, 0);
    send_plan(1, 0);
    wait_updates(base + 2);
    latency = update_edges[base + 1] - frame_last_edge[1];
    note($sformatf("wgt_update of frame 1 seen %0d edges after its last beat", latency));
    read_set(1, "weights after frame 1");
    register_expect(RegFrames, 32'h0002_0002, "FRAMES after frame 1");

    // Frame 1 again under reads on every cycle, which stall the solver with the write buffer full.
    // No read is taken at S-4 to S-1, so the head group's four words reach the bank at S-3 to S.
    start_reads_before = 0;
    start_reads_after = 0;
    gap_edge = Never;
    fork
      read_to_gap(1);
      begin
        plan_frame(1, 1'b0, 0);
        send_plan(1, 0);
        wait_status(StatusSolving, 200);
        tick(1500);
        register_read(RegStatus, status);
        if (status !== (StatusBusy | StatusSolving | StatusPending))
          fail($sformatf("STATUS %02h in a solve under reads on every cycle, expected %02h", status,
                         StatusBusy | StatusSolving | StatusPending));
        tick_reg();
        target = next_access_edge();
        gap_edge = target - 4;
        memtest_start("START with a whole group in the write buffer");
        if (memtest_edge != target)
          fail($sformatf("START performed at edge %0d, the bench placed it at %0d", memtest_edge, target));
      end
    join
    drain_reads();
    check_reads("reads around START with a whole group in the write buffer");
    note($sformatf("reads on every cycle to S-5 and from S on: %0d before edge S, %0d from S on", start_reads_before,
                   start_reads_after));
    if (start_reads_before == 0 || start_reads_after != 512)
      fail("reads missing on one side of edge S");
    register_expect(RegFrames, 32'h0002_0003, "FRAMES after START in the solve of frame 2");
    register_expect(RegStatus, StatusBusy | StatusSolving, "STATUS after START in the solve of frame 2");

    // Both frames after a core reset, with frame 1's last beat placed so that its wgt_update is seen at S
    core_reset_assert();
    tick(3);
    core_reset_release();
    register_expect(RegMemtest, 32'h0, "MEMTEST after rst_n");
    configure();
    wait_clear();
    base = update_count;
    plan_frame(0, 1'b0, 0);
    send_plan(0, 0);
    wait_updates(base + 1);
    send_head(1);
    tick_reg();
    later = 0;
    while (next_access_edge(later) - latency < sent_edge + BeatCycles
           || next_access_edge(later) - latency <= clk_edges + 1)
      later++;
    target = next_access_edge(later);
    address = $urandom_range(511, 0);
    while (set_word(1, address) == default_word(address))
      address = (address + 1) % 512;
    start_reads_before = 0;
    start_reads_after = 0;
    fork
      begin
        tick_reg(later);
        memtest_start("START at the edge at which wgt_update is seen");
      end
      begin
        wait_edge(target - latency - 1);
        send_last(1);
        if (sent_edge != target - latency)
          fail($sformatf("last beat of frame 1 taken at edge %0d, expected %0d", sent_edge, target - latency));
      end
      begin
        wait_edge(target - 2);
        read_at_update(1, address);
      end
    join
    drain_reads();
    check_reads("reads at S-1 and from S on with wgt_update seen at S");
    if (memtest_edge != target)
      fail($sformatf("START performed at edge %0d, the bench placed it at %0d", memtest_edge, target));
    if (update_count != base + 2)
      fail($sformatf("%0d wgt_update pulses for frames 0 and 1", update_count - base));
    if (update_edges[base + 1] != memtest_edge)
      fail($sformatf("wgt_update of frame 1 seen %0d edges after edge S, expected at S",
                     update_edges[base + 1] - memtest_edge));
    note($sformatf("wgt_update seen at S: %s read at S-1 gives the word of set 1, at S the default word",
                   word_name(9'(address))));
    register_expect(RegFrames, 32'h0002_0002, "FRAMES with wgt_update seen at S");
    register_expect(RegStatus, 32'h0, "STATUS with wgt_update seen at S");
    register_expect(RegErrors, 32'h0, "ERRORS with wgt_update seen at S");
    register_expect(RegMemtest, MemtestRunning, "MEMTEST with wgt_update seen at S");
    read_set(-1, "weights after START at the edge of wgt_update");
  endtask

  // Watchdog
  initial begin : watchdog
    int limit;
    select_test();
    if (test_index >= 0) begin
      limit = TestCycles[test_index] + ((next_index >= 0) ? TestCycles[next_index] : 0);
      #(limit * period_ns);
      fail($sformatf("watchdog: run exceeded %0d cycles", limit));
    end
  end

  // Clear the per-test state
  function automatic void clear_state();
    for (int i = 0; i < MaxFrames; i++) begin
      frame_first_edge[i] = 0;
      frame_last_edge[i] = 0;
    end
    for (int a = 0; a < 512; a++)
      seen_second[a] = 1'b0;
    for (int g = 0; g < 128; g++)
      group_new[g] = 1'b0;
  endfunction

  task automatic run_test();
    clear_state();
    case (test)
      "workload": test_workload();
      "partial": test_partial();
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "stream": test_stream();
      "collide": test_collide();
      "regs": test_regs();
      "onset": test_onset();
      "queue": test_queue();
      "loud": test_loud();
      "vectors": test_vectors();
      "idle_after", "settled", "merge", "dropped", "aborted", "gates", "idle_start", "short_reset",
      "release_edge": begin
        later_running = 1'b1;
        wait (!later_running);
      end
      "memtest", "memtest_faults", "memtest_frames", "memtest_reset", "memtest_launch", "memtest_update": begin
        memory_running = 1'b1;
        wait (!memory_running);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain_reads();
    check_reads("final");
  endtask

  // The later tests run in a process of their own. The simulator expands every task call into the
  // process that makes it, and one process holding all tests compiles far more slowly.
  initial begin : later
    forever begin
      wait (later_running);
      case (test)
        "idle_after": test_idle_after();
        "settled": test_settled();
        "merge": test_merge();
        "dropped": test_dropped();
        "aborted": test_aborted();
        "idle_start": test_idle_start();
        "short_reset": test_short_reset();
        "release_edge": test_release_edge();
        default: test_gates();
      endcase
      later_running = 1'b0;
    end
  end

  // The self-test runs in a process of its own for the same reason
  initial begin : memory
    forever begin
      wait (memory_running);
      case (test)
        "memtest": test_memtest();
        "memtest_faults": test_memtest_faults();
        "memtest_frames": test_memtest_frames();
        "memtest_launch": test_memtest_launch();
        "memtest_update": test_memtest_update();
        default: test_memtest_reset();
      endcase
      memory_running = 1'b0;
    end
  end

  // Run the selected test, and the second one if given
  initial begin : main
    select_test();
    if (next_test != "" && next_index < 0)
      fail($sformatf("unknown test %s after %s", next_test, test));
    for (int part = 0; part < 2; part++) begin
      if (part == 1) begin
        if (next_test == "")
          break;
        note($sformatf("passed, %s follows", next_test));
        test = next_test;
      end
      run_test();
    end
    $display("FIGURE cycles %0d", clk_edges);
    $display("BENCH PASS");
    $finish;
  end

endmodule
