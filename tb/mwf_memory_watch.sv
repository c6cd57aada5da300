// Memory faults and self-test trace

// Bound to the kit's single-port SRAM model, whose instances keep their names in every view of the
// design. It plants the fault that the bench selects in the model's array, and checks the accesses
// of a self-test at the macro's pins against March C- for each address.
module mwf_memory_watch #(
    parameter int Width = 64,
    parameter int AddressWidth = 9
) (
    input logic                    clk,
    input logic                    enable,
    input logic                    write,
    input logic                    read,
    input logic [AddressWidth-1:0] address,
    input logic [Width-1:0]        data
);

  localparam int Words = 1 << AddressWidth;
  localparam int Steps = 20;
  localparam int Memories = 8;
  localparam string MemoryNames [Memories] = '{
    "u_smp_buf0", "u_smp_buf1", "u_cov_yy0", "u_cov_yy1", "u_cov_nn0", "u_cov_nn1", "u_wgt_bank", "u_eig_bank"
  };

  // Fault kinds, as the bench numbers them
  localparam int FaultStuck = 1;
  localparam int FaultAlias = 2;
  localparam int FaultBridge = 3;

  string path;
  int memory = -1;
  int step [Words];
  int errors = 0;
  int round = 0;
  logic written = 1'b0;
  logic [AddressWidth-1:0] written_address;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Register the memory with the bench
  initial begin
    path = $sformatf("%m");
    for (int m = 0; m < Memories; m++)
      if (contains(path, MemoryNames[m]))
        memory = m;
    if (memory >= 0)
      mwf_engine_tb.memory_watches[memory]++;
    else
      mwf_engine_tb.memory_watch_unknown++;
    for (int a = 0; a < Words; a++)
      step[a] = 0;
  end

  // Word written at a step of March C-: steps 0 to 9 on the solid background, 10 to 19 on the checkerboard
  function automatic logic [Width-1:0] march_word(input int number, input int word_address);
    logic value = 1'((number % 10) / 2 % 2);
    logic checkerboard = number >= 10;
    logic [Width-1:0] word;
    for (int i = 0; i < Width; i++)
      word[i] = value ^ (checkerboard & (1'(i) ^ 1'(word_address)));
    return word;
  endfunction

  // Follow one access through the element sequence of its address
  function automatic void trace(input logic is_write, input int word_address, input logic [Width-1:0] word);
    int number = step[word_address];
    logic expect_write;
    if (number >= Steps)
      return;

    // Start at the first solid write of zeros, and take a repeated one as the same step
    if (number == 0 || (number == 1 && is_write && word == march_word(0, word_address))) begin
      if (is_write && word == march_word(0, word_address))
        step[word_address] = 1;
      return;
    end
    expect_write = number % 2 == 0;
    if (is_write != expect_write || (is_write && word !== march_word(number, word_address))) begin
      errors++;
      if (errors <= 4)
        $display("[%0d] memory %s address %03h step %0d: %s%s, expected %s%s", mwf_engine_tb.clk_edges,
                 MemoryNames[memory], word_address, number, is_write ? "write " : "read",
                 is_write ? $sformatf("%0h", word) : "", expect_write ? "write " : "read",
                 expect_write ? $sformatf("%0h", march_word(number, word_address)) : "");
      step[word_address] = Steps;
      return;
    end
    step[word_address] = number + 1;

    // Note the edges that bound the gap between the two backgrounds
    if (number == 9 && edge_now() > mwf_engine_tb.solid_last_edge[memory])
      mwf_engine_tb.solid_last_edge[memory] = edge_now();
    if (number == 11 && edge_now() < mwf_engine_tb.checker_read_edge[memory])
      mwf_engine_tb.checker_read_edge[memory] = edge_now();
  endfunction

  // Number of the clk edge of this access, whether or not the bench has counted it yet
  function automatic int edge_now();
    return mwf_engine_tb.clk_edges + ((mwf_engine_tb.clk_edge_time == $realtime) ? 0 : 1);
  endfunction

  // Log the self-test's accesses
  always @(posedge clk) begin
    if (memory >= 0 && mwf_engine_tb.memory_log_on && enable && (write || read)) begin
      if (round != mwf_engine_tb.memory_log_round)
        clear_trace();
      trace(write, int'(address), data);
    end
    written = enable && write;
    written_address = address;
  end

  // Clear the trace for a new test
  function automatic void clear_trace();
    for (int a = 0; a < Words; a++)
      step[a] = 0;
    errors = 0;
    round = mwf_engine_tb.memory_log_round;
  endfunction

  // Report the trace: every address must have passed all 20 steps
  always @(mwf_engine_tb.memory_check_round) begin
    int complete;
    if (round != mwf_engine_tb.memory_log_round)
      clear_trace();
    complete = 0;
    for (int a = 0; a < Words; a++)
      if (step[a] == Steps)
        complete++;
    complete -= errors;
    if (memory >= 0) begin
      mwf_engine_tb.memory_complete[memory] = complete;
      mwf_engine_tb.memory_errors[memory] = errors;
      mwf_engine_tb.memory_reports++;
    end
  end

  // Plant the bench's fault between edges, after the model's own write has landed
  always @(negedge clk) begin
    if (memory >= 0 && mwf_engine_tb.fault_kind != 0 && mwf_engine_tb.fault_memory == memory)
      plant();
  end

  function automatic void plant();
    int first = mwf_engine_tb.fault_address;
    int second = mwf_engine_tb.fault_other;
    int bit_index = mwf_engine_tb.fault_bit;
    logic both;
    case (mwf_engine_tb.fault_kind)
      FaultStuck:
        SRAM_1P_behavioral_bm_bist.memory[first][bit_index] = mwf_engine_tb.fault_value;
      FaultAlias:
        if (written && int'(written_address) == first)
          SRAM_1P_behavioral_bm_bist.memory[second] = SRAM_1P_behavioral_bm_bist.memory[first];
        else if (written && int'(written_address) == second)
          SRAM_1P_behavioral_bm_bist.memory[first] = SRAM_1P_behavioral_bm_bist.memory[second];
      FaultBridge:
        if (written) begin
          both = SRAM_1P_behavioral_bm_bist.memory[written_address][bit_index]
                 & SRAM_1P_behavioral_bm_bist.memory[written_address][bit_index + 1];
          if (SRAM_1P_behavioral_bm_bist.memory[written_address][bit_index + 1 -: 2] != {both, both}) begin
            if (mwf_engine_tb.bridge_changes == 0)
              mwf_engine_tb.bridge_first_edge = mwf_engine_tb.clk_edges;
            mwf_engine_tb.bridge_changes++;
          end
          SRAM_1P_behavioral_bm_bist.memory[written_address][bit_index] = both;
          SRAM_1P_behavioral_bm_bist.memory[written_address][bit_index + 1] = both;
        end
      default: ;
    endcase
  endfunction

endmodule

bind SRAM_1P_behavioral_bm_bist mwf_memory_watch #(
    .Width        (P_DATA_WIDTH),
    .AddressWidth (P_ADDR_WIDTH)
) u_memory_watch (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR),
    .data    (A_DIN)
);
