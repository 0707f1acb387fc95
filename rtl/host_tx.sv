module host_tx
    import dpsd_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     clk_div4,
    input  logic [BLOCK_COUNT_W-1:0] block_count,
    input  logic                     status_req,
    input  logic [31:0]              status_enable,
    input  logic [7:0]               status_flags,
    input  logic [15:0]              status_dropped,
    input  logic [15:0]              status_lost,
    input  logic [7:0]               status_rx_errors,
    input  logic [7:0]               status_rejects,
    input  logic [15:0]              status_sweep,
    input  logic [15:0]              status_loop_update,
    input  logic [15:0]              status_loop_wait,
    input  logic [15:0]              status_bist_cycles,
    input  logic                     chan_valid,
    output logic                     chan_ready,
    input  logic [CH_W-1:0]          chan_ch,
    input  logic [7:0]               chan_lr,
    input  logic [7:0]               chan_ph,
    input  logic [3:0]               chan_flags,
    input  logic                     alarm_valid,
    output logic                     alarm_ready,
    input  logic                     alarm_level,
    input  logic                     bist_valid,
    output logic                     bist_ready,
    input  logic                     bist_pass,
    input  logic [8:0]               bist_fail,
    input  logic [15:0]              bist_cycles,
    input  logic                     reject_valid,
    output logic                     reject_ready,
    input  logic [7:0]               reject_type,
    input  logic [7:0]               reject_ch,
    input  logic                     pps_valid,
    output logic                     pps_ready,
    input  logic [BLOCK_COUNT_W-1:0] pps_block,
    input  logic [7:0]               pps_cycle,
    input  logic                     ingest_valid,
    output logic                     ingest_ready,
    input  logic [1:0]               ingest_ports,
    input  logic                     sums_valid,
    output logic                     sums_sent,
    input  logic [CH_W-1:0]          sums_ch,
    input  logic [BLOCK_COUNT_W-1:0] sums_block,
    input  logic [7:0]               sums_epoch,
    input  logic [12*ACC_W-1:0]      sums_values,
    input  logic                     alarm_in,
    input  logic                     bist_status_in,
    output logic [3:0]               tx_d,
    output logic                     tx_frame,
    output logic                     alarm_pin,
    output logic                     irq_pin,
    output logic                     bist_status_pin,
    input  logic                     scan_en
);

    // Report kinds in order of priority, lowest index first. The kinds that the chip raises from its own
    // events rank above those that a host packet can make due, so no packet flood holds back a CHANNEL report.
    localparam int BIST = 0;
    localparam int ALARM = 1;
    localparam int CHANNEL = 2;
    localparam int PPS = 3;
    localparam int REJECT = 4;
    localparam int INGEST = 5;
    localparam int STATUS = 6;
    localparam int SUMS = 7;
    localparam int KINDS = 8;

    localparam int REPORT_BITS = 8 * 42;
    localparam int STATUS_BITS = 8 * 22;
    localparam int SUM_BITS = 24;

    // queue entries
    logic [KINDS-1:0]         pending;
    logic [KINDS-1:0]         take;
    logic [KINDS-1:0]         sent;
    logic [KINDS-1:0]         grant;
    logic [CH_W-1:0]          channel_ch;
    logic [7:0]               channel_lr;
    logic [7:0]               channel_ph;
    logic [3:0]               channel_flags;
    logic [BLOCK_COUNT_W-1:0] channel_block;
    logic                     alarm_report_level;
    logic [BLOCK_COUNT_W-1:0] alarm_block;
    logic                     bist_report_pass;
    logic [8:0]               bist_report_fail;
    logic [15:0]              bist_report_cycles;
    logic [7:0]               reject_report_type;
    logic [7:0]          reject_report_ch;
    logic [BLOCK_COUNT_W-1:0] pps_report_block;
    logic [7:0]               pps_report_cycle;
    logic [1:0]               ingest_report_ports;
    logic [BLOCK_COUNT_W-1:0] ingest_block;
    logic [12*SUM_BITS-1:0]   sums_fields;
    logic [STATUS_BITS-1:0]   status_fields;
    logic                     status_locked;
    logic                     status_again;
    logic                     status_renew;
    logic                     report_enable;
    logic                     report_clock;

    // hand-over between clk and clk_div4
    logic                     beat;
    logic                     beat_seen;
    logic                     handover;
    logic                     active;
    logic [KINDS-1:0]         kind;
    logic                     request;
    logic                     ack;
    logic                     finished;
    logic                     irq_clear;
    logic                     clear_wait;
    logic                     clear_seen;
    logic                     alarm_hold;
    logic                     bist_hold;

    // serializer
    logic [REPORT_BITS-1:0]   report;
    logic [511:0]             report_padded;
    logic [6:0]               report_nibbles;
    logic [6:0]               index;
    logic [3:0]               nibble;
    logic                     start;
    logic                     more;

    // Every clk_div4 edge falls on a clk edge. Core registers read on clk_div4 change only at the
    // clk edge after a clk_div4 edge (handover), so they are steady at the next clk_div4 edge in
    // silicon and in a zero-delay simulation alike.
    assign handover = beat ^ beat_seen;

    // queue; the SUMS entry is the capture in sums_read, which holds it until the report has left
    assign status_locked = active & kind[STATUS];
    assign finished = active & (request == ack);
    assign sent = (handover && finished) ? kind : '0;
    assign status_renew = sent[STATUS] & status_again;
    assign sums_sent = sent[SUMS];

    assign take[BIST] = bist_valid & ~pending[BIST];
    assign take[ALARM] = alarm_valid & ~pending[ALARM];
    assign take[REJECT] = reject_valid & ~pending[REJECT];
    assign take[INGEST] = ingest_valid & ~pending[INGEST];
    assign take[PPS] = pps_valid & ~pending[PPS];
    assign take[STATUS] = (status_req & ~status_locked) | status_renew;
    assign take[CHANNEL] = chan_valid & ~pending[CHANNEL];
    assign take[SUMS] = sums_valid & ~pending[SUMS];

    // The STATUS terms are status_req and status_again, which cover take[STATUS] without reading kind,
    // a register behind this gate.
    assign report_enable = take[BIST] | take[ALARM] | take[REJECT] | take[INGEST] | take[PPS] | take[CHANNEL]
                           | status_req | status_again | (handover & ~active & (pending != '0));

    icg u_gate_report (
        .clk        (clk),
        .enable     (report_enable),
        .test_enable(scan_en),
        .gclk       (report_clock)
    );

    assign bist_ready = ~pending[BIST];
    assign alarm_ready = ~pending[ALARM];
    assign reject_ready = ~pending[REJECT];
    assign ingest_ready = ~pending[INGEST];
    assign pps_ready = ~pending[PPS];
    assign chan_ready = ~pending[CHANNEL];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            status_again <= 1'b0;
        end else begin
            pending <= (pending & ~sent) | take;
            // a request while STATUS is on the link is served by one more STATUS after it
            status_again <= (status_again & ~status_renew) | (status_req & status_locked & ~status_renew);
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            bist_report_pass <= 1'b0;
            bist_report_fail <= '0;
            bist_report_cycles <= '0;
        end else if (take[BIST]) begin
            bist_report_pass <= bist_pass;
            bist_report_fail <= bist_fail;
            bist_report_cycles <= bist_cycles;
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            alarm_report_level <= 1'b0;
            alarm_block <= '0;
        end else if (take[ALARM]) begin
            alarm_report_level <= alarm_level;
            alarm_block <= block_count;
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            reject_report_type <= '0;
            reject_report_ch <= '0;
        end else if (take[REJECT]) begin
            reject_report_type <= reject_type;
            reject_report_ch <= reject_ch;
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            ingest_report_ports <= '0;
            ingest_block <= '0;
        end else if (take[INGEST]) begin
            ingest_report_ports <= ingest_ports;
            ingest_block <= block_count;
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            pps_report_block <= '0;
            pps_report_cycle <= '0;
        end else if (take[PPS]) begin
            pps_report_block <= pps_block;
            pps_report_cycle <= pps_cycle;
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            status_fields <= '0;
        end else if (take[STATUS]) begin
            status_fields <= {block_count, status_enable, status_flags, status_dropped, status_lost,
                              status_rx_errors, status_rejects, status_sweep, status_loop_update,
                              status_loop_wait, status_bist_cycles};
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            channel_ch <= '0;
            channel_lr <= '0;
            channel_ph <= '0;
            channel_flags <= '0;
            channel_block <= '0;
        end else if (take[CHANNEL]) begin
            channel_ch <= chan_ch;
            channel_lr <= chan_lr;
            channel_ph <= chan_ph;
            channel_flags <= chan_flags;
            channel_block <= block_count;
        end
    end

    // hand-over, core side
    assign grant = pending & (~pending + 1'b1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_seen <= 1'b0;
            active <= 1'b0;
            request <= 1'b0;
            irq_clear <= 1'b0;
            alarm_hold <= 1'b0;
            bist_hold <= 1'b0;
        end else begin
            beat_seen <= beat;
            if (handover) begin
                alarm_hold <= alarm_in;
                bist_hold <= bist_status_in;
                if (clear_wait) begin
                    irq_clear <= ~irq_clear;
                end
                if (finished) begin
                    active <= 1'b0;
                end else if (!active && pending != '0) begin
                    active <= 1'b1;
                    request <= ~request;
                end
            end
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            kind <= '0;
        end else if (handover) begin
            if (!finished && !active && pending != '0) begin
                kind <= grant;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_wait <= 1'b0;
        end else begin
            clear_wait <= status_req | (clear_wait & ~handover);
        end
    end

    // sums sign-extended to three bytes, RHCP early I first
    for (genvar k = 0; k < 12; k++) begin : g_sums
        assign sums_fields[SUM_BITS*(11-k) +: SUM_BITS] = {{(SUM_BITS - ACC_W){sums_values[ACC_W*k+ACC_W-1]}},
                                                           sums_values[ACC_W*k +: ACC_W]};
    end

    // report of the granted kind, type byte in the top bits
    always_comb begin
        report = '0;
        report_nibbles = '0;
        if (kind[BIST]) begin
            report |= {8'h84, 7'b0, bist_report_pass, 7'b0, bist_report_fail, bist_report_cycles,
                       (REPORT_BITS - 48)'(0)};
            report_nibbles |= 7'd12;
        end
        if (kind[ALARM]) begin
            report |= {8'h83, 7'b0, alarm_report_level, alarm_block, (REPORT_BITS - 40)'(0)};
            report_nibbles |= 7'd10;
        end
        if (kind[REJECT]) begin
            report |= {8'h85, reject_report_type, reject_report_ch, (REPORT_BITS - 24)'(0)};
            report_nibbles |= 7'd6;
        end
        if (kind[INGEST]) begin
            report |= {8'h87, 6'b0, ingest_report_ports, ingest_block, (REPORT_BITS - 40)'(0)};
            report_nibbles |= 7'd10;
        end
        if (kind[PPS]) begin
            report |= {8'h86, pps_report_block, pps_report_cycle, (REPORT_BITS - 40)'(0)};
            report_nibbles |= 7'd10;
        end
        if (kind[STATUS]) begin
            report |= {8'h81, status_fields, (REPORT_BITS - 8 - STATUS_BITS)'(0)};
            report_nibbles |= 7'd46;
        end
        if (kind[CHANNEL]) begin
            report |= {8'h82, (8 - CH_W)'(0), channel_ch, channel_lr, channel_ph, 4'b0, channel_flags,
                       channel_block, (REPORT_BITS - 64)'(0)};
            report_nibbles |= 7'd16;
        end
        if (kind[SUMS]) begin
            report |= {8'h88, (8 - CH_W)'(0), sums_ch, sums_block, sums_epoch, sums_fields};
            report_nibbles |= 7'd84;
        end
    end

    assign report_padded = {report, (512 - REPORT_BITS)'(0)};
    assign nibble = report_padded[511 - 4 * index -: 4];

    // serializer and pin registers; the hand-over back and forth keeps the frame low for two cycles
    assign start = ~tx_frame & (request ^ ack);
    assign more = tx_frame & (index != report_nibbles);

    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            beat <= 1'b0;
            index <= '0;
            tx_d <= '0;
            tx_frame <= 1'b0;
            ack <= 1'b0;
        end else begin
            beat <= ~beat;
            if (start || more) begin
                tx_frame <= 1'b1;
                tx_d <= nibble;
                index <= index + 1'b1;
            end else if (tx_frame) begin
                tx_frame <= 1'b0;
                tx_d <= '0;
                index <= '0;
                ack <= ~ack;
            end
        end
    end

    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            clear_seen <= 1'b0;
            irq_pin <= 1'b0;
            alarm_pin <= 1'b0;
            bist_status_pin <= 1'b0;
        end else begin
            clear_seen <= irq_clear;
            alarm_pin <= alarm_hold;
            bist_status_pin <= bist_hold;
            if (start && (kind[BIST] || kind[ALARM] || kind[REJECT] || kind[INGEST])) begin
                irq_pin <= 1'b1;
            end else if (irq_clear != clear_seen) begin
                irq_pin <= 1'b0;
            end
        end
    end

endmodule
