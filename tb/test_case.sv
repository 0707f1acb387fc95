`timescale 1ns/1ps

package test_case_pkg;

    import dpsd_tb_pkg::*;

    typedef struct packed {
        int channel;
        int ratio;
        int phase;
        int flags;
    } judgement_t;

    class host_line;
        int index;
        bytes_t packet;
    endclass

    class test_case;
        string name;
        string folder;
        string problems[$];

        int end_count = -1;
        int tolerance_ratio;
        int tolerance_phase;
        int alarm_final = -1;
        int alarm_ever = -1;
        int first_decision = -1;
        judgement_t expected[$];
        int counts[CHANNELS];
        int taken[CHANNELS];
        int reports;
        sums expected_sums[$];
        int sums_taken;

        host_line packets[$];
        logic [15:0] samples[$];

        function new(string case_name);
            name = case_name;
            folder = {case_folder(), "/", case_name};
        endfunction

        static function bit comment(string line);
            return line.len() == 0 || line[0] == "#" || line[0] == "/" || line[0] == "\n" || line[0] == "\r";
        endfunction

        function bit load();
            read_expect();
            read_host();
            read_samples();
            if (end_count < 0) problems.push_back($sformatf("%s/expect.txt gives no END", folder));
            else if (samples.size() != end_count)
                problems.push_back($sformatf("%s/samples.hex has %0d lines, END is %0d", folder, samples.size(), end_count));
            return problems.size() == 0;
        endfunction

        function int open(string file);
            int handle = $fopen({folder, "/", file}, "r");
            if (handle == 0) problems.push_back($sformatf("cannot read %s/%s", folder, file));
            return handle;
        endfunction

        function void read_expect();
            int handle = open("expect.txt");
            string line;
            string keyword;
            if (handle == 0) return;
            while ($fgets(line, handle) > 0) begin
                int ch, ratio, phase, flags, value;
                if (comment(line) || $sscanf(line, "%s", keyword) != 1) continue;
                case (keyword)
                    "END": void'($sscanf(line, "END %d", end_count));
                    "CHANNEL": begin
                        if ($sscanf(line, "CHANNEL %d %d %d %d", ch, ratio, phase, flags) != 4 || ch < 0 || ch >= CHANNELS)
                            problems.push_back({"bad line in expect.txt: ", line});
                        else begin
                            expected.push_back('{ch, ratio, phase, flags});
                            counts[ch]++;
                        end
                    end
                    "SUMS": read_sums(line);
                    "TOLERANCE": void'($sscanf(line, "TOLERANCE %d %d", tolerance_ratio, tolerance_phase));
                    "ALARM_FINAL": void'($sscanf(line, "ALARM_FINAL %d", alarm_final));
                    "ALARM_EVER": void'($sscanf(line, "ALARM_EVER %d", alarm_ever));
                    "FIRST_DECISION": void'($sscanf(line, "FIRST_DECISION %d", first_decision));
                    default: problems.push_back({"unknown line in expect.txt: ", line});
                endcase
            end
            $fclose(handle);
        endfunction

        function void read_sums(string line);
            sums item = new();
            int values[SUM_COUNT];
            int fields = $sscanf(line, "SUMS %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", item.channel,
                                 item.block_count, item.epoch_count, values[0], values[1], values[2], values[3],
                                 values[4], values[5], values[6], values[7], values[8], values[9], values[10],
                                 values[11]);
            if (fields != 3 + SUM_COUNT || item.channel < 0 || item.channel >= CHANNELS) begin
                problems.push_back({"bad line in expect.txt: ", line});
                return;
            end
            item.value = values;
            expected_sums.push_back(item);
        endfunction

        function void read_host();
            int handle = open("host.txt");
            string line;
            if (handle == 0) return;
            while ($fgets(line, handle) > 0) begin
                host_line item;
                string text;
                bit ok;
                if (comment(line)) continue;
                item = new();
                if ($sscanf(line, "%d %s", item.index, text) != 2) begin
                    problems.push_back({"bad line in host.txt: ", line});
                    continue;
                end
                item.packet = from_hex(text, ok);
                if (!ok || item.packet.size() == 0) problems.push_back({"bad packet in host.txt: ", line});
                else packets.push_back(item);
            end
            $fclose(handle);
        endfunction

        function void read_samples();
            int handle = open("samples.hex");
            string line;
            if (handle == 0) return;
            while ($fgets(line, handle) > 0) begin
                logic [15:0] value;
                if (comment(line)) continue;
                if ($sscanf(line, "%h", value) != 1) problems.push_back({"bad line in samples.hex: ", line});
                else samples.push_back(value);
            end
            $fclose(handle);
        endfunction

        function string check(report item);
            int ch = item.body[0];
            int ratio = int'($signed(item.body[1]));
            int phase = item.body[2];
            int flags = item.body[3];
            int number = reports++;
            int k;
            judgement_t want;
            int phase_error;
            if (ch >= CHANNELS) return $sformatf("%s report %0d: CHANNEL report for channel %0d", name, number, ch);
            k = taken[ch]++;
            if (k >= counts[ch])
                return $sformatf("%s report %0d: channel %0d judgement %0d not in the model: lr %0d ph %0d flags %0d",
                                 name, number, ch, k, ratio, phase, flags);
            want = find(ch, k);
            phase_error = (phase - want.phase) & 255;
            if (phase_error > 128) phase_error = 256 - phase_error;
            if (flags != want.flags || ratio - want.ratio > tolerance_ratio || want.ratio - ratio > tolerance_ratio
                || phase_error > tolerance_phase)
                return $sformatf("%s report %0d: channel %0d judgement %0d: expected lr %0d ph %0d flags %0d, got lr %0d ph %0d flags %0d",
                                 name, number, ch, k, want.ratio, want.phase, want.flags, ratio, phase, flags);
            return "";
        endfunction

        // SUMS reports come in the order of their READ_SUMS packets
        function string check_sums(sums got);
            sums want;
            int number = sums_taken++;
            if (number >= expected_sums.size())
                return $sformatf("%s: SUMS report %0d not in the model: %s", name, number, got.text());
            want = expected_sums[number];
            if (!got.equals(want))
                return $sformatf("%s: SUMS report %0d: expected %s, got %s", name, number, want.text(), got.text());
            return "";
        endfunction

        function void missing(ref string lines[$]);
            for (int i = sums_taken; i < expected_sums.size(); i++)
                lines.push_back($sformatf("%s: no SUMS report %0d, expected %s", name, i, expected_sums[i].text()));
            for (int ch = 0; ch < CHANNELS; ch++) begin
                if (taken[ch] < counts[ch]) begin
                    judgement_t want;
                    want = find(ch, taken[ch]);
                    lines.push_back($sformatf("%s: channel %0d gave %0d of %0d judgements, next expected lr %0d ph %0d flags %0d",
                                              name, ch, taken[ch], counts[ch], want.ratio, want.phase, want.flags));
                end
            end
        endfunction

        // the k-th judgement listed for a channel
        function judgement_t find(int ch, int k);
            foreach (expected[i]) begin
                if (expected[i].channel == ch) begin
                    if (k == 0) return expected[i];
                    k--;
                end
            end
            return '0;
        endfunction
    endclass

endpackage
