module port_rules #(
    parameter bit ASSUME = 0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       started,
    input  logic       dump_valid,
    input  logic       slot_grant,
    input  logic       sum_valid,
    input  logic       write_back_set,
    input  logic       write_back_drop,
    input  logic       port_open,
    input  logic       engine_idle,
    input  logic       st_req,
    input  logic       st_write,
    input  logic       st_gnt,
    input  logic       st_rvalid,
    output logic       write_back_pending,
    output logic [1:0] read_stage
);

    // cycles since the last dump, slot read and slot result, held at 7 and over
    logic [2:0] since_dump;
    logic [2:0] since_grant;
    logic [2:0] since_sum;
    logic       was_open;
    logic       was_idle;
    logic       was_dump;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_dump <= 3'd7;
            since_grant <= 3'd7;
            since_sum <= 3'd7;
            was_open <= 1'b1;
            was_idle <= 1'b1;
            was_dump <= 1'b0;
            write_back_pending <= 1'b0;
            read_stage <= '0;
        end else begin
            since_dump <= dump_valid ? 3'd1 : since_dump == 3'd7 ? 3'd7 : since_dump + 3'd1;
            since_grant <= slot_grant ? 3'd1 : since_grant == 3'd7 ? 3'd7 : since_grant + 3'd1;
            since_sum <= sum_valid ? 3'd1 : since_sum == 3'd7 ? 3'd7 : since_sum + 3'd1;
            was_open <= port_open;
            was_idle <= engine_idle;
            was_dump <= dump_valid;
            if (sum_valid) begin
                write_back_pending <= write_back_set;
            end else if ((write_back_pending && !slot_grant) || write_back_drop) begin
                write_back_pending <= 1'b0;
            end
            read_stage <= {read_stage[0], st_gnt && !st_write};
        end
    end

    // The scheduler's rules for the loop engine's port. Dumps, slot reads and slot results each come at least
    // seven cycles apart, and the port grants the engine unless a slot read or a write-back takes it. It
    // closes for the BIST only after a cycle with an idle engine and no dump, and no dump comes while it is
    // closed.
    logic rules;

    assign rules = !(dump_valid && since_dump != 3'd7) && !(slot_grant && since_grant != 3'd7)
                   && !(sum_valid && since_sum != 3'd7)
                   && st_gnt == (st_req && port_open && !slot_grant && !write_back_pending)
                   && st_rvalid == read_stage[1]
                   && !(!port_open && dump_valid) && !(!port_open && was_open && (was_dump || !was_idle));

    always_comb begin
        if (started) begin
            if (ASSUME) begin
                assume (rules);
            end else begin
                assert (rules);
            end
        end
    end

endmodule
