module loop_rotation_check
    import dpsd_pkg::*;
#(
    parameter int SPACING = 7,
    parameter bit INDUCTION = 1
) (
    input logic                clk,
    input logic                dump_request,
    input logic [CH_W-1:0]     dump_ch,
    input logic [7:0]          dump_stamp,
    input logic [119:0]        dump_r,
    input logic [31:0]         prompt_r,
    input logic [31:0]         prompt_l,
    input logic [CHANNELS-1:0] chan_enable,
    input logic [191:0]        st_rdata,
    input logic                read_request,
    input logic                sum_request,
    input logic                write_back_dropped
);

    typedef struct packed {
        logic            st_req;
        logic            st_write;
        logic            st_upper;
        logic [CH_W-1:0] st_ch;
        logic [191:0]    st_wdata;
        logic [191:0]    st_wmask;
        logic            done_valid;
        logic [CH_W-1:0] done_ch;
        logic            done_judge;
        logic            idle;
    } engine_outputs_t;

    logic            rst_n;
    logic            scan_en;
    logic            dump_valid;
    logic            st_gnt;
    logic            st_rvalid;
    engine_outputs_t original;
    engine_outputs_t mutant;

    assign scan_en = 1'b0;

    // the port answers the original, and the mutant sees the same grants and data
    loop_schedule #(
        .SPACING(SPACING)
    ) schedule (
        .clk               (clk),
        .dump_request      (dump_request),
        .read_request      (read_request),
        .sum_request       (sum_request),
        .write_back_dropped(write_back_dropped),
        .st_req            (original.st_req),
        .st_write          (original.st_write),
        .rst_n             (rst_n),
        .dump_valid        (dump_valid),
        .st_gnt            (st_gnt),
        .st_rvalid         (st_rvalid)
    );

    loop_eng original_engine (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .dump_valid (dump_valid),
        .dump_ch    (dump_ch),
        .dump_stamp (dump_stamp),
        .dump_r     (dump_r),
        .prompt_r   (prompt_r),
        .prompt_l   (prompt_l),
        .chan_enable(chan_enable),
        .st_req     (original.st_req),
        .st_write   (original.st_write),
        .st_upper   (original.st_upper),
        .st_ch      (original.st_ch),
        .st_wdata   (original.st_wdata),
        .st_wmask   (original.st_wmask),
        .st_gnt     (st_gnt),
        .st_rdata   (st_rdata),
        .st_rvalid  (st_rvalid),
        .done_valid (original.done_valid),
        .done_ch    (original.done_ch),
        .done_judge (original.done_judge),
        .done_stamp (),
        .idle       (original.idle)
    );

    loop_eng_mutant mutant_engine (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .dump_valid (dump_valid),
        .dump_ch    (dump_ch),
        .dump_stamp (dump_stamp),
        .dump_r     (dump_r),
        .prompt_r   (prompt_r),
        .prompt_l   (prompt_l),
        .chan_enable(chan_enable),
        .st_req     (mutant.st_req),
        .st_write   (mutant.st_write),
        .st_upper   (mutant.st_upper),
        .st_ch      (mutant.st_ch),
        .st_wdata   (mutant.st_wdata),
        .st_wmask   (mutant.st_wmask),
        .st_gnt     (st_gnt),
        .st_rdata   (st_rdata),
        .st_rvalid  (st_rvalid),
        .done_valid (mutant.done_valid),
        .done_ch    (mutant.done_ch),
        .done_judge (mutant.done_judge),
        .done_stamp (),
        .idle       (mutant.idle)
    );

    always_comb begin
        if (rst_n) begin
            assert (original == mutant);
        end
    end

    // Induction takes the multipliers as free products (tests/unit/engines/mul_pipe_free.sv) and
    // needs the lemmas below. The plain miter runs on the real multipliers.
    if (INDUCTION) begin : induction
        // each multiplier's product agrees between the engines wherever its operands do
        always_comb begin
            if (original_engine.u_mul_prompt.a_second == mutant_engine.u_mul_prompt.a_second
                && original_engine.u_mul_prompt.b_second == mutant_engine.u_mul_prompt.b_second) begin
                assume (original_engine.x_product == mutant_engine.x_product);
            end
            if (original_engine.u_mul_rotate.a_second == mutant_engine.u_mul_rotate.a_second
                && original_engine.u_mul_rotate.b_second == mutant_engine.u_mul_rotate.b_second) begin
                assume (original_engine.y_product == mutant_engine.y_product);
            end
        end

        // Lemmas, so that induction closes. Every register of the two engines is equal, but for the
        // rotation and the prompt multiplier, which are equal in each job step that reads them.
        logic [10:0] job;

        assign job = original_engine.job;

        always_comb begin
            if (rst_n) begin
                assert (original_engine.st_req == mutant_engine.st_req);
                assert (original_engine.st_write == mutant_engine.st_write);
                assert (original_engine.st_upper == mutant_engine.st_upper);
                assert (original_engine.st_ch == mutant_engine.st_ch);
                assert (original_engine.done_valid == mutant_engine.done_valid);
                assert (original_engine.done_ch == mutant_engine.done_ch);
                assert (original_engine.done_judge == mutant_engine.done_judge);
                assert (original_engine.lower_from_result == mutant_engine.lower_from_result);
                assert (original_engine.upper_raised == mutant_engine.upper_raised);
                assert (original_engine.job_lower == mutant_engine.job_lower);
                assert (original_engine.result_lower == mutant_engine.result_lower);
                assert (original_engine.write_slot == mutant_engine.write_slot);
                assert (original_engine.read_slot == mutant_engine.read_slot);
                assert (original_engine.reading_slot == mutant_engine.reading_slot);
                assert (original_engine.head_slot == mutant_engine.head_slot);
                assert (original_engine.queued == mutant_engine.queued);
                assert (original_engine.unread == mutant_engine.unread);
                assert (original_engine.staged_full == mutant_engine.staged_full);
                assert (original_engine.staged_reserved == mutant_engine.staged_reserved);
                assert (original_engine.staged_carr == mutant_engine.staged_carr);
                assert (original_engine.staged_code == mutant_engine.staged_code);
                assert (original_engine.staged_phi == mutant_engine.staged_phi);
                assert (original_engine.staged_count == mutant_engine.staged_count);
                assert (original_engine.staged_shift == mutant_engine.staged_shift);
                assert (original_engine.staged_nr == mutant_engine.staged_nr);
                assert (original_engine.staged_nl == mutant_engine.staged_nl);
                assert (original_engine.job == mutant_engine.job);
                assert (original_engine.job_ch == mutant_engine.job_ch);
                assert (original_engine.job_carr == mutant_engine.job_carr);
                assert (original_engine.job_code == mutant_engine.job_code);
                assert (original_engine.job_ec == mutant_engine.job_ec);
                assert (original_engine.job_ed == mutant_engine.job_ed);
                assert (original_engine.job_phi == mutant_engine.job_phi);
                assert (original_engine.job_count == mutant_engine.job_count);
                assert (original_engine.job_shift == mutant_engine.job_shift);
                assert (original_engine.job_nr == mutant_engine.job_nr);
                assert (original_engine.job_nl == mutant_engine.job_nl);
                assert (original_engine.estimate_sector == mutant_engine.estimate_sector);
                assert (original_engine.y_a == mutant_engine.y_a);
                assert (original_engine.y_b == mutant_engine.y_b);
                assert (original_engine.u_mul_rotate.a_first == mutant_engine.u_mul_rotate.a_first);
                assert (original_engine.u_mul_rotate.b_first == mutant_engine.u_mul_rotate.b_first);
                assert (original_engine.u_mul_rotate.a_second == mutant_engine.u_mul_rotate.a_second);
                assert (original_engine.u_mul_rotate.b_second == mutant_engine.u_mul_rotate.b_second);
                assert (original_engine.y_product == mutant_engine.y_product);
                assert (original_engine.cross_sum == mutant_engine.cross_sum);
                assert (original_engine.cross_q_high == mutant_engine.cross_q_high);
                assert (original_engine.noise_step == mutant_engine.noise_step);
                assert (original_engine.result_full == mutant_engine.result_full);
                assert (original_engine.result_ch == mutant_engine.result_ch);
                assert (original_engine.result_carr == mutant_engine.result_carr);
                assert (original_engine.result_code == mutant_engine.result_code);
                assert (original_engine.result_ec == mutant_engine.result_ec);
                assert (original_engine.result_ed == mutant_engine.result_ed);
                assert (original_engine.result_phi == mutant_engine.result_phi);
                assert (original_engine.result_count == mutant_engine.result_count);
                assert (original_engine.result_nr == mutant_engine.result_nr);
                assert (original_engine.result_nl == mutant_engine.result_nl);
                assert (original_engine.queue_ch[0] == mutant_engine.queue_ch[0]);
                assert (original_engine.queue_ch[1] == mutant_engine.queue_ch[1]);
                assert (original_engine.queue_ec[0] == mutant_engine.queue_ec[0]);
                assert (original_engine.queue_ec[1] == mutant_engine.queue_ec[1]);
                assert (original_engine.queue_ed[0] == mutant_engine.queue_ed[0]);
                assert (original_engine.queue_ed[1] == mutant_engine.queue_ed[1]);
                assert (original_engine.queue_ri[0] == mutant_engine.queue_ri[0]);
                assert (original_engine.queue_ri[1] == mutant_engine.queue_ri[1]);
                assert (original_engine.queue_rq[0] == mutant_engine.queue_rq[0]);
                assert (original_engine.queue_rq[1] == mutant_engine.queue_rq[1]);
                assert (original_engine.queue_li[0] == mutant_engine.queue_li[0]);
                assert (original_engine.queue_li[1] == mutant_engine.queue_li[1]);
                assert (original_engine.queue_lq[0] == mutant_engine.queue_lq[0]);
                assert (original_engine.queue_lq[1] == mutant_engine.queue_lq[1]);
                assert (original_engine.u_gate_queue.u_cell.enabled == mutant_engine.u_gate_queue.u_cell.enabled);
                assert (original_engine.u_gate_staged.u_cell.enabled == mutant_engine.u_gate_staged.u_cell.enabled);
                assert (original_engine.u_gate_job.u_cell.enabled == mutant_engine.u_gate_job.u_cell.enabled);
                assert (original_engine.u_gate_cross.u_cell.enabled == mutant_engine.u_gate_cross.u_cell.enabled);
                assert (original_engine.u_gate_noise.u_cell.enabled == mutant_engine.u_gate_noise.u_cell.enabled);
                assert (original_engine.u_gate_result.u_cell.enabled == mutant_engine.u_gate_result.u_cell.enabled);
                if (job[5] || job[7] || job[8] || job[9] || job[10]) begin
                    assert (original_engine.rotation == mutant_engine.rotation);
                end
                if (job[0] || job[1] || job[2] || job[3] || job[4] || job[6]) begin
                    assert (original_engine.x_a == mutant_engine.x_a);
                    assert (original_engine.x_b == mutant_engine.x_b);
                end
                if (job[1] || job[2] || job[3] || job[4] || job[5] || job[7]) begin
                    assert (original_engine.u_mul_prompt.a_first == mutant_engine.u_mul_prompt.a_first);
                    assert (original_engine.u_mul_prompt.b_first == mutant_engine.u_mul_prompt.b_first);
                end
                if (job[2] || job[3] || job[4] || job[5] || job[6] || job[8]) begin
                    assert (original_engine.u_mul_prompt.a_second == mutant_engine.u_mul_prompt.a_second);
                    assert (original_engine.u_mul_prompt.b_second == mutant_engine.u_mul_prompt.b_second);
                    assert (original_engine.x_product == mutant_engine.x_product);
                end
            end
        end
    end

endmodule
