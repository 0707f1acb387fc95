`timescale 1ns/1ps

package chip_model_pkg;

    import dpsd_tb_pkg::*;
    import decision_model_pkg::*;
    import test_case_pkg::*;

    typedef struct {
        int code;
        realtime at;
    } reject_t;

    // what the testbench expects of the chip from the packets it has sent since rst_n
    class chip_model;
        decision_model decisions = new();
        bit armed[CHANNELS];
        int start_block[CHANNELS];
        int expected_rejects;
        int expected_receive_errors;
        reject_t rejects_due[$];
        realtime reject_report_stop = -1.0;
        int status_due;
        int ingest_due;
        int ingest_optional;
        realtime ingest_due_at = -1.0;
        bit bist_running;
        int bist_cycles;
        int bist_reports_seen;
        int rhcp_resets;
        report bist_reports[$];
        bit alarm_reports[$];
        int last_channel_block;
        int sums_channel = -1;
        int sums_changes;
        realtime sums_changed_at;
        int sums_flag_checks[2];
        int spare_e_checks[2];
        string problems[$];

        function void forget();
            decisions.reset();
            armed = '{default: 0};
            expected_rejects = 0;
            expected_receive_errors = 0;
            rejects_due.delete();
            reject_report_stop = -1.0;
            status_due = 0;
            ingest_due = 0;
            ingest_optional = 0;
            ingest_due_at = -1.0;
            bist_running = 0;
            bist_cycles = 0;
            bist_reports_seen = 0;
            rhcp_resets = 0;
            bist_reports.delete();
            alarm_reports.delete();
            last_channel_block = 0;
            set_sums(-1);
        endfunction

        function void expect_reject(byte unsigned kind, int channel, realtime at);
            expected_rejects++;
            rejects_due.push_back('{{kind, 8'(channel)}, at});
        endfunction

        // The entry is free for a reject whose packet ended after the last REJECT report ended,
        // because the entry frees as its report leaves and execution follows the end of the packet.
        function bit reject_needs_report(realtime at);
            return reject_report_stop < 0.0 || at > reject_report_stop;
        endfunction

        function void set_sums(int channel);
            if (channel == sums_channel) return;
            sums_channel = channel;
            sums_changes++;
            sums_changed_at = $realtime;
        endfunction

        // A cancelling packet disables the armed channel, so a later capture of it needs a new
        // ASSIGN and a full epoch. The model's next capture is therefore this one, already taken
        // and still to be reported, when it is of the same channel and near the current block.
        function void cancel_sums(test_case active, int block);
            sums want;
            if (sums_channel < 0) return;
            if (active != null && active.sums_taken < active.expected_sums.size()) begin
                want = active.expected_sums[active.sums_taken];
                if (want.channel == sums_channel && want.block_count < block + 24) return;
            end
            set_sums(-1);
        endfunction

        function void disable_all(test_case active, int block);
            armed = '{default: 0};
            decisions.clear('1);
            cancel_sums(active, block);
        endfunction

        // The frame of the start block runs once that block is complete, so a channel is
        // enabled from the block after it.
        function bit enabled(int channel, int block);
            return armed[channel] && block > start_block[channel];
        endfunction

        // the chip's response to a packet that ended at the given time, in the given block
        function void note_packet(bytes_t packet, realtime at, int block, test_case active);
            byte unsigned kind = packet[0];
            int channel = packet.size() > 1 ? packet[1] : 0;
            if (packet_length(kind) != packet.size() - 1) begin
                expected_receive_errors++;
                return;
            end
            case (kind)
                PKT_ASSIGN: begin
                    if (channel >= CHANNELS || bist_running || armed[channel]) begin
                        expect_reject(kind, channel, at);
                    end else begin
                        armed[channel] = 1;
                        start_block[channel] = int'(field(packet, 2, 3));
                        decisions.configure(packet, at);
                    end
                end
                PKT_DISABLE: begin
                    if (channel >= CHANNELS || bist_running) begin
                        expect_reject(kind, channel, at);
                    end else begin
                        armed[channel] = 0;
                        decisions.clear(64'(1) << channel);
                        if (channel == sums_channel) cancel_sums(active, block);
                    end
                end
                PKT_ELEVATION: begin
                    if (channel >= CHANNELS) expect_reject(kind, channel, at);
                    else decisions.configure(packet, at);
                end
                PKT_THRESHOLD, PKT_COMMON: decisions.configure(packet, at);
                PKT_BIST_START: begin
                    if (bist_running) begin
                        expect_reject(kind, 0, at);
                    end else begin
                        bist_running = 1;
                        disable_all(active, block);
                    end
                end
                PKT_SOFT_RESET: begin
                    if (bist_running) begin
                        expect_reject(kind, 0, at);
                    end else if (packet[1][0]) begin
                        disable_all(active, block);
                        rhcp_resets++;
                        // A reset may find the INGEST entry still holding the report of the one before,
                        // and then sends none of its own. That report leaves within 5 us.
                        if (ingest_due_at < 0.0 || at > ingest_due_at + 5000.0) begin
                            ingest_due++;
                            ingest_due_at = at;
                        end else begin
                            ingest_optional++;
                        end
                    end else if (packet[1][1]) begin
                        ingest_optional++;
                    end
                end
                PKT_STATUS_REQUEST: status_due++;
                PKT_READ_SUMS: begin
                    if (channel >= CHANNELS || bist_running || sums_channel >= 0 || !enabled(channel, block))
                        expect_reject(kind, channel, at);
                    else
                        set_sums(channel);
                end
                default: ;
            endcase
        endfunction

        // A capture that the model places in some block has been reported 24 blocks later, the
        // model's latest time for the report to leave. Past that it is given up, so that later
        // READ_SUMS packets are judged on their own.
        function void sums_overdue(test_case active, int block);
            sums want;
            if (sums_channel < 0 || active == null || active.sums_taken >= active.expected_sums.size()) return;
            want = active.expected_sums[active.sums_taken];
            if (block <= want.block_count + 24) return;
            problems.push_back($sformatf("%s: no SUMS report by block %0d for READ_SUMS of channel %0d, expected %s",
                                         active.name, block, sums_channel, want.text()));
            active.sums_taken++;
            set_sums(-1);
        endfunction

        // each SUMS report answers the READ_SUMS in progress, and matches the model's capture
        function void sums_report(report item, test_case active);
            sums got = sums::decode(item);
            string problem;
            if (!got.extended) problems.push_back({"SUMS report with a sum not sign-extended from bit 19: ", item.text()});
            if (sums_channel < 0) begin
                problems.push_back({"SUMS report with no READ_SUMS in progress: ", got.text()});
                return;
            end
            if (got.channel != sums_channel)
                problems.push_back($sformatf("SUMS report for channel %0d, READ_SUMS in progress for channel %0d",
                                             got.channel, sums_channel));
            set_sums(-1);
            if (active != null) begin
                problem = active.check_sums(got);
                if (problem != "") problems.push_back(problem);
            end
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
        // The READ_SUMS flag is checked only when the caller knows it held still. The caller gives
        // each level that the test engine's alarm and spare_e may have had when the flags were taken.
        function void check_status(status result, string context_text, int samples, bit [1:0] alarm_levels,
                                   bit bist_status, bit [1:0] spare_e_levels, bit spare_n, bit sums_known = 0);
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
            if (!alarm_levels[result.flags[STATUS_ALARM]] || result.flags[STATUS_BIST_PASS] != bist_status
                || result.flags[STATUS_BIST_RUNNING] != bist_running || !spare_e_levels[result.flags[STATUS_SPARE_E]]
                || result.flags[STATUS_SPARE_N] != spare_n || result.flags[7] != 0)
                problems.push_back($sformatf("%s: flags, alarm %s bist_status %b spare_e %s spare_n %b, BIST running %0d",
                                             where, levels_text(alarm_levels), bist_status, levels_text(spare_e_levels),
                                             spare_n, bist_running));
            if (spare_e_levels != 2'b11) spare_e_checks[spare_e_levels[1]]++;
            if (sums_known) begin
                sums_flag_checks[sums_channel >= 0]++;
                if (result.flags[STATUS_READ_SUMS] != (sums_channel >= 0))
                    problems.push_back($sformatf("%s: READ_SUMS flag, capture %s", where,
                                                 sums_channel >= 0 ? $sformatf("of channel %0d in progress", sums_channel)
                                                                   : "free"));
            end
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

        static function string levels_text(bit [1:0] levels);
            return levels == 2'b11 ? "0 or 1" : levels[1] ? "1" : "0";
        endfunction

        function bit alarm_reports_match();
            if (alarm_reports.size() != decisions.alarm_changes.size()) return 0;
            foreach (alarm_reports[i]) if (alarm_reports[i] != decisions.alarm_changes[i]) return 0;
            return 1;
        endfunction
    endclass

endpackage
