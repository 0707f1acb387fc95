`timescale 1ns/1ps

package chip_model_pkg;

    import dpsd_tb_pkg::*;
    import decision_model_pkg::*;
    import test_case_pkg::*;

    // what the testbench expects of the chip from the packets it has sent since rst_n
    class chip_model;
        decision_model decisions = new();
        bit armed[CHANNELS];
        int start_block[CHANNELS];
        int expected_rejects;
        int expected_receive_errors;
        int rejects_due[$];
        int status_due;
        int ingest_due;
        int ingest_optional;
        bit bist_running;
        int bist_cycles;
        int bist_reports_seen;
        int rhcp_resets;
        report bist_reports[$];
        bit alarm_reports[$];
        int last_channel_block;
        string problems[$];

        function void forget();
            decisions.reset();
            armed = '{default: 0};
            expected_rejects = 0;
            expected_receive_errors = 0;
            rejects_due.delete();
            status_due = 0;
            ingest_due = 0;
            ingest_optional = 0;
            bist_running = 0;
            bist_cycles = 0;
            bist_reports_seen = 0;
            rhcp_resets = 0;
            bist_reports.delete();
            alarm_reports.delete();
            last_channel_block = 0;
        endfunction

        function void expect_reject(byte unsigned kind, int channel);
            expected_rejects++;
            rejects_due.push_back({kind, 8'(channel)});
        endfunction

        function void disable_all();
            armed = '{default: 0};
            decisions.clear('1);
        endfunction

        // the chip's response to a packet that ended at the given time
        function void note_packet(bytes_t packet, realtime at);
            byte unsigned kind = packet[0];
            int channel = packet.size() > 1 ? packet[1] : 0;
            if (packet_length(kind) != packet.size() - 1) begin
                expected_receive_errors++;
                return;
            end
            case (kind)
                PKT_ASSIGN: begin
                    if (channel >= CHANNELS || bist_running || armed[channel]) begin
                        expect_reject(kind, channel);
                    end else begin
                        armed[channel] = 1;
                        start_block[channel] = int'(field(packet, 2, 3));
                        decisions.configure(packet, at);
                    end
                end
                PKT_DISABLE: begin
                    if (channel >= CHANNELS || bist_running) begin
                        expect_reject(kind, channel);
                    end else begin
                        armed[channel] = 0;
                        decisions.clear(64'(1) << channel);
                    end
                end
                PKT_ELEVATION: begin
                    if (channel >= CHANNELS) expect_reject(kind, channel);
                    else decisions.configure(packet, at);
                end
                PKT_THRESHOLD, PKT_COMMON: decisions.configure(packet, at);
                PKT_BIST_START: begin
                    if (bist_running) begin
                        expect_reject(kind, 0);
                    end else begin
                        bist_running = 1;
                        disable_all();
                    end
                end
                PKT_SOFT_RESET: begin
                    if (bist_running) begin
                        expect_reject(kind, 0);
                    end else if (packet[1][0]) begin
                        disable_all();
                        ingest_due++;
                        rhcp_resets++;
                    end else if (packet[1][1]) begin
                        ingest_optional++;
                    end
                end
                PKT_STATUS_REQUEST: status_due++;
                default: ;
            endcase
        endfunction

        function void channel_report(report item, test_case active, int block_now);
            string problem;
            int block = int'(item.get(4, 3));
            if (active != null) begin
                problem = active.check(item);
                if (problem != "") problems.push_back(problem);
            end
            problem = decisions.check(item);
            if (problem != "") problems.push_back({problem, ": ", item.text()});
            if (block < last_channel_block)
                problems.push_back($sformatf("CHANNEL report block count %0d after %0d: %s", block, last_channel_block,
                                             item.text()));
            if (block > block_now + 2)
                problems.push_back($sformatf("CHANNEL report block count %0d ahead of the samples (block %0d)", block,
                                             block_now));
            last_channel_block = block;
        endfunction

        function void bist_report(report item);
            bist_reports.push_back(item);
            bist_reports_seen++;
            bist_running = 0;
            check_bist(item);
        endfunction

        function void check_bist(report item);
            if (item.body[0] != 8'h01 || item.get(1, 2) != 0)
                problems.push_back($sformatf("BIST failed: %s", item.text()));
            bist_cycles = int'(item.get(3, 2));
            if (bist_cycles != BIST_CYCLES)
                problems.push_back($sformatf("BIST cycles %0d, a run takes %0d", bist_cycles, BIST_CYCLES));
        endfunction

        // The mask may differ only for a channel whose start block is next to the block count.
        function void check_status(status result, string context_text, int samples, bit alarm, bit bist_status,
                                   bit spare_e, bit spare_n);
            int block = samples / BLOCK_SAMPLES;
            longint unsigned mask_low = 0;
            longint unsigned mask_high = 0;
            string where = {context_text, ": STATUS ", result.text()};
            if (result.block_count < block - 2 - rhcp_resets || result.block_count > block + 1)
                problems.push_back($sformatf("%s: block count, %0d samples taken since reset", where, samples));
            for (int ch = 0; ch < CHANNELS; ch++) begin
                if (armed[ch] && start_block[ch] < result.block_count - 1) mask_low[ch] = 1;
                if (armed[ch] && start_block[ch] <= result.block_count + 1) mask_high[ch] = 1;
            end
            if ((result.enable_mask & ~mask_high) != 0 || (mask_low & ~result.enable_mask) != 0)
                problems.push_back($sformatf("%s: enable mask, expected %06x", where, mask_low));
            if (result.flags[STATUS_ALARM] != alarm || result.flags[STATUS_BIST_PASS] != bist_status
                || result.flags[STATUS_BIST_RUNNING] != bist_running || result.flags[STATUS_SPARE_E] != spare_e
                || result.flags[STATUS_SPARE_N] != spare_n || result.flags[7:6] != 0)
                problems.push_back($sformatf("%s: flags, pins alarm %b bist_status %b spare_e %b spare_n %b, BIST running %0d",
                                             where, alarm, bist_status, spare_e, spare_n, bist_running));
            if (expected_receive_errors >= 0
                && result.receive_errors != (expected_receive_errors > 255 ? 255 : expected_receive_errors))
                problems.push_back($sformatf("%s: receive errors, expected %0d", where, expected_receive_errors));
            if (result.rejects != (expected_rejects > 255 ? 255 : expected_rejects))
                problems.push_back($sformatf("%s: rejects, expected %0d", where, expected_rejects));
            // the count of a run in progress is not fixed by the interface
            if (!bist_running && result.bist_cycles != (bist_reports_seen > 0 ? BIST_CYCLES : 0))
                problems.push_back($sformatf("%s: BIST cycles after %0d runs", where, bist_reports_seen));
            if (result.loop_update_cycles > LOOP_UPDATE_LIMIT)
                problems.push_back($sformatf("%s: loop update cycles above %0d", where, LOOP_UPDATE_LIMIT));
        endfunction

        // a chip just out of reset
        function void check_fresh(status result, string context_text);
            if (result == null) return;
            if (result.lost_blocks != 0 || result.dropped_samples > 2 || result.loop_update_cycles != 0
                || result.loop_wait_cycles != 0 || result.enable_mask != 0)
                problems.push_back($sformatf("%s: STATUS %s after reset", context_text, result.text()));
        endfunction

        function bit alarm_reports_match();
            if (alarm_reports.size() != decisions.alarm_changes.size()) return 0;
            foreach (alarm_reports[i]) if (alarm_reports[i] != decisions.alarm_changes[i]) return 0;
            return 1;
        endfunction
    endclass

endpackage
