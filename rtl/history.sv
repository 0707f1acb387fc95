module history
    import dpsd_pkg::*;
#(
    parameter int BUS_STAGES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_en,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_r,
    input  logic [31:0] write_l,
    input  logic        read_en,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_r,
    output logic [31:0] read_l,
    output logic        read_valid,
    output logic [31:0] port_b_r,
    output logic [31:0] port_b_l,
    input  logic        men_block,
    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data
);

    // bist bus stage
    logic       stage_block;
    logic       stage_en;
    logic       stage_a_men;
    logic       stage_a_wen;
    logic       stage_a_ren;
    logic       stage_b_men;
    logic       stage_b_wen;
    logic       stage_b_ren;
    logic [7:0] stage_addr;
    logic       stage_data;

    delay_line #(
        .WIDTH (17),
        .STAGES(BUS_STAGES)
    ) u_bist_stage (
        .clk  (clk),
        .rst_n(rst_n),
        .d    ({men_block, bist_en, bist_a_men, bist_a_wen, bist_a_ren, bist_b_men, bist_b_wen, bist_b_ren,
                bist_addr, bist_data}),
        .q    ({stage_block, stage_en, stage_a_men, stage_a_wen, stage_a_ren, stage_b_men, stage_b_wen, stage_b_ren,
                stage_addr, stage_data})
    );

    // port a reads for the test engine, port b writes of the dumps
    logic a_men;
    logic b_men;

    assign a_men = read_en & ~stage_block;
    assign b_men = write_en & ~stage_block;

    delay_line #(
        .WIDTH (1),
        .STAGES(HIST_READ_LATENCY)
    ) u_read_valid (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (read_en),
        .q    (read_valid)
    );

    // macros
    logic [31:0] a_dout_r;
    logic [31:0] b_dout_r;
    logic [31:0] a_dout_l;
    logic [31:0] b_dout_l;

    sram_dp256x32 u_hist_r (
        .clk        (clk),
        .a_men      (a_men),
        .a_wen      (1'b0),
        .a_ren      (1'b1),
        .a_addr     (read_addr),
        .a_din      ('0),
        .a_mask     ('0),
        .a_dout     (a_dout_r),
        .b_men      (b_men),
        .b_wen      (1'b1),
        .b_ren      (1'b0),
        .b_addr     (write_addr),
        .b_din      (write_r),
        .b_mask     ({32{1'b1}}),
        .b_dout     (b_dout_r),
        .bist_en    (stage_en),
        .bist_a_men (stage_a_men),
        .bist_a_wen (stage_a_wen),
        .bist_a_ren (stage_a_ren),
        .bist_a_addr(stage_addr),
        .bist_a_din ({32{stage_data}}),
        .bist_b_men (stage_b_men),
        .bist_b_wen (stage_b_wen),
        .bist_b_ren (stage_b_ren),
        .bist_b_addr(stage_addr),
        .bist_b_din ({32{stage_data}}),
        .bist_mask  ({32{1'b1}})
    );

    sram_dp256x32 u_hist_l (
        .clk        (clk),
        .a_men      (a_men),
        .a_wen      (1'b0),
        .a_ren      (1'b1),
        .a_addr     (read_addr),
        .a_din      ('0),
        .a_mask     ('0),
        .a_dout     (a_dout_l),
        .b_men      (b_men),
        .b_wen      (1'b1),
        .b_ren      (1'b0),
        .b_addr     (write_addr),
        .b_din      (write_l),
        .b_mask     ({32{1'b1}}),
        .b_dout     (b_dout_l),
        .bist_en    (stage_en),
        .bist_a_men (stage_a_men),
        .bist_a_wen (stage_a_wen),
        .bist_a_ren (stage_a_ren),
        .bist_a_addr(stage_addr),
        .bist_a_din ({32{stage_data}}),
        .bist_b_men (stage_b_men),
        .bist_b_wen (stage_b_wen),
        .bist_b_ren (stage_b_ren),
        .bist_b_addr(stage_addr),
        .bist_b_din ({32{stage_data}}),
        .bist_mask  ({32{1'b1}})
    );

    // read registers, loaded every cycle straight from the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_r <= '0;
            read_l <= '0;
            port_b_r <= '0;
            port_b_l <= '0;
        end else begin
            read_r <= a_dout_r;
            read_l <= a_dout_l;
            port_b_r <= b_dout_r;
            port_b_l <= b_dout_l;
        end
    end

endmodule
