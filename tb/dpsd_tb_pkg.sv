`timescale 1ns/1ps

package dpsd_tb_pkg;

    // receive packet types
    localparam byte unsigned PKT_ASSIGN = 8'h01;
    localparam byte unsigned PKT_DISABLE = 8'h02;
    localparam byte unsigned PKT_ELEVATION = 8'h03;
    localparam byte unsigned PKT_THRESHOLD = 8'h04;
    localparam byte unsigned PKT_COMMON = 8'h05;
    localparam byte unsigned PKT_BIST_START = 8'h06;
    localparam byte unsigned PKT_SOFT_RESET = 8'h07;
    localparam byte unsigned PKT_STATUS_REQUEST = 8'h08;
    localparam byte unsigned PKT_READ_SUMS = 8'h09;

    // report types
    localparam byte unsigned REP_STATUS = 8'h81;
    localparam byte unsigned REP_CHANNEL = 8'h82;
    localparam byte unsigned REP_ALARM = 8'h83;
    localparam byte unsigned REP_BIST = 8'h84;
    localparam byte unsigned REP_REJECT = 8'h85;
    localparam byte unsigned REP_PPS = 8'h86;
    localparam byte unsigned REP_INGEST = 8'h87;
    localparam byte unsigned REP_SUMS = 8'h88;

    // chip sizes that the interface fixes, by the part's lane count
`ifdef DPSD_LANES
    localparam int LANES = `DPSD_LANES;
`else
    localparam int LANES = 3;
`endif
    localparam int CHANNELS = 6 * LANES;
    localparam int BLOCK_SAMPLES = 7 * LANES;
    localparam int BIST_CYCLES = 5126;
    localparam int SOFT_RESET_CYCLES = 64;
    localparam int LOOP_UPDATE_LIMIT = 112;
    localparam int SUM_COUNT = 12;

    // flags of STATUS and CHANNEL
    localparam int STATUS_ALARM = 0;
    localparam int STATUS_BIST_PASS = 1;
    localparam int STATUS_BIST_RUNNING = 2;
    localparam int STATUS_SPARE_E = 3;
    localparam int STATUS_SPARE_N = 4;
    localparam int STATUS_LHCP_PAIRED = 5;
    localparam int STATUS_READ_SUMS = 6;
    localparam int CHANNEL_JUDGED = 0;
    localparam int CHANNEL_SPOOFED = 1;
    localparam int CHANNEL_COMMON = 2;
    localparam int CHANNEL_NOT_TRACKING = 3;

    typedef byte unsigned bytes_t[$];

    // cases of the part, as model/gen_cases.py names their folder
    function automatic string case_folder();
        return CHANNELS == 18 ? "tests/cases" : $sformatf("tests/cases%0d", CHANNELS);
    endfunction

    function automatic int packet_length(byte unsigned kind);
        case (kind)
            PKT_ASSIGN: return 29;
            PKT_DISABLE: return 1;
            PKT_ELEVATION: return 2;
            PKT_THRESHOLD: return 2;
            PKT_COMMON: return 4;
            PKT_BIST_START: return 0;
            PKT_SOFT_RESET: return 1;
            PKT_STATUS_REQUEST: return 0;
            PKT_READ_SUMS: return 1;
            default: return -1;
        endcase
    endfunction

    function automatic int report_length(byte unsigned kind);
        case (kind)
            REP_STATUS: return 22;
            REP_CHANNEL: return 7;
            REP_ALARM: return 4;
            REP_BIST: return 5;
            REP_REJECT: return 2;
            REP_PPS: return 4;
            REP_INGEST: return 4;
            REP_SUMS: return 41;
            default: return -1;
        endcase
    endfunction

    function automatic string report_name(byte unsigned kind);
        case (kind)
            REP_STATUS: return "STATUS";
            REP_CHANNEL: return "CHANNEL";
            REP_ALARM: return "ALARM";
            REP_BIST: return "BIST";
            REP_REJECT: return "REJECT";
            REP_PPS: return "PPS";
            REP_INGEST: return "INGEST";
            REP_SUMS: return "SUMS";
            default: return $sformatf("unknown 0x%02x", kind);
        endcase
    endfunction

    // reports that raise irq when they start
    function automatic bit raises_irq(byte unsigned kind);
        return kind == REP_ALARM || kind == REP_BIST || kind == REP_REJECT || kind == REP_INGEST;
    endfunction

    function automatic string hex(bytes_t data);
        /* verilator no_inline_task */
        string text = "";
        foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
        return text;
    endfunction

    function automatic bytes_t from_hex(string text, output bit ok);
        /* verilator no_inline_task */
        bytes_t data;
        ok = (text.len() % 2) == 0;
        for (int i = 0; i + 1 < text.len(); i += 2) begin
            int value;
            ok &= $sscanf(text.substr(i, i + 1), "%h", value) == 1;
            data.push_back(byte'(value));
        end
        return data;
    endfunction

    // big-endian field of a byte string
    function automatic longint unsigned field(bytes_t data, int first, int width);
        /* verilator no_inline_task */
        longint unsigned value = 0;
        for (int i = 0; i < width; i++) value = (value << 8) | data[first + i];
        return value;
    endfunction

    function automatic void append(ref bytes_t data, input longint unsigned value, input int width);
        /* verilator no_inline_task */
        for (int i = width - 1; i >= 0; i--) data.push_back(byte'(value >> (8 * i)));
    endfunction

    // packets

    function automatic bytes_t assign_packet(int channel, int start_block, int prn, int g1, int g2,
                                             int chip, int fraction, int code_rate,
                                             int carrier_phase, int carrier_rate, int elevation);
        /* verilator no_inline_task */
        bytes_t data = {PKT_ASSIGN};
        append(data, channel, 1);
        append(data, start_block & 24'hffffff, 3);
        append(data, prn & 10'h3ff, 2);
        append(data, g1 & 10'h3ff, 2);
        append(data, g2 & 10'h3ff, 2);
        append(data, chip, 2);
        append(data, fraction & 28'hfffffff, 4);
        append(data, code_rate & 29'h1fffffff, 4);
        append(data, carrier_phase, 4);
        append(data, carrier_rate, 4);
        append(data, elevation, 1);
        return data;
    endfunction

    function automatic bytes_t disable_packet(int channel);
        return {PKT_DISABLE, byte'(channel)};
    endfunction

    function automatic bytes_t elevation_packet(int channel, int elevation);
        return {PKT_ELEVATION, byte'(channel), byte'(elevation)};
    endfunction

    function automatic bytes_t threshold_packet(int bin, int threshold);
        return {PKT_THRESHOLD, byte'(bin), byte'(threshold)};
    endfunction

    function automatic bytes_t common_packet(int ratio_window, int phase_window, int minimum, int snr_multiple);
        return {PKT_COMMON, byte'(ratio_window), byte'(phase_window), byte'(minimum), byte'(snr_multiple & 15)};
    endfunction

    function automatic bytes_t soft_reset_packet(int ports);
        return {PKT_SOFT_RESET, byte'(ports)};
    endfunction

    // one decoded report
    class report;
        byte unsigned kind;
        bytes_t body;
        realtime start;
        realtime stop;
        longint start_cycle;
        bit claimed;

        function string text();
            return $sformatf("%s %s", report_name(kind), hex(body));
        endfunction

        function longint unsigned get(int first, int width);
            return field(body, first, width);
        endfunction
    endclass

    // every report decoded since the start, with those the testbench has taken
    class report_log;
        report items[$];

        function void add(report item);
            items.push_back(item);
        endfunction

        function report take(byte unsigned kind);
            foreach (items[i]) begin
                if (!items[i].claimed && items[i].kind == kind) begin
                    items[i].claimed = 1;
                    return items[i];
                end
            end
            return null;
        endfunction

        function report peek(byte unsigned kind);
            foreach (items[i]) if (!items[i].claimed && items[i].kind == kind) return items[i];
            return null;
        endfunction

        function int count(byte unsigned kind);
            int total = 0;
            foreach (items[i]) total += items[i].kind == kind;
            return total;
        endfunction

        function report first(byte unsigned kind, realtime after);
            foreach (items[i]) if (items[i].kind == kind && items[i].start > after) return items[i];
            return null;
        endfunction

        function bit irq_report_since(realtime at, bit with_alarm = 1);
            foreach (items[i])
                if (raises_irq(items[i].kind) && (with_alarm || items[i].kind != REP_ALARM) && items[i].start > at)
                    return 1;
            return 0;
        endfunction

        function bit any_flag(byte unsigned kind, int flag_byte, int flag);
            foreach (items[i]) if (items[i].kind == kind && items[i].body[flag_byte][flag]) return 1;
            return 0;
        endfunction

        // marks every report not yet taken, and returns their descriptions
        function void unclaimed(string context_text, ref string problems[$]);
            foreach (items[i]) begin
                if (!items[i].claimed) begin
                    problems.push_back($sformatf("%s: unexpected report %s at %t", context_text, items[i].text(),
                                                 items[i].start));
                    items[i].claimed = 1;
                end
            end
        endfunction
    endclass

    // fields of a STATUS report
    class status;
        int block_count;
        longint unsigned enable_mask;
        int flags;
        int dropped_samples;
        int lost_blocks;
        int receive_errors;
        int rejects;
        int sweep_cycles;
        int loop_update_cycles;
        int loop_wait_cycles;
        int bist_cycles;

        function new(report source);
            block_count = int'(source.get(0, 3));
            enable_mask = source.get(3, 4);
            flags = int'(source.get(7, 1));
            dropped_samples = int'(source.get(8, 2));
            lost_blocks = int'(source.get(10, 2));
            receive_errors = int'(source.get(12, 1));
            rejects = int'(source.get(13, 1));
            sweep_cycles = int'(source.get(14, 2));
            loop_update_cycles = int'(source.get(16, 2));
            loop_wait_cycles = int'(source.get(18, 2));
            bist_cycles = int'(source.get(20, 2));
        endfunction

        function string text();
            string counters = $sformatf("dropped %0d lost %0d errors %0d rejects %0d", dropped_samples, lost_blocks,
                                        receive_errors, rejects);
            string cycles = $sformatf("sweep %0d loop %0d wait %0d bist %0d", sweep_cycles, loop_update_cycles,
                                      loop_wait_cycles, bist_cycles);
            return $sformatf("block %0d mask %06x flags %02x %s %s", block_count, enable_mask, flags, counters, cycles);
        endfunction
    endclass

    // fields of a SUMS report, or the model's line for one
    class sums;
        int channel;
        int block_count;
        int epoch_count;
        int value[SUM_COUNT];
        bit extended = 1;

        static function sums decode(report source);
            sums item = new();
            item.channel = source.body[0];
            item.block_count = int'(source.get(1, 3));
            item.epoch_count = source.body[4];
            for (int i = 0; i < SUM_COUNT; i++) begin
                logic [23:0] word = 24'(source.get(5 + 3 * i, 3));
                item.value[i] = int'($signed(word));
                if (word[23:20] != {4{word[19]}}) item.extended = 0;
            end
            return item;
        endfunction

        function bit equals(sums other);
            bit same = channel == other.channel && block_count == other.block_count && epoch_count == other.epoch_count;
            foreach (value[i]) same &= value[i] == other.value[i];
            return same;
        endfunction

        function string text();
            string line = $sformatf("channel %0d block %0d epoch %0d sums", channel, block_count, epoch_count);
            foreach (value[i]) line = {line, $sformatf(" %0d", value[i])};
            return line;
        endfunction
    endclass

endpackage
