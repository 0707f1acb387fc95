module engine_facts #(
    parameter bit ASSUME = 0
) (
    input logic        started,
    input logic [10:0] job,
    input logic [1:0]  queued,
    input logic [1:0]  unread,
    input logic        head_slot,
    input logic        write_slot,
    input logic        staged_full,
    input logic        staged_reserved,
    input logic        st_req,
    input logic        st_write,
    input logic        st_upper,
    input logic        upper_raised,
    input logic        result_full,
    input logic        upper_granted,
    input logic [1:0]  read_stage,
    input logic        dump_valid
);

    // the state read between the engine's request and its job's start
    logic [2:0] reads_out;

    assign reads_out = 3'(st_req && !st_write) + 3'(read_stage[0]) + 3'(read_stage[1]) + 3'(staged_full);

    // Jobs start seven cycles apart, one state read is out at a time, and the queue counts each entry until
    // its job pops it at step 4. A dump never finds the queue full, and every job takes a queued entry.
    logic facts;

    always_comb begin
        facts = 1'b1;
        for (int i = 0; i < 11; i++) begin
            for (int j = i + 1; j < 11 && j < i + 7; j++) begin
                facts &= !(job[i] && job[j]);
            end
        end
        facts &= reads_out <= 3'd1;
        facts &= !(job[0] && reads_out != 3'd0);
        facts &= staged_reserved == (reads_out != 3'd0 || job[0]);
        facts &= queued >= unread;
        facts &= 3'(queued - unread) == reads_out + 3'(|job[4:0]);
        facts &= !(st_req && st_write && st_upper && !upper_raised);
        facts &= !(upper_raised && !result_full);
        facts &= !(upper_granted && !result_full);
        facts &= queued <= 2'd2;
        facts &= write_slot == (head_slot ^ (queued == 2'd1));
        facts &= !(dump_valid && queued == 2'd2 && !job[4]);
        facts &= !(job[3] && queued == 2'd0);
    end

    always_comb begin
        if (started) begin
            if (ASSUME) begin
                assume (facts);
            end else begin
                assert (facts);
            end
        end
    end

endmodule
