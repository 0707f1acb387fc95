module bist_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    output logic         running,
    output logic         done,
    output logic         pass,
    output logic [8:0]   fail,
    output logic [15:0]  cycles,
    output logic         men_block,
    output logic         bist_en,
    output logic         sp_men,
    output logic         sp_wen,
    output logic         sp_ren,
    output logic [5:0]   sp_addr,
    output logic         sp_data,
    output logic         hr_a_men,
    output logic         hr_a_wen,
    output logic         hr_a_ren,
    output logic         hr_b_men,
    output logic         hr_b_wen,
    output logic         hr_b_ren,
    output logic [7:0]   hr_addr,
    output logic         hr_data,
    input  logic [191:0] state_rdata,
    input  logic [255:0] acc_rdata,
    input  logic [31:0]  hist_r_a,
    input  logic [31:0]  hist_r_b,
    input  logic [31:0]  hist_l_a,
    input  logic [31:0]  hist_l_b,
    input  logic         scan_en
);

    // bus register, macro and functional read register
    localparam int BIST_READ_DELAY = 3;

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        PORT_A,
        PORT_B,
        DRAIN,
        LEAVE
    } phase_t;

    phase_t phase;
    logic [1:0] drain_count;
    logic       sp_active;
    logic       sp_write;
    logic       unused_sp_last;
    logic       hr_active;
    logic       hr_write;
    logic       hr_last;
    logic       sp_start;
    logic       hr_start;
    logic [BIST_READ_DELAY-1:0] sp_check;
    logic [BIST_READ_DELAY-1:0] sp_expect;
    logic [BIST_READ_DELAY-1:0] hr_a_check;
    logic [BIST_READ_DELAY-1:0] hr_b_check;
    logic [BIST_READ_DELAY-1:0] hr_expect;
    logic [8:0] mismatch;
    logic       run_enable;
    logic       run_clock;

    // Unit gate, opened by the start request and held for the run. The phase and sequencer terms are
    // redundant with running after reset, and are kept so that the enable covers every load from any state.
    // It is also held open while rst_n is low, so that a simulation that starts with the reset already
    // asserted still clocks the reset into the unit's registers.
    assign run_enable = ~rst_n | start | running | (phase != IDLE) | sp_active | hr_active;

    icg u_gate_run (
        .clk        (clk),
        .enable     (run_enable),
        .test_enable(scan_en),
        .gclk       (run_clock)
    );

    // sequencers: 64 words for the single-port macros, 256 for each history port in turn
    assign sp_start = phase == ENTER;
    assign hr_start = phase == ENTER || (phase == PORT_A && hr_last);

    bist_march #(
        .ADDR_W(6)
    ) u_sp_march (
        .clk       (clk),
        .step_clock(run_clock),
        .rst_n     (rst_n),
        .start     (sp_start),
        .active    (sp_active),
        .write     (sp_write),
        .address   (sp_addr),
        .data      (sp_data),
        .last      (unused_sp_last)
    );

    bist_march #(
        .ADDR_W(8)
    ) u_hr_march (
        .clk       (clk),
        .step_clock(run_clock),
        .rst_n     (rst_n),
        .start     (hr_start),
        .active    (hr_active),
        .write     (hr_write),
        .address   (hr_addr),
        .data      (hr_data),
        .last      (hr_last)
    );

    assign sp_men = sp_active;
    assign sp_wen = sp_active & sp_write;
    assign sp_ren = sp_active & ~sp_write;
    assign hr_a_men = hr_active & (phase == PORT_A);
    assign hr_a_wen = hr_a_men & hr_write;
    assign hr_a_ren = hr_a_men & ~hr_write;
    assign hr_b_men = hr_active & (phase == PORT_B);
    assign hr_b_wen = hr_b_men & hr_write;
    assign hr_b_ren = hr_b_men & ~hr_write;

    // Run control. men_block rises one cycle ahead of bist_en and falls two cycles after it, so
    // that MEN is clear of the BIST_EN change whether men_block reaches the macros through the
    // bus register or directly.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            drain_count <= '0;
            running <= 1'b0;
            done <= 1'b0;
            men_block <= 1'b0;
            bist_en <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= ENTER;
                        running <= 1'b1;
                        men_block <= 1'b1;
                    end
                end
                ENTER: begin
                    phase <= PORT_A;
                    bist_en <= 1'b1;
                end
                PORT_A: begin
                    if (hr_last) begin
                        phase <= PORT_B;
                    end
                end
                PORT_B: begin
                    if (hr_last) begin
                        phase <= DRAIN;
                        drain_count <= 2'(BIST_READ_DELAY - 1);
                    end
                end
                DRAIN: begin
                    if (drain_count == '0) begin
                        phase <= LEAVE;
                        bist_en <= 1'b0;
                        drain_count <= 2'd1;
                    end else begin
                        drain_count <= drain_count - 1'b1;
                    end
                end
                LEAVE: begin
                    if (drain_count == '0) begin
                        phase <= IDLE;
                        running <= 1'b0;
                        done <= 1'b1;
                        men_block <= 1'b0;
                    end else begin
                        drain_count <= drain_count - 1'b1;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // reads in flight to the compare
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_check <= '0;
            sp_expect <= '0;
            hr_a_check <= '0;
            hr_b_check <= '0;
            hr_expect <= '0;
        end else begin
            sp_check <= {sp_check[BIST_READ_DELAY-2:0], sp_ren};
            sp_expect <= {sp_expect[BIST_READ_DELAY-2:0], ~sp_data};
            hr_a_check <= {hr_a_check[BIST_READ_DELAY-2:0], hr_a_ren};
            hr_b_check <= {hr_b_check[BIST_READ_DELAY-2:0], hr_b_ren};
            hr_expect <= {hr_expect[BIST_READ_DELAY-2:0], ~hr_data};
        end
    end

    // compare against the solid background
    always_comb begin
        for (int m = 0; m < 3; m++) begin
            mismatch[m] = sp_check[BIST_READ_DELAY-1]
                          && (state_rdata[64*m+:64] != {64{sp_expect[BIST_READ_DELAY-1]}});
        end
        for (int m = 0; m < 4; m++) begin
            mismatch[3+m] = sp_check[BIST_READ_DELAY-1]
                            && (acc_rdata[64*m+:64] != {64{sp_expect[BIST_READ_DELAY-1]}});
        end
        mismatch[7] = (hr_a_check[BIST_READ_DELAY-1] && hist_r_a != {32{hr_expect[BIST_READ_DELAY-1]}})
                      || (hr_b_check[BIST_READ_DELAY-1] && hist_r_b != {32{hr_expect[BIST_READ_DELAY-1]}});
        mismatch[8] = (hr_a_check[BIST_READ_DELAY-1] && hist_l_a != {32{hr_expect[BIST_READ_DELAY-1]}})
                      || (hr_b_check[BIST_READ_DELAY-1] && hist_l_b != {32{hr_expect[BIST_READ_DELAY-1]}});
    end

    // result, held until the next run
    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
            pass <= 1'b0;
            cycles <= '0;
        end else if (phase == IDLE && start) begin
            fail <= '0;
            pass <= 1'b0;
            cycles <= '0;
        end else if (running) begin
            fail <= fail | mismatch;
            if (cycles != 16'hffff) begin
                cycles <= cycles + 1'b1;
            end
            if (phase == LEAVE && drain_count == '0) begin
                pass <= fail == '0;
            end
        end
    end

endmodule
