// Reciprocal square root unit

module mwf_rsqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [23:0] x,
    output logic        done,
    output logic [23:0] y
);

    logic        busy_q;
    logic [3:0]  step_q;
    logic        zero_q;
    logic [3:0]  half_q;
    logic [22:0] mantissa_q;
    logic [22:0] root_q;
    logic [4:0]  top_bit;
    logic [3:0]  half;
    logic [22:0] mantissa;
    logic [5:0]  index;
    logic [20:0] seed;
    logic [23:0] mult_a;
    logic [23:0] mult_b;
    logic [47:0] product;
    logic [23:0] square;
    logic [23:0] refined;
    logic [24:0] correction;
    logic [23:0] gain;
    logic        partial_enable;
    logic        sum_enable;
    logic [24:0] doubled;

    // Find the leading one of x
    always_comb begin
        top_bit = 5'd0;
        for (int b = 0; b < 24; b++) begin
            if (x[b]) begin
                top_bit = 5'(b);
            end
        end
    end

    // Scale x into [1, 4) by an even power of two
    assign half = top_bit[4:1];

    always_comb begin
        if (half == 4'd11) begin
            mantissa = x[23:1];
        end else begin
            mantissa = 23'(x << (5'd21 - {half, 1'b0}));
        end
    end

    // Index the seed table by the parity of the exponent and five fraction bits
    always_comb begin
        if (top_bit[0]) begin
            index = {1'b1, mantissa[21:17]};
        end else begin
            index = {1'b0, mantissa[20:16]};
        end
    end

    // Seed table
    always_comb begin
        case (index)
            6'd0: seed = 21'h1FC0BE;
            6'd1: seed = 21'h1F467F;
            6'd2: seed = 21'h1ED19B;
            6'd3: seed = 21'h1E61B1;
            6'd4: seed = 21'h1DF669;
            6'd5: seed = 21'h1D8F72;
            6'd6: seed = 21'h1D2C85;
            6'd7: seed = 21'h1CCD60;
            6'd8: seed = 21'h1C71C7;
            6'd9: seed = 21'h1C1983;
            6'd10: seed = 21'h1BC461;
            6'd11: seed = 21'h1B7232;
            6'd12: seed = 21'h1B22CD;
            6'd13: seed = 21'h1AD60A;
            6'd14: seed = 21'h1A8BC4;
            6'd15: seed = 21'h1A43DA;
            6'd16: seed = 21'h19FE2C;
            6'd17: seed = 21'h19BA9E;
            6'd18: seed = 21'h197913;
            6'd19: seed = 21'h193974;
            6'd20: seed = 21'h18FBA9;
            6'd21: seed = 21'h18BF9B;
            6'd22: seed = 21'h188536;
            6'd23: seed = 21'h184C67;
            6'd24: seed = 21'h18151C;
            6'd25: seed = 21'h17DF43;
            6'd26: seed = 21'h17AACE;
            6'd27: seed = 21'h1777AD;
            6'd28: seed = 21'h1745D1;
            6'd29: seed = 21'h17152F;
            6'd30: seed = 21'h16E5B8;
            6'd31: seed = 21'h16B761;
            6'd32: seed = 21'h1673E3;
            6'd33: seed = 21'h161D73;
            6'd34: seed = 21'h15CACB;
            6'd35: seed = 21'h157BA9;
            6'd36: seed = 21'h152FCC;
            6'd37: seed = 21'h14E6FE;
            6'd38: seed = 21'h14A10B;
            6'd39: seed = 21'h145DC4;
            6'd40: seed = 21'h141CFF;
            6'd41: seed = 21'h13DE95;
            6'd42: seed = 21'h13A262;
            6'd43: seed = 21'h136845;
            6'd44: seed = 21'h133022;
            6'd45: seed = 21'h12F9DA;
            6'd46: seed = 21'h12C555;
            6'd47: seed = 21'h12927B;
            6'd48: seed = 21'h126136;
            6'd49: seed = 21'h123171;
            6'd50: seed = 21'h120319;
            6'd51: seed = 21'h11D61C;
            6'd52: seed = 21'h11AA6A;
            6'd53: seed = 21'h117FF3;
            6'd54: seed = 21'h1156A8;
            6'd55: seed = 21'h112E7D;
            6'd56: seed = 21'h110764;
            6'd57: seed = 21'h10E151;
            6'd58: seed = 21'h10BC39;
            6'd59: seed = 21'h109811;
            6'd60: seed = 21'h1074D0;
            6'd61: seed = 21'h10526C;
            6'd62: seed = 21'h1030DC;
            6'd63: seed = 21'h101018;
            default: seed = 21'd0;
        endcase
    end

    // Refine twice: square, times the mantissa, three minus that, times the root
    // Steps 1 to 6 are the first refinement and steps 7 to 12 the second.
    assign square     = 24'(product >> 21);
    assign refined    = 24'(product >> 22);
    assign correction = 25'(24'h600000) - {1'b0, 24'(product >> 21)};
    assign gain       = correction[24] ? 24'd0 : correction[23:0];

    always_comb begin
        mult_a = {1'b0, root_q};
        mult_b = {1'b0, root_q};
        case (step_q)
            4'd3, 4'd9: begin
                mult_a = {1'b0, mantissa_q};
                mult_b = square;
            end
            4'd5, 4'd11: begin
                mult_a = {1'b0, root_q};
                mult_b = gain;
            end
            4'd7: begin
                mult_a = refined;
                mult_b = refined;
            end
            default: begin
                mult_a = {1'b0, root_q};
                mult_b = {1'b0, root_q};
            end
        endcase
    end

    assign partial_enable = busy_q && step_q[0];
    assign sum_enable     = busy_q && !step_q[0];

    mwf_solver_mult #(
        .SIGNED (1'b0)
    ) u_mult (
        .clk            (clk),
        .scan_en        (scan_en),
        .partial_enable (partial_enable),
        .sum_enable     (sum_enable),
        .a              (mult_a),
        .b              (mult_b),
        .product        (product)
    );

    // Sequence the steps: done is high 13 cycles after start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            step_q <= 4'd0;
            done   <= 1'b0;
        end else begin
            done <= busy_q && (step_q == 4'd12);
            if (start) begin
                busy_q <= 1'b1;
                step_q <= 4'd1;
            end else if (busy_q) begin
                busy_q <= (step_q != 4'd12);
                step_q <= step_q + 4'd1;
            end
        end
    end

    // Hold the operand and the root between steps
    always_ff @(posedge clk) begin
        if (start) begin
            zero_q     <= (x == 24'd0);
            half_q     <= half;
            mantissa_q <= mantissa;
            root_q     <= {2'b00, seed};
        end else if (busy_q && step_q == 4'd7) begin
            root_q <= refined[22:0];
        end
    end

    // Undo the scaling
    // y is formed from registers that hold until the next start, so it needs no register of its own.
    assign doubled = {refined, 1'b0};

    always_comb begin
        if (zero_q) begin
            y = 24'h7FFFFF;
        end else begin
            y = 24'(doubled >> half_q);
        end
    end

endmodule
