`timescale 1ns/1ps

module bist_ctrl_tb;

    localparam realtime CORE_PERIOD = 6.982;
    localparam int SP_MACROS = 7;

    logic         clk = 0;
    logic         rst_n = 0;
    logic         start = 0;
    logic         running;
    logic         done;
    logic         pass;
    logic [8:0]   fail;
    logic [15:0]  cycles;
    logic         men_block;
    logic         bist_en;
    logic         sp_men;
    logic         sp_wen;
    logic         sp_ren;
    logic [5:0]   sp_addr;
    logic         sp_data;
    logic         hr_a_men;
    logic         hr_a_wen;
    logic         hr_a_ren;
    logic         hr_b_men;
    logic         hr_b_wen;
    logic         hr_b_ren;
    logic [7:0]   hr_addr;
    logic         hr_data;
    logic [191:0] state_rdata;
    logic [255:0] acc_rdata;
    logic [31:0]  hist_r_a;
    logic [31:0]  hist_r_b;
    logic [31:0]  hist_l_a;
    logic [31:0]  hist_l_b;
    logic         scan_en = 0;

    int errors;

    bist_ctrl dut (.*);

    always #(CORE_PERIOD / 2) clk = ~clk;

    task automatic check(bit condition, string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endtask

    // one bus register stage to the macros' BIST pins
    logic       bus_en;
    logic       bus_sp_men;
    logic       bus_sp_wen;
    logic       bus_sp_ren;
    logic [5:0] bus_sp_addr;
    logic       bus_sp_data;
    logic       bus_a_men;
    logic       bus_a_wen;
    logic       bus_a_ren;
    logic       bus_b_men;
    logic       bus_b_wen;
    logic       bus_b_ren;
    logic [7:0] bus_hr_addr;
    logic       bus_hr_data;

    always_ff @(posedge clk) begin
        bus_en <= bist_en;
        bus_sp_men <= sp_men;
        bus_sp_wen <= sp_wen;
        bus_sp_ren <= sp_ren;
        bus_sp_addr <= sp_addr;
        bus_sp_data <= sp_data;
        bus_a_men <= hr_a_men;
        bus_a_wen <= hr_a_wen;
        bus_a_ren <= hr_a_ren;
        bus_b_men <= hr_b_men;
        bus_b_wen <= hr_b_wen;
        bus_b_ren <= hr_b_ren;
        bus_hr_addr <= hr_addr;
        bus_hr_data <= hr_data;
    end

    // functional reads, kept off by men_block through the same register stage
    logic       func_men;
    logic [7:0] func_addr;
    always_ff @(posedge clk) begin
        func_men <= !men_block && ($urandom_range(0, 1) == 1);
        func_addr <= 8'($urandom);
    end

    logic [63:0] sp_dout[SP_MACROS];
    logic [31:0] hist_dout_a[2];
    logic [31:0] hist_dout_b[2];

    for (genvar m = 0; m < SP_MACROS; m++) begin : gen_sp
        sram_sp64x64 u_sram (
            .clk      (clk),
            .men      (func_men),
            .wen      (1'b0),
            .ren      (1'b1),
            .addr     (func_addr[5:0]),
            .din      (64'h0),
            .mask     (64'h0),
            .dout     (sp_dout[m]),
            .bist_en  (bus_en),
            .bist_men (bus_sp_men),
            .bist_wen (bus_sp_wen),
            .bist_ren (bus_sp_ren),
            .bist_addr(bus_sp_addr),
            .bist_din ({64{bus_sp_data}}),
            .bist_mask({64{1'b1}})
        );
    end

    for (genvar m = 0; m < 2; m++) begin : gen_hist
        sram_dp256x32 u_sram (
            .clk        (clk),
            .a_men      (func_men),
            .a_wen      (1'b0),
            .a_ren      (1'b1),
            .a_addr     (func_addr),
            .a_din      (32'h0),
            .a_mask     (32'h0),
            .a_dout     (hist_dout_a[m]),
            .b_men      (1'b0),
            .b_wen      (1'b0),
            .b_ren      (1'b0),
            .b_addr     (8'h0),
            .b_din      (32'h0),
            .b_mask     (32'h0),
            .b_dout     (hist_dout_b[m]),
            .bist_en    (bus_en),
            .bist_a_men (bus_a_men),
            .bist_a_wen (bus_a_wen),
            .bist_a_ren (bus_a_ren),
            .bist_a_addr(bus_hr_addr),
            .bist_a_din ({32{bus_hr_data}}),
            .bist_b_men (bus_b_men),
            .bist_b_wen (bus_b_wen),
            .bist_b_ren (bus_b_ren),
            .bist_b_addr(bus_hr_addr),
            .bist_b_din ({32{bus_hr_data}}),
            .bist_mask  ({32{1'b1}})
        );
    end

    // a stuck cell seen through one read port: macro 0 to 8, port b for the history macros
    int         fault_macro = -1;
    bit         fault_port_b;
    int         fault_address;
    int         fault_bit;
    bit         fault_value;
    logic [7:0] sp_read_address;
    logic [7:0] a_read_address;
    logic [7:0] b_read_address;

    always_ff @(posedge clk) begin
        if (bus_en && bus_sp_men && bus_sp_ren) sp_read_address <= 8'(bus_sp_addr);
        if (bus_en && bus_a_men && bus_a_ren) a_read_address <= bus_hr_addr;
        if (bus_en && bus_b_men && bus_b_ren) b_read_address <= bus_hr_addr;
    end

    function automatic logic [63:0] faulty(logic [63:0] data, int macro, bit port_b, logic [7:0] address);
        if (macro == fault_macro && port_b == fault_port_b && int'(address) == fault_address) data[fault_bit] = fault_value;
        return data;
    endfunction

    // functional read registers, loaded every cycle
    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) state_rdata[64*m+:64] <= faulty(sp_dout[m], m, 0, sp_read_address);
        for (int m = 0; m < 4; m++) acc_rdata[64*m+:64] <= faulty(sp_dout[3+m], 3 + m, 0, sp_read_address);
        hist_r_a <= 32'(faulty(64'(hist_dout_a[0]), 7, 0, a_read_address));
        hist_r_b <= 32'(faulty(64'(hist_dout_b[0]), 7, 1, b_read_address));
        hist_l_a <= 32'(faulty(64'(hist_dout_a[1]), 8, 0, a_read_address));
        hist_l_b <= 32'(faulty(64'(hist_dout_b[1]), 8, 1, b_read_address));
    end

    // MEN stays low from one cycle before BIST_EN changes at the macros to one cycle after
    logic bus_en_last;
    logic func_men_last;
    always @(posedge clk) begin
        if (rst_n) begin
            if (bus_en !== bus_en_last) check(!func_men_last && !func_men, "functional MEN high as BIST_EN changed");
            if (bus_en_last !== bus_en_previous) check(!func_men, "functional MEN high one cycle after BIST_EN changed");
            if (bus_sp_men || bus_a_men || bus_b_men) check(bus_en, "BIST operation without BIST_EN");
        end
    end
    logic bus_en_previous;
    always @(posedge clk) begin
        bus_en_previous <= bus_en_last;
        bus_en_last <= bus_en;
        func_men_last <= func_men;
    end

    task automatic run(int macro, bit port_b, bit expect_pass);
        int count = 0;
        fault_macro = macro;
        fault_port_b = port_b;
        fault_address = macro >= 7 ? $urandom_range(0, 255) : $urandom_range(0, 63);
        fault_bit = macro >= 7 ? $urandom_range(0, 31) : $urandom_range(0, 63);
        fault_value = $urandom;
        repeat (20) @(posedge clk);
        #1 start = 1;
        @(posedge clk);
        #1 start = 0;
        while (!done && count < 20000) begin
            @(posedge clk);
            count++;
            #1;
            if (!done) check(running && !pass, "running low or pass high during a run");
        end
        check(done, "BIST did not end");
        check(!running, "running still high at done");
        check(count < 10000, $sformatf("run of %0d cycles", count));
        check(cycles == 16'(count), $sformatf("cycles %0d, measured %0d", cycles, count));
        check(pass == expect_pass, $sformatf("pass %b with fault in macro %0d", pass, macro));
        check(fail == (macro < 0 ? 9'h0 : 9'(1 << macro)), $sformatf("fail mask %b with fault in macro %0d port %s", fail, macro, port_b ? "b" : "a"));
        $display("macro %0d port %s address %0d bit %0d stuck at %0d: pass %b fail %09b in %0d cycles",
                 macro, port_b ? "b" : "a", fault_address, fault_bit, fault_value, pass, fail, cycles);
    endtask

    initial begin
        #50 rst_n = 1;

        run(-1, 0, 1);
        for (int m = 0; m < 9; m++) run(m, 0, 0);
        run(7, 1, 0);
        run(8, 1, 0);
        run(-1, 0, 1);

        if (errors == 0) $display("PASS bist_ctrl (%0d cycles a run)", cycles);
        else $display("FAIL bist_ctrl: %0d errors", errors);
        $finish;
    end

endmodule
