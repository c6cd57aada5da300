// Memory port selection

module mwf_bank_mux (
    // Phase selection
    input  logic        phase_clear,
    input  logic        phase_update,
    input  logic        phase_solve,
    input  logic        update_voice,
    input  logic        active_buffer,

    // Covariance clear
    input  logic [8:0]  clear_addr,

    // Update lanes
    input  logic        lane0_enable,
    input  logic        lane0_write,
    input  logic [8:0]  lane0_addr,
    input  logic [63:0] lane0_wdata,
    output logic [63:0] lane0_rdata,
    input  logic        lane1_enable,
    input  logic        lane1_write,
    input  logic [8:0]  lane1_addr,
    input  logic [63:0] lane1_wdata,
    output logic [63:0] lane1_rdata,

    // Solver
    input  logic        cov_ren,
    input  logic [8:0]  cov_addr,
    input  logic        eig_ren,
    input  logic        eig_wen,
    input  logic [7:0]  eig_addr,
    input  logic [63:0] eig_wdata,

    // Sample input and update reads
    input  logic [1:0]  buffer_write,
    input  logic [7:0]  buffer_addr,
    input  logic [31:0] buffer_wdata,
    input  logic        sample_read,
    input  logic [7:0]  sample_addr,
    output logic [31:0] sample_rdata,

    // Covariance banks, order yy0, yy1, nn0, nn1
    output logic [3:0]  cov_enable,
    output logic [3:0]  cov_write,
    output logic [8:0]  cov_bank_addr [4],
    output logic [63:0] cov_wdata [4],
    input  logic [63:0] cov_rdata [4],

    // Eigenvector bank
    output logic        eig_enable,
    output logic        eig_write,
    output logic [7:0]  eig_bank_addr,
    output logic [63:0] eig_bank_wdata,

    // Sample buffers
    output logic [1:0]  smp_enable,
    output logic [1:0]  smp_write,
    output logic [7:0]  smp_addr [2],
    output logic [31:0] smp_wdata [2],
    input  logic [31:0] smp_rdata [2]
);

    logic [3:0] lane_owns;

    // Give each covariance bank to the clear, a lane or the solver
    // Banks 0 and 1 hold Ryy and banks 2 and 3 Rnn, and lane 0 takes the even banks.
    assign lane_owns[0] = phase_update & update_voice;
    assign lane_owns[1] = phase_update & update_voice;
    assign lane_owns[2] = phase_update & ~update_voice;
    assign lane_owns[3] = phase_update & ~update_voice;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            cov_enable[b] = 1'b0;
            cov_write[b] = 1'b0;
            cov_bank_addr[b] = cov_addr;
            cov_wdata[b] = 64'd0;
            if (phase_clear) begin
                cov_enable[b] = 1'b1;
                cov_write[b] = 1'b1;
                cov_bank_addr[b] = clear_addr;
            end else if (lane_owns[b] && (b % 2 == 0)) begin
                cov_enable[b] = lane0_enable;
                cov_write[b] = lane0_write;
                cov_bank_addr[b] = lane0_addr;
                cov_wdata[b] = lane0_wdata;
            end else if (lane_owns[b]) begin
                cov_enable[b] = lane1_enable;
                cov_write[b] = lane1_write;
                cov_bank_addr[b] = lane1_addr;
                cov_wdata[b] = lane1_wdata;
            end else if (phase_solve) begin
                cov_enable[b] = cov_ren;
            end
        end
    end

    assign lane0_rdata = update_voice ? cov_rdata[0] : cov_rdata[2];
    assign lane1_rdata = update_voice ? cov_rdata[1] : cov_rdata[3];

    // Give the eigenvector bank to the solver
    assign eig_enable = phase_solve & (eig_ren | eig_wen);
    assign eig_write = eig_wen;
    assign eig_bank_addr = eig_addr;
    assign eig_bank_wdata = eig_wdata;

    // Write the filling buffer, read the active one
    always_comb begin
        for (int n = 0; n < 2; n++) begin
            smp_enable[n] = buffer_write[n] | (sample_read & phase_update & (active_buffer == 1'(n)));
            smp_write[n] = buffer_write[n];
            smp_addr[n] = buffer_write[n] ? buffer_addr : sample_addr;
            smp_wdata[n] = buffer_wdata;
        end
    end

    assign sample_rdata = active_buffer ? smp_rdata[1] : smp_rdata[0];

endmodule
