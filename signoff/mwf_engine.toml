# MWF weight engine, flat block: sign-off configuration

include = "signoff/mwf_engine.limits.toml"
design = "design.json"
patience = 3

# The kit's extra DRC rules run on one core for over an hour on this die; a
# release of a block over 10,000 cells leaves them out too
[decks]
extra_rules = false

[files]
synth = "build/synth/mwf_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mwf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwf_engine.sdc"]

# scan ports keep their shift budget in func mode, where scan_en and scan_mode cut their paths
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains and their gated outputs are stitched by the layout flow after global placement"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_reg_file.answer_q"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.command_we_q", "u_reg_port.command_addr_q", "u_reg_port.command_wdata_q"]
reason = "held from the transfer's start until the acknowledge returns; the core loads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata_q"]
reason = "loaded by the core before it raises its answer and held until the request falls; the register side loads it after its synchronized answer rises"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.first_q", "u_core_reset.second_q"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_port_reset.first_q", "u_port_reset.second_q"]
reason = "register port reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_core_port_sync.first_q"]
reason = "the register port's reset reaches the core side of the handshake as a level through a two-flop synchronizer, which clears it at a clock edge"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_port_core_sync.first_q"]
reason = "the core reset reaches the register side of the handshake as a level through a two-flop synchronizer, which clears it at a clock edge"

# Allowed structure
[[allow]]
what = "constant_output"
names = ["wgt_rdata[48]", "wgt_rdata[49]", "wgt_rdata[50]", "wgt_rdata[51]", "wgt_rdata[52]", "wgt_rdata[53]", "wgt_rdata[54]", "wgt_rdata[55]", "wgt_rdata[56]", "wgt_rdata[57]", "wgt_rdata[58]", "wgt_rdata[59]", "wgt_rdata[60]", "wgt_rdata[61]", "wgt_rdata[62]", "wgt_rdata[63]"]
reason = "the upper 16 bits of a weight word are zero by the interface; a weight component is 24 bits"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 23"

# coverage points that no input reaches
[[coverage.exclude]]
module = "mwf_update_lane"
text = ["return value[34] ? 32'sh8000_0000"]
reason = "an update moves an entry from its stored value toward the outer product, and neither is below -2^31 (the smallest product component is -2^31 + 2^15), so the sum never saturates low; the exclusion takes the whole line, whose high arm the loud run reaches"

[[coverage.exclude]]
module = "mwf_solver"
text = ["end else if (loaded[25]) begin"]
reason = "the loaded diagonal is a normalized Rnn diagonal, which the update never makes negative, plus the unsigned LOADING, so it never falls below -2^23"

[[coverage.exclude]]
module = "mwf_solver_regfile"
text = ["if (scale_hit) begin", "c_data = c_imag ?"]
reason = "the scale lane's write and read ports exist only with three solver multipliers, and the bench runs the default of two; the exclusion takes each whole line"

[[coverage.exclude]]
module = "mwf_solver_regfile"
text = ["a_word = (a_address <= 6'(ROOT_VIEW))", "b_data = (b_address <= 6'(ROOT_VIEW))", "r_data = (r_address < 3'd7)"]
reason = "the schedule names complex operands up to ROOT_VIEW (44) and real registers 0 to 6 only, so the zero arms for other addresses are never read; the exclusion takes each whole line"

# faults the bench must catch
# The voice flag taken from the other buffer updates the wrong covariance when the buffers' flags differ.
[[fault]]
patch = "tests/faults/voice_wrong_buffer.patch"
fails = "bench"

# A weight valid flag set at the push lets a read return the bank's old word while the new one waits in the write buffer.
[[fault]]
patch = "tests/faults/weight_flag_on_push.patch"
fails = "bench"

# A write-data register cleared by rst_reg_n lets the core side write zero after that reset.
[[fault]]
patch = "tests/faults/write_data_reset.patch"
fails = "bench"

# A read of the group draining from the write buffer, served from the bank, mixes two versions.
[[fault]]
patch = "tests/faults/weight_group_from_bank.patch"
fails = "bench"

# wgt_ready tied high takes reads during and just after a core reset.
[[fault]]
patch = "tests/faults/weight_ready_high.patch"
fails = "bench"

# Weights written from a zero Rnn trace.
[[fault]]
patch = "tests/faults/weights_zero_trace.patch"
fails = "bench"

# Weights written from a power step below FLOOR.
[[fault]]
patch = "tests/faults/weights_below_floor.patch"
fails = "bench"

# The clk_reg side cleared asynchronously by rst_n, so reg_ack falls between clk_reg edges.
[[fault]]
patch = "tests/faults/reg_ack_async_core_reset.patch"
fails = "bench"

# The clk_reg side ignores the core reset, so reg_ack stays high after edge 3.
[[fault]]
patch = "tests/faults/reg_ack_no_core_clear.patch"
fails = "bench"

# Two solves under reads on every cycle give one wgt_update, which a pulse at the second solve's end splits.
[[fault]]
patch = "tests/faults/merged_update_split.patch"
fails = "bench:run/test=collide,then=merge"

# One expected weight word of the settled case changed, which its run must report.
[[fault]]
name = "settled_weight_word"
build = "python3 -c \"p='tests/cases/settled.weights.hex'; s=open(p).read().split(chr(10)); s[-2]=format(int(s[-2],16)^1,'016x'); open(p,'w').write(chr(10).join(s))\""
fails = "bench:run/test=onset,then=settled"

# A self-test compare taken one cycle early fails the 512-word memories of a clean test.
[[fault]]
patch = "tests/faults/memtest_compare_early.patch"
fails = "bench:run/test=regs,then=memtest"

# Sample buffers accessed in the upper half of the sweep wrap onto their lower half and fail a clean test.
[[fault]]
patch = "tests/faults/memtest_upper_half_access.patch"
fails = "bench:run/test=regs,then=memtest"

# Weight valid flags kept at START let a read in the self-test return a word of the bank.
[[fault]]
patch = "tests/faults/memtest_flags_kept.patch"
fails = "bench:run/test=loud,then=memtest_frames"

# smp_ready that ignores the self-test's hold takes the beats offered during the test.
[[fault]]
patch = "tests/faults/memtest_ready_high.patch"
fails = "bench:run/test=partial,then=memtest_reset"

# A frame whose last beat is taken at S-5 starts at S+1, since START's own edge no longer stops a launch.
[[fault]]
patch = "tests/faults/memtest_launch_late.patch"
fails = "bench:run/test=reset_core,then=memtest_launch"

# Weight valid flags kept at a START that meets a wgt_update pulse let a read taken at S return the new word.
[[fault]]
patch = "tests/faults/memtest_flags_kept_at_update.patch"
fails = "bench:run/test=queue,then=memtest_update"

# FRAMES.UPDATED held at 0xFFFF breaks the counter proof.
[[fault]]
patch = "tests/faults/frames_saturate.patch"
command = "make formal"
says = "FORMAL FAIL counters prove"

# Unit clock gates, the long counter runs and faulty memories, with monitors bound to the kit's clock
# gate cell and SRAM model. The mutant runs flatten the design and lose its internal names, so the
# monitors follow the cell instances, which keep theirs.
[[extra_bench]]
top = "mwf_engine_tb"
files = ["tb/mwf_engine_tb.sv", "tb/mwf_unit_clocks.sv", "tb/mwf_memory_watch.sv"]
plusargs = ["+test=gates", "+test=idle_after", "+test=dropped", "+test=aborted", "+test=memtest_faults"]

# Faults that only the extra bench shows. The fault check reruns the main bench alone, so each is
# checked by its extra bench run in the four-state simulator (make extra-bench).
# The update unit's clock gate held open clocks the lanes while the block is idle.
[[fault]]
patch = "tests/faults/update_gate_open.patch"
command = "make extra-bench EXTRA_TEST=gates"
says = "BENCH FAIL gates"

# A capture gate whose test enable follows a capture signal is open while scan_en is low.
[[fault]]
patch = "tests/faults/capture_test_enable.patch"
command = "make extra-bench EXTRA_TEST=gates"
says = "BENCH FAIL gates"

# ERRORS.DROPPED that wraps past 0xFFFF.
[[fault]]
patch = "tests/faults/dropped_wraps.patch"
command = "make extra-bench EXTRA_TEST=dropped"
says = "BENCH FAIL dropped"

# ERRORS.ABORTED that wraps past 0xFFFF.
[[fault]]
patch = "tests/faults/aborted_wraps.patch"
command = "make extra-bench EXTRA_TEST=aborted"
says = "BENCH FAIL aborted"

# A free-running count gives a wgt_update pulse while the block is idle.
[[fault]]
patch = "tests/faults/idle_update_pulse.patch"
command = "make extra-bench EXTRA_TEST=idle_after"
says = "BENCH FAIL idle_after"

# A self-test fail flag that follows each compare loses a failing read before DONE.
[[fault]]
patch = "tests/faults/memtest_fail_not_sticky.patch"
command = "make extra-bench EXTRA_TEST=memtest_faults"
says = "BENCH FAIL memtest_faults"

# Outline frozen with the RTL: the die's bounding box, less the notch at the northeast
[[goal]]
figure = "die_width_um"
min = 2724.0
max = 2724.0

[[goal]]
figure = "die_height_um"
min = 1425.06
max = 1425.06

# ECO 1's fixes, each taken back, caught by the run that shows its fault
[[fault]]
patch = "tests/faults/stale_routing_mask.patch"
fails = "bench:run/test=idle,then=idle_start"

[[fault]]
patch = "tests/faults/request_not_armed.patch"
fails = "bench:run/test=reset_reg,then=short_reset"

[[fault]]
patch = "tests/faults/release_not_held.patch"
fails = "bench:run/test=stream,then=release_edge"

# Length of the memory self-test: 2 x 10 x 512 accesses and at most 60 cycles
# of start and pipeline, from the plan's count of about 10,300
[[goal]]
figure = "bench_memtest_cycles"
min = 10240
max = 10300
