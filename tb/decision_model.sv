`timescale 1ns/1ps

package decision_model_pkg;

    import dpsd_tb_pkg::*;

    // a packet's setting is taken to act somewhere in this time after the packet ends
    localparam realtime SETTLE = 2000.0;

    class settings;
        int threshold[8];
        int elevation[CHANNELS];
        int ratio_window = 8;
        int phase_window = 8;
        int minimum = 4;
        realtime from;

        function settings copy();
            settings item = new();
            item.threshold = threshold;
            item.elevation = elevation;
            item.ratio_window = ratio_window;
            item.phase_window = phase_window;
            item.minimum = minimum;
            return item;
        endfunction
    endclass

    class decision_model;
        settings history[$];

        // decisions held by the test engine
        bit judged[CHANNELS];
        int ratio[CHANNELS];
        int phase[CHANNELS];
        bit flagged[CHANNELS];
        bit enabled[CHANNELS];

        bit alarm;
        bit alarm_changes[$];
        int judgements;
        int channels_judged[CHANNELS];
        realtime last_report_start;

        function new();
            settings first = new();
            first.from = 0;
            history.push_back(first);
        endfunction

        function void reset();
            settings first = new();
            first.from = 0;
            history.delete();
            history.push_back(first);
            judged = '{default: 0};
            flagged = '{default: 0};
            enabled = '{default: 0};
            alarm = 0;
            alarm_changes.delete();
            last_report_start = 0;
        endfunction

        // setting changes from a packet that ended at the given time
        function void configure(bytes_t packet, realtime at);
            settings item = history[$].copy();
            item.from = at;
            case (packet[0])
                PKT_ASSIGN: begin
                    if (packet[1] >= CHANNELS) return;
                    item.elevation[packet[1]] = packet[29];
                    enabled[packet[1]] = 1;
                end
                PKT_ELEVATION: begin
                    if (packet[1] >= CHANNELS) return;
                    item.elevation[packet[1]] = packet[2];
                end
                PKT_THRESHOLD: begin
                    if (packet[1] > 7) return;
                    item.threshold[packet[1]] = int'($signed(packet[2]));
                end
                PKT_COMMON: begin
                    item.ratio_window = packet[1];
                    item.phase_window = packet[2];
                    item.minimum = packet[3];
                end
                default: return;
            endcase
            history.push_back(item);
        endfunction

        // a disable clears the decision of every channel in the mask
        function void clear(longint unsigned mask);
            for (int ch = 0; ch < CHANNELS; ch++) begin
                if (mask[ch]) begin
                    judged[ch] = 0;
                    flagged[ch] = 0;
                    enabled[ch] = 0;
                end
            end
            update_alarm();
        endfunction

        function void update_alarm();
            bit level = 0;
            for (int ch = 0; ch < CHANNELS; ch++) level |= judged[ch] && flagged[ch];
            if (level != alarm) alarm_changes.push_back(level);
            alarm = level;
        endfunction

        static function int phase_distance(int a, int b);
            int difference = (a - b) & 255;
            if (difference >= 128) difference = 256 - difference;
            return difference;
        endfunction

        // The judgement lies between the start of the previous CHANNEL report, when the test
        // engine's held report was taken, and the start of this one. Any setting in force in
        // that window is accepted.
        function string check(report item);
            int ch = item.body[0];
            int lr = int'($signed(item.body[1]));
            int ph = item.body[2];
            int flags = item.body[3];
            bit spoofed = flags[CHANNEL_SPOOFED];
            bit common = flags[CHANNEL_COMMON];
            string problem = "";
            realtime window_start = last_report_start;
            last_report_start = item.start;
            if (ch >= CHANNELS) return $sformatf("CHANNEL report for channel %0d", ch);
            if (flags[7:4] != 0) return "CHANNEL report with reserved flag bits set";
            if (flags[CHANNEL_NOT_TRACKING]) begin
                if (flags[2:0] != 0 || lr != 0 || ph != 0)
                    problem = "not-tracking CHANNEL report with a ratio, a phase or judged, spoofed or common set";
                judged[ch] = 0;
                flagged[ch] = 0;
                update_alarm();
                return problem;
            end
            if (!flags[CHANNEL_JUDGED]) return "CHANNEL report with neither judged nor not-tracking set";
            judgements++;
            channels_judged[ch]++;
            if (enabled[ch]) begin
                bit spoofed_ok = 0;
                bit common_ok = 0;
                foreach (history[i]) begin
                    bit in_window;
                    in_window = (i == history.size() - 1 || history[i + 1].from + SETTLE > window_start)
                                && history[i].from <= item.start;
                    if (in_window) begin
                        int bin;
                        int count;
                        bin = history[i].elevation[ch] / 12;
                        count = 0;
                        if (bin > 7) bin = 7;
                        spoofed_ok |= spoofed == (lr > history[i].threshold[bin]);
                        for (int other = 0; other < CHANNELS; other++) begin
                            int other_ratio;
                            int other_phase;
                            other_ratio = other == ch ? lr : ratio[other];
                            other_phase = other == ch ? ph : phase[other];
                            if (other == ch || judged[other]) begin
                                if ((other_ratio - lr <= history[i].ratio_window)
                                    && (lr - other_ratio <= history[i].ratio_window)
                                    && phase_distance(other_phase, ph) <= history[i].phase_window)
                                    count++;
                            end
                        end
                        common_ok |= common == (count >= history[i].minimum);
                    end
                end
                if (!spoofed_ok)
                    problem = $sformatf("channel %0d spoofed flag %0d with ratio %0d against its threshold",
                                        ch, spoofed, lr);
                else if (!common_ok)
                    problem = $sformatf("channel %0d common flag %0d does not follow the common-mode test", ch, common);
                judged[ch] = 1;
                ratio[ch] = lr;
                phase[ch] = ph;
                flagged[ch] = spoofed || common;
                update_alarm();
            end
            return problem;
        endfunction

        function int channels_with_judgement();
            int count = 0;
            foreach (channels_judged[ch]) if (channels_judged[ch] > 0) count++;
            return count;
        endfunction
    endclass

endpackage
