module chan_state
    import dpsd_pkg::*;
#(
    parameter int BUS_STAGES = 1
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            port_men,
    input  logic            port_wen,
    input  logic            port_upper,
    input  logic [CH_W-1:0] port_ch,
    input  logic [191:0]    port_wdata,
    input  logic [191:0]    port_wmask,
    output logic [191:0]    rdata,
    input  logic            men_block,
    input  logic            bist_en,
    input  logic            bist_men,
    input  logic            bist_wen,
    input  logic            bist_ren,
    input  logic [5:0]      bist_addr,
    input  logic            bist_data
);

    // bist bus stage
    logic       stage_block;
    logic       stage_en;
    logic       stage_men;
    logic       stage_wen;
    logic       stage_ren;
    logic [5:0] stage_addr;
    logic       stage_data;

    delay_line #(
        .WIDTH (12),
        .STAGES(BUS_STAGES)
    ) u_bist_stage (
        .clk  (clk),
        .rst_n(rst_n),
        .d    ({men_block, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_data}),
        .q    ({stage_block, stage_en, stage_men, stage_wen, stage_ren, stage_addr, stage_data})
    );

    // functional port
    logic       men;
    logic [5:0] addr;

    assign men = port_men & ~stage_block;
    assign addr = {port_upper, port_ch};

    // macros
    logic [63:0] dout0;
    logic [63:0] dout1;
    logic [63:0] dout2;

    sram_sp64x64 u_state0 (
        .clk      (clk),
        .men      (men),
        .wen      (port_wen),
        .ren      (~port_wen),
        .addr     (addr),
        .din      (port_wdata[63:0]),
        .mask     (port_wmask[63:0]),
        .dout     (dout0),
        .bist_en  (stage_en),
        .bist_men (stage_men),
        .bist_wen (stage_wen),
        .bist_ren (stage_ren),
        .bist_addr(stage_addr),
        .bist_din ({64{stage_data}}),
        .bist_mask({64{1'b1}})
    );

    sram_sp64x64 u_state1 (
        .clk      (clk),
        .men      (men),
        .wen      (port_wen),
        .ren      (~port_wen),
        .addr     (addr),
        .din      (port_wdata[127:64]),
        .mask     (port_wmask[127:64]),
        .dout     (dout1),
        .bist_en  (stage_en),
        .bist_men (stage_men),
        .bist_wen (stage_wen),
        .bist_ren (stage_ren),
        .bist_addr(stage_addr),
        .bist_din ({64{stage_data}}),
        .bist_mask({64{1'b1}})
    );

    sram_sp64x64 u_state2 (
        .clk      (clk),
        .men      (men),
        .wen      (port_wen),
        .ren      (~port_wen),
        .addr     (addr),
        .din      (port_wdata[191:128]),
        .mask     (port_wmask[191:128]),
        .dout     (dout2),
        .bist_en  (stage_en),
        .bist_men (stage_men),
        .bist_wen (stage_wen),
        .bist_ren (stage_ren),
        .bist_addr(stage_addr),
        .bist_din ({64{stage_data}}),
        .bist_mask({64{1'b1}})
    );

    // read registers, loaded every cycle straight from the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= {dout2, dout1, dout0};
        end
    end

endmodule
