// Per-bin MWF solver

module mwf_solver #(
    parameter int SOLVER_MULTS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Bin control
    input  logic        bin_start,
    input  logic [5:0]  bin,
    output logic        bin_done,
    input  logic [23:0] cfg_loading,
    input  logic [23:0] cfg_floor,

    // Covariance banks
    output logic        cov_ren,
    output logic [8:0]  cov_addr,
    input  logic [63:0] cov_nn0_rdata,
    input  logic [63:0] cov_nn1_rdata,
    input  logic [63:0] cov_yy0_rdata,
    input  logic [63:0] cov_yy1_rdata,

    // Eigenvector bank
    input  logic        eig_valid,
    output logic        eig_ren,
    output logic        eig_wen,
    output logic [7:0]  eig_addr,
    output logic [63:0] eig_wdata,
    input  logic [63:0] eig_rdata,
    output logic        eig_set,

    // Weight write buffer
    output logic        wgt_push,
    output logic [8:0]  wgt_push_addr,
    output logic [47:0] wgt_push_data,
    input  logic        wgt_push_ready,

    // Reciprocal square root unit
    output logic        rsq_start,
    output logic [23:0] rsq_x,
    input  logic        rsq_done,
    input  logic [23:0] rsq_y
);

    localparam bit SCALE_LANE = (SOLVER_MULTS == 3);
    localparam int ENTRIES = 44;

    // Register file map
    // Results overwrite dead sources: L takes the place of A, y, z, t0 and t2 that of B, and W(i,c) that of X(c,i).
    // The last overlay is safe only because every forward step is issued before the first whitening step.
    localparam logic [5:0] ENTRY_B       = 6'd10;
    localparam logic [5:0] ENTRY_POWER   = 6'd10;
    localparam logic [5:0] ENTRY_PROJECT = 6'd14;
    localparam logic [5:0] ENTRY_REF0    = 6'd18;
    localparam logic [5:0] ENTRY_REF2    = 6'd19;
    localparam logic [5:0] ENTRY_XW      = 6'd20;
    localparam logic [5:0] ENTRY_WEIGHT  = 6'd20;
    localparam logic [5:0] ENTRY_START   = 6'd36;
    localparam logic [5:0] ENTRY_BACK    = 6'd40;
    localparam logic [5:0] ENTRY_ROOT    = 6'd44;

    localparam logic [2:0] REAL_NORM  = 3'd4;
    localparam logic [2:0] REAL_EIGEN = 3'd5;
    localparam logic [2:0] REAL_GAIN  = 3'd6;

    // Schedule steps
    typedef enum logic [4:0] {
        OP_IDLE,
        OP_TRACE,
        OP_LOAD_NN,
        OP_DIAG,
        OP_LOWER,
        OP_LOAD_YY,
        OP_FORWARD,
        OP_WHITEN,
        OP_POWER,
        OP_NORM,
        OP_WAIT_NORM,
        OP_VECTOR,
        OP_PROJECT,
        OP_BACK,
        OP_REF0,
        OP_REF2,
        OP_EIGEN,
        OP_GAIN,
        OP_CREF,
        OP_WEIGHT,
        OP_FINISH
    } op_t;

    typedef enum logic [2:0] {
        KIND_WAIT,
        KIND_READ,
        KIND_LOAD,
        KIND_DOT,
        KIND_SCALE
    } kind_t;

    typedef enum logic [2:0] {
        INIT_ZERO,
        INIT_ENTRY,
        INIT_CONJ,
        INIT_DIAG,
        INIT_BANK
    } init_t;

    typedef enum logic [3:0] {
        SHIFT_8,
        SHIFT_12,
        SHIFT_14,
        SHIFT_16,
        SHIFT_18,
        SHIFT_22,
        SHIFT_EXP,
        SHIFT_VECTOR,
        SHIFT_GAIN,
        SHIFT_NORM
    } shift_t;

    typedef enum logic [2:0] {
        MODE_WRITE,
        MODE_DIAG,
        MODE_NORM,
        MODE_EIGEN,
        MODE_GAIN
    } mode_t;

    typedef enum logic [1:0] {
        SLOT_NONE,
        SLOT_TERM_RE,
        SLOT_TERM_IM,
        SLOT_SCALE
    } slot_kind_t;

    // Scale descriptor: entry, real register, shift (0: 22, 1: 14, 2: vector, 3: 18), conjugate
    typedef struct packed {
        logic [5:0] entry;
        logic [2:0] real_index;
        logic [1:0] shift;
        logic       conj;
    } scale_t;

    // Slot control that travels with the pair pipeline
    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic       add;
        logic       sub_re;
        logic       sub_im;
        shift_t     shift;
        mode_t      mode;
        logic       write;
        logic       follow;
        logic [5:0] dest;
        logic [1:0] row;
    } slot_t;

    // Result control at the round stage
    typedef struct packed {
        logic       valid;
        shift_t     shift;
        mode_t      mode;
        logic [1:0] row;
    } round_t;

    // Slot control of the scale lane
    typedef struct packed {
        logic       valid;
        logic       imag;
        logic       sub;
        logic [1:0] shift;
        logic [5:0] dest;
    } lane_slot_t;

    // Step descriptor
    typedef struct packed {
        kind_t      kind;
        logic [2:0] terms;
        init_t      init;
        logic [5:0] init_entry;
        logic [1:0] init_shift;
        logic [1:0] bank;
        shift_t     shift;
        mode_t      mode;
        logic       write;
        logic       follow;
        logic [5:0] dest;
        scale_t     scale;
        logic       conjb;
        logic       neg;
        logic       needs_root;
        logic       starts_root;
    } step_t;

    // Entry helpers
    function automatic logic [5:0] lower_entry(input logic [1:0] row, input logic [1:0] col);
        logic [5:0] base;
        case (row)
            2'd0: base = 6'd0;
            2'd1: base = 6'd1;
            2'd2: base = 6'd3;
            default: base = 6'd6;
        endcase
        return base + {4'd0, col};
    endfunction

    function automatic logic [5:0] xw_entry(input logic [1:0] row, input logic [1:0] col);
        return ENTRY_XW + {2'd0, row, col};
    endfunction

    function automatic logic [5:0] load_entry(input logic [2:0] slot, input logic lane);
        logic [5:0] entry;
        case ({slot, lane})
            4'b000_0: entry = 6'd1;
            4'b000_1: entry = 6'd0;
            4'b001_0: entry = 6'd3;
            4'b001_1: entry = 6'd5;
            4'b010_0: entry = 6'd6;
            4'b010_1: entry = 6'd9;
            4'b011_0: entry = 6'd2;
            4'b011_1: entry = 6'd4;
            4'b100_0: entry = 6'd7;
            default:  entry = 6'd8;
        endcase
        return entry;
    endfunction

    // Term operands: returns {a, b} of term k
    function automatic logic [11:0] term_operands(input op_t op, input logic [1:0] i, input logic [1:0] c,
                                                  input logic [1:0] k, input logic [5:0] vector_base);
        logic [5:0] a;
        logic [5:0] b;
        logic [1:0] row;
        logic [1:0] upper;
        row   = i;
        upper = row + 2'd1 + k;
        a     = 6'd0;
        b     = 6'd0;
        case (op)
            OP_DIAG: begin
                a = lower_entry(c, k);
                b = lower_entry(c, k);
            end
            OP_LOWER: begin
                a = lower_entry(row, k);
                b = lower_entry(c, k);
            end
            OP_FORWARD: begin
                a = lower_entry(row, k);
                b = xw_entry(k, c);
            end
            OP_WHITEN: begin
                a = lower_entry(row, k);
                b = xw_entry(c, k);
            end
            OP_POWER: begin
                a = xw_entry(k, row);
                b = ENTRY_START + {4'd0, k};
            end
            OP_NORM: begin
                a = ENTRY_POWER + {4'd0, k};
                b = ENTRY_POWER + {4'd0, k};
            end
            OP_PROJECT: begin
                a = xw_entry(k, row);
                b = vector_base + {4'd0, k};
            end
            OP_BACK: begin
                a = ENTRY_BACK + {4'd0, upper};
                b = lower_entry(upper, row);
            end
            OP_REF0: begin
                a = lower_entry(2'd0, 2'd0);
                b = vector_base;
            end
            OP_REF2: begin
                a = lower_entry(2'd2, k);
                b = vector_base + {4'd0, k};
            end
            OP_EIGEN: begin
                a = vector_base + {4'd0, k};
                b = ENTRY_PROJECT + {4'd0, k};
            end
            OP_GAIN: begin
                a = ENTRY_ROOT;
                b = ENTRY_ROOT;
            end
            OP_WEIGHT: begin
                a = ENTRY_REF0 + {5'd0, row[0]};
                b = ENTRY_BACK + {4'd0, c};
            end
            default: begin
                a = 6'd0;
                b = 6'd0;
            end
        endcase
        return {a, b};
    endfunction

    // Scale shift codes of the descriptor
    function automatic shift_t scale_shift_code(input logic [1:0] code);
        case (code)
            2'd1: return SHIFT_14;
            2'd2: return SHIFT_VECTOR;
            2'd3: return SHIFT_18;
            default: return SHIFT_22;
        endcase
    endfunction

    function automatic logic [4:0] shift_amount(input shift_t code, input logic [4:0] exponent,
                                                input logic [4:0] vector_shift, input logic [4:0] norm_shift);
        case (code)
            SHIFT_8: return 5'd8;
            SHIFT_12: return 5'd12;
            SHIFT_14: return 5'd14;
            SHIFT_16: return 5'd16;
            SHIFT_18: return 5'd18;
            SHIFT_22: return 5'd22;
            SHIFT_EXP: return exponent;
            SHIFT_VECTOR: return vector_shift;
            SHIFT_GAIN: return 5'd10;
            default: return norm_shift;
        endcase
    endfunction

    // Schedule state
    op_t        op_q;
    logic [2:0] i_q;
    logic [1:0] c_q;
    step_t      step;
    op_t        next_op;
    logic [2:0] next_i;
    logic [1:0] next_c;
    logic [ENTRIES-1:0] source_mask;
    logic       sources_ready;
    logic       early_start;
    logic [ENTRIES-1:0] first_mask;
    logic       first_ready;
    logic       next_term_ready;
    logic       advance;

    // Scoreboard: final values, and results that wait for their scale
    logic [ENTRIES-1:0] ready_q;
    logic [ENTRIES-1:0] ready_delayed_q;
    logic [ENTRIES-1:0] pending_scale_q;
    logic [ENTRIES-1:0] ready_set;
    logic [ENTRIES-1:0] ready_clear;
    logic [ENTRIES-1:0] scale_set;
    logic [ENTRIES-1:0] scale_clear;
    logic [6:0]         real_ready_q;
    logic [6:0]         real_ready;
    logic [6:0]         real_set;

    // Bin state
    logic       begin_bin;
    logic       busy_q;
    logic       norm_done_q;
    logic       floor_q;
    logic       root_pending_q;
    logic [2:0] root_target_q;
    logic       start_valid_q;
    logic [5:0] vector_base;
    logic [4:0] exponent_q;
    logic [4:0] vector_shift_q;
    logic [33:0] trace_q;
    logic       weights_kept_q;
    logic [2:0] trace_valid_q;
    logic [1:0] trace_index_q [3];

    // Dot product sequencer
    logic       run_active_q;
    op_t        run_op_q;
    logic [1:0] run_i_q;
    logic [1:0] run_c_q;
    logic [1:0] run_k_q;
    logic       run_half_q;
    logic [1:0] run_last_q;
    logic       run_conjb_q;
    logic       run_neg_q;
    slot_t      run_slot_q;
    logic [11:0] running_operands;
    logic [11:0] start_operands;

    // Operand capture of the next cycle
    logic       capture_pending_q;
    init_t      capture_init_q;
    logic [5:0] capture_entry_q;
    logic [1:0] capture_shift_q;
    logic [1:0] capture_bank_q;
    logic       port_b_blocked;

    // Issue decisions
    logic       issue_term;
    logic       issue_load;
    logic       issue_pair_scale;
    logic       issue_dot;
    logic       issue_scale_push;
    logic       dot_can_start;
    slot_t      issue_slot;
    slot_kind_t issue_kind;
    logic [5:0] issue_a;
    logic       issue_a_imag;
    logic [5:0] issue_b;
    logic [2:0] issue_r;

    // Scale queue
    scale_t     queue_head;
    logic       queue_empty;
    logic       queue_full;
    logic       queue_push;
    scale_t     queue_push_data;
    logic       queue_pop;
    logic       scale_ready;
    logic [63:0] pending_scale_wide;
    logic [7:0]  real_ready_wide;

    // Read stage
    slot_t      read_slot_q;
    slot_kind_t read_kind_q;
    logic [5:0] read_a_q;
    logic       read_a_imag_q;
    logic [5:0] read_b_q;
    logic [2:0] read_r_q;
    logic       read_capture_q;
    init_t      read_init_q;
    logic [1:0] read_init_shift_q;
    logic [1:0] read_bank_q;

    // Start value path
    logic        init_stage_valid_q;
    logic [31:0] init_re_q;
    logic [31:0] init_im_q;
    logic [1:0]  init_shift_q;
    logic [47:0] acc_init_re_q;
    logic [47:0] acc_init_im_q;
    logic [47:0] init_re_wide;
    logic [47:0] init_im_wide;
    logic [4:0]  init_shift;
    logic [31:0] capture_re;
    logic [31:0] capture_im;
    logic [63:0] bank_word;

    // Pair pipeline
    slot_t      partial_slot_q;
    slot_t      sum_slot_q;
    slot_t      acc_slot_q;
    round_t     round_slot_q;
    logic       acc_done;

    // Register file ports
    logic [23:0] a_data;
    logic [47:0] b_data;
    logic [23:0] c_data;
    logic [23:0] r_data;
    logic [47:0] eig_data;
    logic [47:0] push_data;
    logic [47:0] main_data;
    logic [47:0] scale_data;
    logic [47:0] vector_data;
    logic [5:0]  root_write;
    logic [23:0] gain_data;
    logic [5:0]  scale_read_entry;
    logic        scale_read_imag;
    logic [5:0]  scale_read_entry_q;
    logic        scale_read_imag_q;

    // Lane signals
    logic [23:0] x0_next;
    logic [23:0] x1_next;
    logic [23:0] y0_next;
    logic [23:0] y1_next;
    logic [23:0] y0;
    logic [23:0] y1;
    logic [47:0] acc0;
    logic [23:0] shifted0;
    logic        above_one0;
    logic [23:0] result0;
    logic [23:0] result1;
    logic        operand_load;
    logic [4:0]  round_shift;
    logic        round_truncate;
    logic [4:0]  norm_shift;
    logic        norm_below_floor;
    logic [23:0] diag_value;

    // Scale lane
    logic       lane_second_q;
    logic       lane_write_next;
    logic [5:0] lane_write_dest;
    logic       issue_lane;

    // Result writers
    logic [3:0] push_index_q;
    logic [3:0] weights_issued_q;
    logic       push_valid_q;
    logic       push_load;
    logic       push_bypass;
    logic [5:0] push_entry;
    logic       round_write_q;
    logic [5:0] round_dest_q;
    logic       eig_armed_q;
    logic [2:0] eig_index_q;
    logic [ENTRIES-1:0] settled;

    // A start pulse counts only while the solver is idle
    assign begin_bin = bin_start && !busy_q;

    assign vector_base = floor_q ? ENTRY_START : ENTRY_POWER;

    // Decode the schedule step
    always_comb begin
        logic [1:0] row;
        row  = i_q[1:0];
        step = '0;
        step.kind = KIND_WAIT;
        step.shift = SHIFT_8;
        step.mode = MODE_WRITE;
        step.init = INIT_ZERO;
        step.scale.shift = 2'd0;
        next_op = op_q;
        next_i = i_q;
        next_c = c_q;
        source_mask = '0;

        case (op_q)
            OP_TRACE: begin
                step.kind = KIND_READ;
                next_c = c_q + 2'd1;
                if (c_q == 2'd3) begin
                    next_op = OP_LOAD_NN;
                    next_i = 3'd0;
                    next_c = 2'd0;
                end
            end

            OP_LOAD_NN, OP_LOAD_YY: begin
                step.kind = KIND_LOAD;
                step.init = INIT_BANK;
                step.bank = {(op_q == OP_LOAD_YY), c_q[0]};
                step.shift = SHIFT_EXP;
                step.write = 1'b1;
                step.dest = load_entry(i_q, c_q[0]) + ((op_q == OP_LOAD_YY) ? ENTRY_B : 6'd0);
                next_c = 2'd1;
                if (c_q[0]) begin
                    next_c = 2'd0;
                    next_i = i_q + 3'd1;
                    if (i_q == 3'd4) begin
                        next_i = 3'd0;
                        next_op = (op_q == OP_LOAD_YY) ? OP_FORWARD : OP_DIAG;
                    end
                end
            end

            OP_DIAG: begin
                step.kind = KIND_DOT;
                step.terms = {1'b0, c_q};
                step.init = INIT_DIAG;
                step.init_entry = lower_entry(c_q, c_q);
                step.init_shift = 2'd3;
                step.shift = SHIFT_16;
                step.mode = MODE_DIAG;
                step.write = 1'b1;
                step.follow = 1'b1;
                step.dest = lower_entry(c_q, c_q);
                step.scale = '{entry: lower_entry(c_q, c_q), real_index: {1'b0, c_q}, shift: 2'd1, conj: 1'b0};
                step.conjb = 1'b1;
                step.neg = 1'b1;
                step.starts_root = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    if (k <= c_q) begin
                        source_mask[lower_entry(c_q, 2'(k))] = 1'b1;
                    end
                end
                next_op = OP_LOWER;
                next_i = {1'b0, c_q} + 3'd1;
                if (c_q == 2'd3) begin
                    next_op = OP_FORWARD;
                    next_i = 3'd3;
                    next_c = 2'd0;
                end
            end

            OP_LOWER: begin
                step.kind = KIND_DOT;
                step.terms = {1'b0, c_q};
                step.init = INIT_CONJ;
                step.init_entry = lower_entry(row, c_q);
                step.init_shift = 2'd3;
                step.shift = SHIFT_8;
                step.write = 1'b1;
                step.follow = 1'b1;
                step.dest = lower_entry(row, c_q);
                step.scale = '{entry: lower_entry(row, c_q), real_index: {1'b0, c_q}, shift: 2'd0, conj: 1'b0};
                step.conjb = 1'b1;
                step.neg = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    if (k <= c_q) begin
                        source_mask[lower_entry(row, 2'(k))] = 1'b1;
                    end
                    if (k < c_q) begin
                        source_mask[lower_entry(c_q, 2'(k))] = 1'b1;
                    end
                end
                next_i = i_q + 3'd1;
                if (row == 2'd3) begin
                    if (c_q == 2'd0) begin
                        next_op = OP_LOAD_YY;
                        next_i = 3'd0;
                        next_c = 2'd0;
                    end else begin
                        next_op = OP_FORWARD;
                        next_i = {1'b0, c_q};
                        next_c = 2'd0;
                    end
                end
            end

            OP_FORWARD: begin
                step.kind = KIND_DOT;
                step.terms = i_q;
                step.init_shift = 2'd2;
                if (row <= c_q) begin
                    step.init = INIT_ENTRY;
                    step.init_entry = ENTRY_B + lower_entry(c_q, row);
                end else begin
                    step.init = INIT_CONJ;
                    step.init_entry = ENTRY_B + lower_entry(row, c_q);
                end
                step.shift = SHIFT_12;
                step.write = 1'b1;
                step.follow = 1'b1;
                step.dest = xw_entry(row, c_q);
                step.scale = '{entry: xw_entry(row, c_q), real_index: {1'b0, row}, shift: 2'd3, conj: 1'b0};
                step.neg = 1'b1;
                source_mask[step.init_entry] = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    if (k < row) begin
                        source_mask[lower_entry(row, 2'(k))] = 1'b1;
                        source_mask[xw_entry(2'(k), c_q)] = 1'b1;
                    end
                end
                next_c = c_q + 2'd1;
                if (c_q == 2'd3) begin
                    if (row == 2'd3) begin
                        next_op = OP_WHITEN;
                        next_i = 3'd0;
                        next_c = 2'd3;
                    end else begin
                        next_op = OP_DIAG;
                        next_c = row + 2'd1;
                    end
                end
            end

            OP_WHITEN: begin
                step.kind = KIND_DOT;
                step.terms = i_q;
                step.init = INIT_CONJ;
                step.init_entry = xw_entry(c_q, row);
                step.init_shift = 2'd3;
                step.shift = SHIFT_16;
                step.write = 1'b1;
                step.follow = 1'b1;
                step.dest = xw_entry(c_q, row);
                step.scale = '{entry: xw_entry(c_q, row), real_index: {1'b0, row}, shift: 2'd1, conj: 1'b0};
                step.neg = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    if (k <= row) begin
                        source_mask[xw_entry(c_q, 2'(k))] = 1'b1;
                    end
                    if (k < row) begin
                        source_mask[lower_entry(row, 2'(k))] = 1'b1;
                    end
                end
                next_c = c_q - 2'd1;
                if (c_q == 2'd0) begin
                    next_c = 2'd3;
                    if (row == 2'd0) begin
                        next_i = 3'd1;
                    end else begin
                        next_op = OP_POWER;
                        next_i = i_q - 3'd1;
                    end
                end
            end

            OP_POWER: begin
                step.kind = KIND_DOT;
                step.terms = 3'd4;
                step.shift = SHIFT_22;
                step.write = 1'b1;
                step.dest = ENTRY_POWER + {4'd0, row};
                for (int k = 0; k < 4; k++) begin
                    source_mask[xw_entry(2'(k), row)] = 1'b1;
                    source_mask[ENTRY_START + 6'(k)] = 1'b1;
                end
                if (row == 2'd2) begin
                    next_i = 3'd3;
                end else if (row == 2'd3) begin
                    next_op = OP_NORM;
                end else begin
                    next_op = OP_WHITEN;
                    next_i = i_q + 3'd2;
                    next_c = 2'd3;
                end
            end

            OP_NORM: begin
                step.kind = KIND_DOT;
                step.terms = 3'd4;
                step.shift = SHIFT_NORM;
                step.mode = MODE_NORM;
                step.conjb = 1'b1;
                step.starts_root = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    source_mask[ENTRY_POWER + 6'(k)] = 1'b1;
                end
                next_op = OP_WAIT_NORM;
            end

            OP_WAIT_NORM: begin
                step.kind = KIND_WAIT;
                if (norm_done_q) begin
                    next_op = floor_q ? OP_PROJECT : OP_VECTOR;
                    next_i = 3'd0;
                end
            end

            OP_VECTOR: begin
                step.kind = KIND_SCALE;
                step.scale = '{entry: ENTRY_POWER + {4'd0, row}, real_index: REAL_NORM, shift: 2'd2, conj: 1'b0};
                source_mask[ENTRY_POWER + {4'd0, row}] = 1'b1;
                next_i = i_q + 3'd1;
                if (row == 2'd3) begin
                    next_op = OP_PROJECT;
                    next_i = 3'd0;
                end
            end

            OP_PROJECT: begin
                step.kind = KIND_DOT;
                step.terms = 3'd4;
                step.shift = SHIFT_22;
                step.write = 1'b1;
                step.dest = ENTRY_PROJECT + {4'd0, row};
                for (int k = 0; k < 4; k++) begin
                    source_mask[xw_entry(2'(k), row)] = 1'b1;
                    source_mask[vector_base + 6'(k)] = 1'b1;
                end
                case (row)
                    2'd0: begin
                        next_op = OP_BACK;
                        next_i = 3'd3;
                    end
                    2'd1: begin
                        next_op = OP_BACK;
                        next_i = 3'd2;
                    end
                    2'd2: begin
                        next_op = OP_BACK;
                        next_i = 3'd1;
                    end
                    default: begin
                        next_op = OP_EIGEN;
                    end
                endcase
            end

            OP_BACK: begin
                step.kind = KIND_DOT;
                step.terms = 3'd3 - i_q;
                step.init = INIT_ENTRY;
                step.init_entry = vector_base + {4'd0, row};
                step.init_shift = 2'd1;
                step.shift = SHIFT_8;
                step.write = 1'b1;
                step.follow = 1'b1;
                step.dest = ENTRY_BACK + {4'd0, row};
                step.scale = '{entry: ENTRY_BACK + {4'd0, row}, real_index: {1'b0, row}, shift: 2'd0, conj: 1'b0};
                step.conjb = 1'b1;
                step.neg = 1'b1;
                source_mask[vector_base + {4'd0, row}] = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    if (k > row) begin
                        source_mask[ENTRY_BACK + 6'(k)] = 1'b1;
                        source_mask[lower_entry(2'(k), row)] = 1'b1;
                    end
                end
                case (row)
                    2'd3: begin
                        next_op = OP_PROJECT;
                        next_i = 3'd1;
                    end
                    2'd2: begin
                        next_op = OP_REF0;
                    end
                    2'd1: begin
                        next_op = OP_PROJECT;
                        next_i = 3'd3;
                    end
                    default: begin
                        next_op = OP_GAIN;
                    end
                endcase
            end

            OP_REF0: begin
                step.kind = KIND_DOT;
                step.terms = 3'd1;
                step.shift = SHIFT_16;
                step.write = 1'b1;
                step.dest = ENTRY_REF0;
                source_mask[lower_entry(2'd0, 2'd0)] = 1'b1;
                source_mask[vector_base] = 1'b1;
                next_op = OP_PROJECT;
                next_i = 3'd2;
            end

            OP_REF2: begin
                step.kind = KIND_DOT;
                step.terms = 3'd3;
                step.shift = SHIFT_16;
                step.write = 1'b1;
                step.dest = ENTRY_REF2;
                for (int k = 0; k < 3; k++) begin
                    source_mask[lower_entry(2'd2, 2'(k))] = 1'b1;
                    source_mask[vector_base + 6'(k)] = 1'b1;
                end
                next_op = OP_BACK;
                next_i = 3'd0;
            end

            OP_EIGEN: begin
                step.kind = KIND_DOT;
                step.terms = 3'd4;
                step.shift = SHIFT_22;
                step.mode = MODE_EIGEN;
                step.conjb = 1'b1;
                step.starts_root = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    source_mask[vector_base + 6'(k)] = 1'b1;
                    source_mask[ENTRY_PROJECT + 6'(k)] = 1'b1;
                end
                next_op = OP_REF2;
            end

            OP_GAIN: begin
                step.kind = KIND_DOT;
                step.terms = 3'd1;
                step.shift = SHIFT_GAIN;
                step.mode = MODE_GAIN;
                step.needs_root = 1'b1;
                next_op = OP_CREF;
                next_i = 3'd0;
            end

            OP_CREF: begin
                step.kind = KIND_SCALE;
                step.scale = '{entry: ENTRY_REF0 + {5'd0, row[0]}, real_index: REAL_GAIN, shift: 2'd0, conj: 1'b1};
                source_mask[ENTRY_REF0 + {5'd0, row[0]}] = 1'b1;
                next_i = i_q + 3'd1;
                if (row[0]) begin
                    next_op = OP_WEIGHT;
                    next_i = 3'd0;
                    next_c = 2'd0;
                end
            end

            OP_WEIGHT: begin
                step.kind = KIND_DOT;
                step.terms = 3'd1;
                step.shift = SHIFT_16;
                step.write = 1'b1;
                step.dest = ENTRY_WEIGHT + {3'd0, row[0], c_q};
                source_mask[ENTRY_REF0 + {5'd0, row[0]}] = 1'b1;
                source_mask[ENTRY_BACK + {4'd0, c_q}] = 1'b1;
                next_c = c_q + 2'd1;
                if (c_q == 2'd3) begin
                    next_i = i_q + 3'd1;
                    if (row[0]) begin
                        next_op = OP_FINISH;
                    end
                end
            end

            default: begin
                step.kind = KIND_WAIT;
            end
        endcase
    end

    assign sources_ready = &(ready_q | ~source_mask);

    // Start a dot product when all its terms are ready, or with three multipliers when its first term is.
    // A running dot product holds the pair, so with two multipliers a term that waited for a queued scale
    // would never issue. Only the norm and eigenvalue sums, whose later terms are unscaled, start early there.
    assign early_start = SCALE_LANE || (op_q == OP_NORM) || (op_q == OP_EIGEN);

    always_comb begin
        first_mask = '0;
        if (step.init == INIT_ENTRY || step.init == INIT_CONJ || step.init == INIT_DIAG) begin
            first_mask[step.init_entry] = 1'b1;
        end
        if (step.terms != 3'd0) begin
            if (start_operands[11:6] < 6'(ENTRIES)) begin
                first_mask[start_operands[11:6]] = 1'b1;
            end
            if (start_operands[5:0] < 6'(ENTRIES)) begin
                first_mask[start_operands[5:0]] = 1'b1;
            end
        end
    end

    assign first_ready = &(ready_q | ~first_mask);

    // Later terms of an early start wait in the sequencer
    assign next_term_ready = run_half_q
                           || ((running_operands[11:6] >= 6'(ENTRIES) || ready_q[running_operands[11:6]])
                               && (running_operands[5:0] >= 6'(ENTRIES) || ready_q[running_operands[5:0]]));

    // Real registers count as ready in the cycle their root arrives
    always_comb begin
        real_ready = real_ready_q;
        if (rsq_done) begin
            real_ready[root_target_q] = 1'b1;
        end
    end

    // Scale queue head
    assign pending_scale_wide = {{(64 - ENTRIES){1'b0}}, pending_scale_q};
    assign real_ready_wide    = {1'b0, real_ready};
    assign scale_ready        = !queue_empty && pending_scale_wide[queue_head.entry]
                              && real_ready_wide[queue_head.real_index];

    // Operand addresses of the running and of a starting dot product
    assign running_operands = term_operands(run_op_q, run_i_q, run_c_q, run_k_q, vector_base);
    assign start_operands   = term_operands(op_q, i_q[1:0], c_q, 2'd0, vector_base);

    // A start value read through port B keeps that port for one cycle
    assign port_b_blocked = capture_pending_q
                          && (capture_init_q == INIT_ENTRY || capture_init_q == INIT_CONJ
                              || capture_init_q == INIT_DIAG);

    // Start conditions of a dot product
    assign dot_can_start = (step.kind == KIND_DOT)
                         && (early_start ? first_ready : sources_ready)
                         && (!step.needs_root || real_ready[REAL_EIGEN])
                         && !(step.follow && queue_full)
                         && !(step.starts_root && root_pending_q)
                         && !((step.terms != 3'd0) && port_b_blocked);

    // Choose the pair's slot: running dot product, load, scale, then a new step
    always_comb begin
        issue_term       = 1'b0;
        issue_load       = 1'b0;
        issue_pair_scale = 1'b0;
        issue_dot        = 1'b0;
        if (run_active_q) begin
            issue_term = next_term_ready;
        end else if (step.kind == KIND_LOAD) begin
            issue_load = 1'b1;
        end else if (!SCALE_LANE && scale_ready && !port_b_blocked) begin
            issue_pair_scale = 1'b1;
        end else if (dot_can_start) begin
            issue_dot = 1'b1;
        end
    end

    assign issue_scale_push = (step.kind == KIND_SCALE) && sources_ready && !queue_full;

    // Advance the schedule
    always_comb begin
        advance = 1'b0;
        case (step.kind)
            KIND_READ: advance = 1'b1;
            KIND_LOAD: advance = issue_load;
            KIND_DOT: advance = issue_dot;
            KIND_SCALE: advance = issue_scale_push;
            default: advance = (op_q == OP_WAIT_NORM) && norm_done_q;
        endcase
    end

    // Build the issued slot
    always_comb begin
        issue_slot   = '0;
        issue_slot.shift = SHIFT_8;
        issue_slot.mode = MODE_WRITE;
        issue_kind   = SLOT_NONE;
        issue_a      = 6'd0;
        issue_a_imag = 1'b0;
        issue_b      = 6'd0;
        issue_r      = queue_head.real_index;
        if (issue_term) begin
            issue_slot       = run_slot_q;
            issue_slot.valid = 1'b1;
            issue_slot.first = 1'b0;
            issue_slot.add   = 1'b1;
            issue_slot.last  = run_half_q && (run_k_q == run_last_q);
            issue_kind       = run_half_q ? SLOT_TERM_IM : SLOT_TERM_RE;
            issue_a          = running_operands[11:6];
            issue_a_imag     = run_half_q;
            issue_b          = running_operands[5:0];
            if (run_half_q) begin
                issue_slot.sub_re = !run_conjb_q ^ run_neg_q;
                issue_slot.sub_im = run_neg_q;
            end else begin
                issue_slot.sub_re = run_neg_q;
                issue_slot.sub_im = run_conjb_q ^ run_neg_q;
            end
        end else if (issue_load || issue_dot) begin
            issue_slot.valid  = 1'b1;
            issue_slot.first  = 1'b1;
            issue_slot.last   = (step.terms == 3'd0);
            issue_slot.add    = (step.terms != 3'd0);
            issue_slot.sub_re = step.neg;
            issue_slot.sub_im = step.conjb ^ step.neg;
            issue_slot.shift  = step.shift;
            issue_slot.mode   = step.mode;
            issue_slot.write  = step.write;
            issue_slot.follow = step.follow;
            issue_slot.dest   = step.dest;
            issue_slot.row    = c_q;
            issue_kind        = (step.terms == 3'd0) ? SLOT_NONE : SLOT_TERM_RE;
            issue_a           = start_operands[11:6];
            issue_b           = start_operands[5:0];
        end else if (issue_pair_scale) begin
            issue_slot.valid  = 1'b1;
            issue_slot.first  = 1'b1;
            issue_slot.last   = 1'b1;
            issue_slot.add    = 1'b1;
            issue_slot.sub_re = 1'b0;
            issue_slot.sub_im = queue_head.conj;
            issue_slot.shift  = scale_shift_code(queue_head.shift);
            issue_slot.write  = 1'b1;
            issue_slot.dest   = queue_head.entry;
            issue_kind        = SLOT_SCALE;
            issue_b           = queue_head.entry;
        end
    end

    // Scale lane issue: real part, then imaginary part
    assign issue_lane = SCALE_LANE && !lane_second_q && scale_ready;

    assign queue_pop = issue_pair_scale || issue_lane;

    always_comb begin
        queue_push      = 1'b0;
        queue_push_data = step.scale;
        if (issue_dot && step.follow) begin
            queue_push = 1'b1;
        end
        if (issue_scale_push) begin
            queue_push = 1'b1;
        end
    end

    mwf_solver_queue #(
        .WIDTH ($bits(scale_t)),
        .DEPTH (8)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (begin_bin),
        .push      (queue_push),
        .push_data (queue_push_data),
        .pop       (queue_pop),
        .empty     (queue_empty),
        .full      (queue_full),
        .head      (queue_head)
    );

    // Step and sequencer state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_q         <= OP_IDLE;
            i_q          <= 3'd0;
            c_q          <= 2'd0;
            busy_q       <= 1'b0;
            run_active_q <= 1'b0;
            run_op_q     <= OP_IDLE;
            run_i_q      <= 2'd0;
            run_c_q      <= 2'd0;
            run_k_q      <= 2'd0;
            run_half_q   <= 1'b0;
            run_last_q   <= 2'd0;
            run_conjb_q  <= 1'b0;
            run_neg_q    <= 1'b0;
            run_slot_q   <= '0;
        end else begin
            if (begin_bin) begin
                op_q   <= OP_TRACE;
                i_q    <= 3'd0;
                c_q    <= 2'd0;
                busy_q <= 1'b1;
            end else if (op_q == OP_FINISH) begin
                if (bin_done) begin
                    op_q   <= OP_IDLE;
                    busy_q <= 1'b0;
                end
            end else if (advance) begin
                op_q <= next_op;
                i_q  <= next_i;
                c_q  <= next_c;
            end

            // Run the remaining slots of a dot product
            if (issue_dot && step.terms != 3'd0) begin
                run_active_q <= 1'b1;
                run_op_q     <= op_q;
                run_i_q      <= i_q[1:0];
                run_c_q      <= c_q;
                run_k_q      <= 2'd0;
                run_half_q   <= 1'b1;
                run_last_q   <= 2'(step.terms - 3'd1);
                run_conjb_q  <= step.conjb;
                run_neg_q    <= step.neg;
                run_slot_q   <= issue_slot;
            end else if (issue_term) begin
                run_half_q <= !run_half_q;
                if (run_half_q) begin
                    run_k_q <= run_k_q + 2'd1;
                    if (run_k_q == run_last_q) begin
                        run_active_q <= 1'b0;
                    end
                end
            end
        end
    end

    // Start value capture in the cycle after a step starts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending_q <= 1'b0;
            capture_init_q    <= INIT_ZERO;
            capture_entry_q   <= 6'd0;
            capture_shift_q   <= 2'd0;
            capture_bank_q    <= 2'd0;
        end else begin
            capture_pending_q <= issue_load || issue_dot || issue_pair_scale;
            capture_init_q    <= issue_pair_scale ? INIT_ZERO : step.init;
            capture_entry_q   <= step.init_entry;
            capture_shift_q   <= step.init_shift;
            capture_bank_q    <= step.bank;
        end
    end

    // Read stage registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot_q       <= '0;
            read_kind_q       <= SLOT_NONE;
            read_a_q          <= 6'd0;
            read_a_imag_q     <= 1'b0;
            read_b_q          <= 6'd0;
            read_r_q          <= 3'd0;
            read_capture_q    <= 1'b0;
            read_init_q       <= INIT_ZERO;
            read_init_shift_q <= 2'd0;
            read_bank_q       <= 2'd0;
        end else begin
            read_slot_q       <= issue_slot;
            read_kind_q       <= issue_kind;
            read_a_q          <= issue_a;
            read_a_imag_q     <= issue_a_imag;
            read_b_q          <= port_b_blocked ? capture_entry_q : issue_b;
            read_r_q          <= SCALE_LANE ? (issue_lane ? queue_head.real_index : read_r_q) : issue_r;
            read_capture_q    <= capture_pending_q;
            read_init_q       <= capture_init_q;
            read_init_shift_q <= capture_shift_q;
            read_bank_q       <= capture_bank_q;
        end
    end

    // Form the start value: bank word, entry, conjugate or loaded diagonal
    always_comb begin
        logic [23:0] entry_re;
        logic [23:0] entry_im;
        logic [25:0] loaded;
        case (read_bank_q)
            2'd0: bank_word = cov_nn0_rdata;
            2'd1: bank_word = cov_nn1_rdata;
            2'd2: bank_word = cov_yy0_rdata;
            default: bank_word = cov_yy1_rdata;
        endcase
        entry_re = b_data[23:0];
        entry_im = b_data[47:24];
        loaded = {{2{entry_re[23]}}, entry_re} + {2'b00, cfg_loading};
        capture_re = 32'd0;
        capture_im = 32'd0;
        case (read_init_q)
            INIT_BANK: begin
                capture_re = bank_word[31:0];
                capture_im = bank_word[63:32];
            end
            INIT_ENTRY: begin
                capture_re = {{8{entry_re[23]}}, entry_re};
                capture_im = {{8{entry_im[23]}}, entry_im};
            end
            INIT_CONJ: begin
                capture_re = {{8{entry_re[23]}}, entry_re};
                if (entry_im == 24'h800000) begin
                    capture_im = 32'h007FFFFF;
                end else begin
                    capture_im = -{{8{entry_im[23]}}, entry_im};
                end
            end
            INIT_DIAG: begin
                if (loaded[25:23] == 3'b000 || loaded[25:23] == 3'b111) begin
                    capture_re = {{8{loaded[23]}}, loaded[23:0]};
                end else if (loaded[25]) begin
                    capture_re = 32'hFF800000;
                end else begin
                    capture_re = 32'h007FFFFF;
                end
            end
            default: begin
                capture_re = 32'd0;
                capture_im = 32'd0;
            end
        endcase
    end

    // Shift the start value by 0, 8, 12 or 16
    assign init_re_wide = {{16{init_re_q[31]}}, init_re_q};
    assign init_im_wide = {{16{init_im_q[31]}}, init_im_q};

    always_comb begin
        case (init_shift_q)
            2'd1: init_shift = 5'd8;
            2'd2: init_shift = 5'd12;
            2'd3: init_shift = 5'd16;
            default: init_shift = 5'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_stage_valid_q <= 1'b0;
        end else begin
            init_stage_valid_q <= read_capture_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read_capture_q) begin
            init_re_q    <= capture_re;
            init_im_q    <= capture_im;
            init_shift_q <= read_init_shift_q;
        end
        if (init_stage_valid_q) begin
            acc_init_re_q <= init_re_wide << init_shift;
            acc_init_im_q <= init_im_wide << init_shift;
        end
    end

    // Operand registers of the pair
    assign operand_load = read_slot_q.valid && (read_kind_q != SLOT_NONE);

    always_comb begin
        x0_next = a_data;
        x1_next = a_data;
        y0_next = b_data[23:0];
        y1_next = b_data[47:24];
        case (read_kind_q)
            SLOT_TERM_IM: begin
                y0_next = y1;
                y1_next = y0;
            end
            SLOT_SCALE: begin
                x0_next = b_data[23:0];
                x1_next = b_data[47:24];
                y0_next = r_data;
                y1_next = r_data;
            end
            default: begin
                y0_next = b_data[23:0];
                y1_next = b_data[47:24];
            end
        endcase
    end

    // Pair pipeline control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_slot_q <= '0;
            sum_slot_q     <= '0;
            acc_slot_q     <= '0;
            round_slot_q   <= '0;
        end else begin
            partial_slot_q <= read_slot_q;
            sum_slot_q     <= partial_slot_q;
            acc_slot_q     <= sum_slot_q;
            round_slot_q   <= '0;
            if (acc_done) begin
                round_slot_q <= '{valid: 1'b1, shift: acc_slot_q.shift, mode: acc_slot_q.mode,
                                  row: acc_slot_q.row};
            end
        end
    end

    assign acc_done = acc_slot_q.valid && acc_slot_q.last;

    // Norm step: shift to 24 bits by an even amount and compare with the floor
    always_comb begin
        logic [5:0] length;
        length = 6'd0;
        for (int b = 0; b < 48; b++) begin
            if (acc0[b]) begin
                length = 6'(b + 1);
            end
        end
        norm_shift = 5'd0;
        if (length > 6'd24) begin
            norm_shift = 5'(length - 6'd24);
        end
        if (norm_shift[0]) begin
            norm_shift = norm_shift + 5'd1;
        end
    end

    assign norm_below_floor = (acc0 < {24'd0, cfg_floor});

    assign round_shift    = shift_amount(round_slot_q.shift, exponent_q, vector_shift_q, norm_shift);
    assign round_truncate = (round_slot_q.shift == SHIFT_GAIN) || (round_slot_q.shift == SHIFT_NORM);

    mwf_solver_lane u_lane_re (
        .clk            (clk),
        .scan_en        (scan_en),
        .operand_load   (operand_load),
        .x_next         (x0_next),
        .y_next         (y0_next),
        .y              (y0),
        .partial_enable (partial_slot_q.valid && partial_slot_q.add),
        .sum_enable     (sum_slot_q.valid && sum_slot_q.add),
        .acc_enable     (acc_slot_q.valid),
        .acc_first      (acc_slot_q.first),
        .acc_init       (acc_init_re_q),
        .acc_add        (acc_slot_q.add),
        .acc_subtract   (acc_slot_q.sub_re),
        .acc            (acc0),
        .round_shift    (round_shift),
        .round_truncate (round_truncate),
        .shifted        (shifted0),
        .above_one      (above_one0),
        .result         (result0)
    );

    mwf_solver_lane u_lane_im (
        .clk            (clk),
        .scan_en        (scan_en),
        .operand_load   (operand_load),
        .x_next         (x1_next),
        .y_next         (y1_next),
        .y              (y1),
        .partial_enable (partial_slot_q.valid && partial_slot_q.add),
        .sum_enable     (sum_slot_q.valid && sum_slot_q.add),
        .acc_enable     (acc_slot_q.valid),
        .acc_first      (acc_slot_q.first),
        .acc_init       (acc_init_im_q),
        .acc_add        (acc_slot_q.add),
        .acc_subtract   (acc_slot_q.sub_im),
        .acc            (),
        .round_shift    (round_shift),
        .round_truncate (round_truncate),
        .shifted        (),
        .above_one      (),
        .result         (result1)
    );

    // Pair results: clamp the diagonal and form the gain
    assign diag_value = ($signed(result0) < 24'sd1) ? 24'd1 : result0;
    assign main_data  = {result1, (round_slot_q.mode == MODE_DIAG) ? diag_value : result0};
    assign gain_data  = above_one0 ? 24'd0 : (24'h400000 - shifted0);

    // Scale lane
    if (SCALE_LANE) begin : g_scale_lane
        logic       second_q;
        logic [5:0] held_entry_q;
        logic [1:0] held_shift_q;
        logic       held_conj_q;
        lane_slot_t read_q;
        lane_slot_t partial_q;
        lane_slot_t sum_q;
        lane_slot_t acc_q;
        logic       round_valid_q;
        logic       round_imag_q;
        logic [1:0] round_shift_q;
        logic [23:0] result;
        logic [23:0] re_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second_q       <= 1'b0;
                held_entry_q   <= 6'd0;
                held_shift_q   <= 2'd0;
                held_conj_q    <= 1'b0;
                read_q         <= '0;
                partial_q      <= '0;
                sum_q          <= '0;
                acc_q          <= '0;
                round_valid_q  <= 1'b0;
                round_imag_q   <= 1'b0;
                round_shift_q  <= 2'd0;
            end else begin
                second_q <= issue_lane;
                if (issue_lane) begin
                    held_entry_q <= queue_head.entry;
                    held_shift_q <= queue_head.shift;
                    held_conj_q  <= queue_head.conj;
                end
                read_q <= '0;
                if (issue_lane) begin
                    read_q <= '{valid: 1'b1, imag: 1'b0, sub: 1'b0,
                                shift: queue_head.shift, dest: queue_head.entry};
                end else if (second_q) begin
                    read_q <= '{valid: 1'b1, imag: 1'b1, sub: held_conj_q,
                                shift: held_shift_q, dest: held_entry_q};
                end
                partial_q      <= read_q;
                sum_q          <= partial_q;
                acc_q          <= sum_q;
                round_valid_q  <= acc_q.valid;
                round_imag_q   <= acc_q.imag;
                round_shift_q  <= acc_q.shift;
            end
        end

        assign lane_second_q    = second_q;
        assign scale_read_entry = issue_lane ? queue_head.entry : held_entry_q;
        assign scale_read_imag  = second_q;
        assign lane_write_next  = acc_q.valid && acc_q.imag;
        assign lane_write_dest  = acc_q.dest;

        mwf_solver_lane u_lane_scale (
            .clk            (clk),
            .scan_en        (scan_en),
            .operand_load   (read_q.valid),
            .x_next         (c_data),
            .y_next         (r_data),
            .y              (),
            .partial_enable (partial_q.valid),
            .sum_enable     (sum_q.valid),
            .acc_enable     (acc_q.valid),
            .acc_first      (1'b1),
            .acc_init       (48'd0),
            .acc_add        (1'b1),
            .acc_subtract   (acc_q.sub),
            .acc            (),
            .round_shift    (shift_amount(scale_shift_code(round_shift_q), exponent_q,
                                          vector_shift_q, 5'd0)),
            .round_truncate (1'b0),
            .shifted        (),
            .above_one      (),
            .result         (result)
        );

        // Keep the real part until the imaginary part is rounded
        always_ff @(posedge clk) begin
            if (round_valid_q && !round_imag_q) begin
                re_q <= result;
            end
        end

        assign scale_data = {result, re_q};
    end else begin : g_no_scale_lane
        assign lane_second_q    = 1'b0;
        assign scale_read_entry = 6'd0;
        assign scale_read_imag  = 1'b0;
        assign lane_write_next  = 1'b0;
        assign lane_write_dest  = 6'd0;
        assign scale_data       = 48'd0;
    end

    // Register file
    assign root_write = rsq_done ? (6'd1 << root_target_q) : 6'd0;

    mwf_solver_regfile #(
        .SCALE_PORT (SCALE_LANE)
    ) u_regfile (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .a_address          (read_a_q),
        .a_imag             (read_a_imag_q),
        .a_data             (a_data),
        .b_address          (read_b_q),
        .b_data             (b_data),
        .c_address          (scale_read_entry_q),
        .c_imag             (scale_read_imag_q),
        .c_data             (c_data),
        .r_address          (read_r_q),
        .r_data             (r_data),
        .eig_index          (eig_index_q[1:0]),
        .eig_data           (eig_data),
        .push_index         (push_index_q[2:0]),
        .push_data          (push_data),
        .main_write_next    (acc_done && acc_slot_q.write),
        .main_address_next  (acc_slot_q.dest),
        .main_data          (main_data),
        .scale_write_next   (lane_write_next),
        .scale_address_next (lane_write_dest),
        .scale_data         (scale_data),
        .vector_write_next  (trace_valid_q[1]),
        .vector_index_next  (trace_index_q[1]),
        .vector_data        (vector_data),
        .root_write         (root_write),
        .root_data          (rsq_y),
        .gain_write_next    (acc_done && acc_slot_q.mode == MODE_GAIN),
        .gain_data          (gain_data)
    );

    always_ff @(posedge clk) begin
        scale_read_entry_q <= scale_read_entry;
        scale_read_imag_q  <= scale_read_imag;
    end

    // Start vector: stored eigenvector or the unit vector
    always_comb begin
        vector_data = 48'd0;
        if (start_valid_q) begin
            vector_data = eig_rdata[47:0];
        end else if (trace_index_q[2] == 2'd0) begin
            vector_data = {24'd0, 24'h400000};
        end
    end

    // Scoreboard updates
    always_comb begin
        ready_set   = '0;
        ready_clear = '0;
        scale_set   = '0;
        scale_clear = '0;
        real_set    = '0;

        // Pair results become readable in the cycle after the round stage
        if (acc_done && acc_slot_q.write) begin
            if (acc_slot_q.follow) begin
                scale_set[acc_slot_q.dest] = 1'b1;
            end else begin
                ready_set[acc_slot_q.dest] = 1'b1;
            end
        end
        if (lane_write_next) begin
            ready_set[lane_write_dest] = 1'b1;
        end
        if (trace_valid_q[1]) begin
            ready_set[ENTRY_START + {4'd0, trace_index_q[1]}] = 1'b1;
        end

        // A starting step clears its destination
        if (issue_dot && step.write) begin
            ready_clear[step.dest] = 1'b1;
            scale_clear[step.dest] = 1'b1;
        end
        if (issue_load) begin
            ready_clear[step.dest] = 1'b1;
        end
        if (issue_scale_push) begin
            ready_clear[step.scale.entry] = 1'b1;
            scale_set[step.scale.entry]   = 1'b1;
        end
        if (queue_pop) begin
            scale_clear[queue_head.entry] = 1'b1;
        end

        if (rsq_done) begin
            real_set[root_target_q] = 1'b1;
        end
        if (acc_done && acc_slot_q.mode == MODE_GAIN) begin
            real_set[REAL_GAIN] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q         <= '0;
            ready_delayed_q <= '0;
            pending_scale_q <= '0;
            real_ready_q    <= '0;
        end else if (begin_bin) begin
            ready_q         <= '0;
            ready_delayed_q <= '0;
            pending_scale_q <= '0;
            real_ready_q    <= '0;
        end else begin
            ready_q         <= (ready_q | ready_set) & ~ready_clear;
            ready_delayed_q <= ready_q;
            pending_scale_q <= (pending_scale_q | scale_set) & ~scale_clear;
            real_ready_q    <= real_ready_q | real_set;
        end
    end

    // Entries hold their new value from the cycle after they become ready
    assign settled = ready_q & ready_delayed_q;

    // Trace of Rnn and the start vector, read during the first four steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_valid_q <= 3'd0;
            trace_q       <= 34'd0;
            exponent_q    <= 5'd0;
            start_valid_q <= 1'b0;
            for (int n = 0; n < 3; n++) begin
                trace_index_q[n] <= 2'd0;
            end
        end else begin
            trace_valid_q    <= {trace_valid_q[1:0], (op_q == OP_TRACE)};
            trace_index_q[0] <= c_q;
            for (int n = 1; n < 3; n++) begin
                trace_index_q[n] <= trace_index_q[n-1];
            end
            if (op_q == OP_TRACE && c_q == 2'd0) begin
                start_valid_q <= eig_valid;
            end
            if (begin_bin) begin
                trace_q <= 34'd0;
            end else if (trace_valid_q[2]) begin
                if (trace_index_q[2] == 2'd0) begin
                    trace_q <= trace_q + {{2{cov_nn0_rdata[31]}}, cov_nn0_rdata[31:0]};
                end else begin
                    trace_q <= trace_q + {{2{cov_nn1_rdata[31]}}, cov_nn1_rdata[31:0]};
                end
            end

            // Exponent of the trace
            exponent_q <= 5'd0;
            if (!trace_q[33] && trace_q != 34'd0) begin
                for (int b = 16; b < 34; b++) begin
                    if (trace_q[b]) begin
                        exponent_q <= 5'(b - 15);
                    end
                end
            end
        end
    end

    // Keep the weights only from a positive trace and a power step at the floor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weights_kept_q <= 1'b0;
        end else begin
            weights_kept_q <= ~trace_q[33] & (trace_q != 34'd0) & ~floor_q;
        end
    end

    // Bank requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_ren  <= 1'b0;
            cov_addr <= 9'd0;
        end else begin
            cov_ren <= 1'b0;
            if (op_q == OP_TRACE) begin
                cov_ren  <= 1'b1;
                cov_addr <= {bin, 3'd3 - {1'b0, c_q}};
            end else if (issue_dot && op_q == OP_LOWER && i_q[1:0] == 2'd3 && c_q == 2'd0) begin
                // Read the first Ryy slot as the last lower step of column 0 starts
                cov_ren  <= 1'b1;
                cov_addr <= {bin, 3'd0};
            end else if (issue_load && c_q[0] && i_q != 3'd4) begin
                cov_ren  <= 1'b1;
                cov_addr <= {bin, i_q + 3'd1};
            end
        end
    end

    // Root requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsq_start      <= 1'b0;
            rsq_x          <= 24'd0;
            root_target_q  <= 3'd0;
            root_pending_q <= 1'b0;
            norm_done_q    <= 1'b0;
            floor_q        <= 1'b0;
            vector_shift_q <= 5'd0;
        end else begin
            rsq_start <= 1'b0;
            if (begin_bin) begin
                norm_done_q <= 1'b0;
                floor_q     <= 1'b0;
            end
            if (issue_dot && step.starts_root) begin
                root_pending_q <= 1'b1;
            end else if (rsq_done) begin
                root_pending_q <= 1'b0;
            end
            if (round_slot_q.valid) begin
                case (round_slot_q.mode)
                    MODE_DIAG: begin
                        rsq_start     <= 1'b1;
                        rsq_x         <= diag_value;
                        root_target_q <= {1'b0, round_slot_q.row};
                    end
                    MODE_NORM: begin
                        norm_done_q    <= 1'b1;
                        floor_q        <= norm_below_floor;
                        vector_shift_q <= {1'b0, norm_shift[4:1]};
                        if (norm_below_floor) begin
                            root_pending_q <= 1'b0;
                        end else begin
                            rsq_start     <= 1'b1;
                            rsq_x         <= shifted0;
                            root_target_q <= REAL_NORM;
                        end
                    end
                    MODE_EIGEN: begin
                        rsq_start     <= 1'b1;
                        rsq_x         <= result0[23] ? 24'd0 : result0;
                        root_target_q <= REAL_EIGEN;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Eigenvector reads and writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eig_ren     <= 1'b0;
            eig_wen     <= 1'b0;
            eig_addr    <= 8'd0;
            eig_wdata   <= 64'd0;
            eig_set     <= 1'b0;
            eig_armed_q <= 1'b0;
            eig_index_q <= 3'd0;
        end else begin
            eig_ren <= 1'b0;
            eig_wen <= 1'b0;
            eig_set <= 1'b0;
            if (op_q == OP_TRACE && eig_valid) begin
                eig_ren  <= 1'b1;
                eig_addr <= {bin, c_q};
            end
            if (begin_bin) begin
                eig_armed_q <= 1'b0;
                eig_index_q <= 3'd0;
            end else if (op_q == OP_VECTOR && issue_scale_push && i_q[1:0] == 2'd3) begin
                eig_armed_q <= 1'b1;
            end else if (eig_armed_q && settled[ENTRY_POWER + {4'd0, eig_index_q[1:0]}]) begin
                eig_wen     <= 1'b1;
                eig_addr    <= {bin, eig_index_q[1:0]};
                eig_wdata   <= {16'd0, eig_data};
                eig_index_q <= eig_index_q + 3'd1;
                if (eig_index_q == 3'd3) begin
                    eig_armed_q <= 1'b0;
                    eig_set     <= 1'b1;
                end
            end
        end
    end

    // Weight pushes, taken from the round stage when the word is written in that cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_write_q <= 1'b0;
            round_dest_q  <= 6'd0;
        end else begin
            round_write_q <= acc_done && acc_slot_q.write;
            round_dest_q  <= acc_slot_q.dest;
        end
    end

    assign push_entry  = ENTRY_WEIGHT + {3'd0, push_index_q[2:0]};
    assign push_bypass = round_write_q && (round_dest_q == push_entry);
    assign push_load   = (push_index_q < weights_issued_q)
                       && (settled[push_entry] || push_bypass)
                       && (!push_valid_q || wgt_push_ready);

    assign wgt_push = push_valid_q && wgt_push_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_valid_q     <= 1'b0;
            push_index_q     <= 4'd0;
            weights_issued_q <= 4'd0;
            wgt_push_addr    <= 9'd0;
            wgt_push_data    <= 48'd0;
            bin_done         <= 1'b0;
        end else begin
            bin_done <= 1'b0;
            if (begin_bin) begin
                push_index_q     <= 4'd0;
                weights_issued_q <= 4'd0;
            end else if (issue_dot && op_q == OP_WEIGHT) begin
                weights_issued_q <= weights_issued_q + 4'd1;
            end
            if (push_load) begin
                push_valid_q  <= weights_kept_q;
                push_index_q  <= push_index_q + 4'd1;
                wgt_push_addr <= {push_index_q[2], bin, push_index_q[1:0]};
                wgt_push_data <= push_bypass ? main_data : push_data;
            end else if (wgt_push) begin
                push_valid_q <= 1'b0;
            end
            // Finish with the transfer of the last word
            if (op_q == OP_FINISH && !bin_done && push_index_q == 4'd8
                && (!push_valid_q || wgt_push) && !eig_armed_q) begin
                bin_done <= 1'b1;
            end
        end
    end

endmodule
