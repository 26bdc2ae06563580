`timescale 1ns/1ps

package dsrx_model_pkg;

    // SIZES
    localparam int NUM_CHANNELS = 24;
    localparam int CHANNEL_SPACE = 32;                // numbers of the 5-bit channel tag
    localparam int LAST_SCQ = NUM_CHANNELS - 3;
    localparam int FIRST_OFDM = 30;
    localparam int TOTAL_CELLS = 384;
    localparam int WINDOW = 16;
    localparam int SCAN_PERIOD = 256;                 // core cycles per timeout scan
    localparam logic [31:0] CONFIG_SESSION = 32'hFFFF_FFFF;

    // REGISTER MAP
    localparam int REG_ID = 16'h0000;
    localparam int REG_FREE = 16'h0001;
    localparam int REG_RESYNC = 16'h0002;
    localparam int REG_INSERT = 16'h0003;
    localparam int REG_REFUSED = 16'h0004;
    localparam int REG_UNKNOWN = 16'h0005;
    localparam int REG_MALFORMED = 16'h0006;
    localparam int REG_TRUNCATED = 16'h0007;
    localparam int CH_QUOTA = 0;
    localparam int CH_TIMEOUT = 1;
    localparam int CH_TARGET = 2;
    localparam int CH_RATE = 3;
    localparam int CH_DROPS = 4;
    localparam int CH_LOST = 5;
    localparam int CH_UNDERFLOWS = 6;
    localparam int CH_CELLS = 7;
    localparam int CH_STATE = 8;
    localparam int CH_DEPTH = 9;

    // ADMISSION OUTCOMES
    localparam int ADMIT_MUST = 0;
    localparam int ADMIT_EITHER = 1;
    localparam int ADMIT_NEVER = 2;

    function automatic int channel_register(int channel, int r);
        return 16'h1000 + 16 * channel + r;
    endfunction

    function automatic bit is_ofdm(int channel);
        return channel >= FIRST_OFDM;
    endfunction

    function automatic bit channel_exists(int channel);
        return (channel >= 0 && channel <= LAST_SCQ) || (channel >= FIRST_OFDM && channel < CHANNEL_SPACE);
    endfunction

    function automatic void existing_channels(ref int channels[$]);
        channels.delete();
        for (int c = 0; c < CHANNEL_SPACE; c++)
            if (channel_exists(c))
                channels.push_back(c);
    endfunction

    function automatic void scq_channels(ref int channels[$]);
        channels.delete();
        for (int c = 0; c <= LAST_SCQ; c++)
            channels.push_back(c);
    endfunction

    // SESSION HASHES
    function automatic logic [6:0] hash_way0(logic [31:0] s);
        return s[6:0] ^ s[13:7] ^ s[20:14] ^ s[27:21] ^ {3'b000, s[31:28]};
    endfunction

    function automatic logic [6:0] hash_way1(logic [31:0] s);
        logic [6:0] crc;
        logic feedback;
        crc = 7'd0;
        for (int i = 31; i >= 0; i--) begin
            feedback = crc[6] ^ s[i];
            crc = {crc[5:0], 1'b0};
            if (feedback)
                crc = crc ^ 7'h09;
        end
        return crc;
    endfunction

    // PAYLOAD CONTENT
    function automatic logic [7:0] pattern_byte(int unsigned uid, int unsigned index);
        logic [31:0] x;
        x = uid * 32'h9E37_79B9 + index * 32'h85EB_CA6B + 32'h1234_5678;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B_3C6D;
        x = x ^ (x >> 12);
        return x[7:0];
    endfunction

    // Byte 1 stays in 0x40..0x46 so that no data TS carries the null PID 0x1FFF.
    function automatic logic [7:0] ts_byte(int unsigned uid, int ts_index, int i);
        case (i)
            0: return 8'h47;
            1: return 8'h40 | 8'(ts_index);
            2: return uid[7:0];
            3: return uid[15:8];
            4: return uid[23:16];
            default: return pattern_byte(uid, ts_index * 188 + i);
        endcase
    endfunction

    function automatic logic [7:0] psp_byte(int unsigned uid, int i);
        case (i)
            0: return uid[7:0];
            1: return uid[15:8];
            2: return uid[23:16];
            default: return pattern_byte(uid, i);
        endcase
    endfunction

    function automatic logic [7:0] null_ts_byte(int i);
        case (i)
            0: return 8'h47;
            1: return 8'h1F;
            2: return 8'hFF;
            3: return 8'h10;
            default: return 8'hFF;
        endcase
    endfunction

    // PACKET RECORD
    class packet_record;
        int unsigned uid;
        int channel;
        int seq;
        bit mpt;
        int length;                   // payload bytes
        int ts_total;
        int cells;
        int admit;
        bit may_lose;                 // slot may have been declared lost by a timeout
        bit may_discard;              // may be discarded by a release reset
        bit truncated;
        int drop_doubt;               // drops this packet adds to the upper bound alone
        int lost_doubt;               // lost slots this packet adds to the upper bound alone
        bit passed_unsure;            // the head passed its slot before it was known to be held
        int segment;                  // head setting of its channel that it arrived under
        bit guard_doubt;              // only the descriptor queue guard can have dropped it
        bit counted_held;
        int ts_sent;
        longint vkey;                 // position in the channel's send order
        longint arrival_cycle;

        function new(int unsigned uid, int channel, int seq, bit mpt, int length);
            this.uid = uid;
            this.channel = channel;
            this.seq = seq;
            this.mpt = mpt;
            this.length = length;
            this.ts_total = mpt ? length / 188 : 1;
            this.cells = mpt ? 3 * (length / 188) : (length + 63) / 64;
            this.admit = ADMIT_MUST;
            this.ts_sent = 0;
            this.drop_doubt = 0;
            this.lost_doubt = 0;
            this.passed_unsure = 0;
            this.segment = -1;
            this.counted_held = 0;
            this.guard_doubt = 0;
        endfunction

        function bit optional();
            return admit != ADMIT_MUST || may_lose || may_discard;
        endfunction
    endclass

    // CHANNEL STATE
    class channel_model;
        int index;
        bit head_valid;
        int head;
        longint vhead;
        longint vmax;
        int slot_uid[WINDOW];
        int slot_kind[WINDOW];        // 0 empty, 1 held, 2 held if admitted, 3 truncated
        int late_count;
        bit gap_active;
        longint gap_early;
        longint gap_late;
        packet_record pending[$];

        int quota;
        int quota_low;
        int quota_high;
        int timeout;
        int target;
        int rate;

        int drops_min;
        int drops_max;
        int lost_min;
        int lost_max;
        int sent_packets;
        int sent_ts;
        int null_ts;
        int discarded;
        int head_doubt;               // slots passed that may have been empty in the design
        int guard_headers;            // headers that the queue guard may have dropped
        int guard_drops;              // headers that never left, where only the guard could drop them
        int guard_missing[$];         // their sequence numbers
        bit guard_followed[$];        // a later packet of the channel left after it

        // Every sequence number that the head passes is either a held packet or a lost slot, so
        // LOST follows from the packets found held once all are resolved. A head setting starts
        // a segment, and one whose count cannot be known that way is marked unsure.
        longint segment_start[$];
        longint segment_floor[$];     // last slot that the head surely passed
        longint segment_last[$];      // last slot of a packet known held
        int segment_held[$];
        bit segment_unsure[$];
        bit inrate;
        bit started;

        function new(int index);
            this.index = index;
            reset();
        endfunction

        function void reset();
            head_valid = 0;
            head = 0;
            vhead = 0;
            vmax = 0;
            foreach (slot_uid[i]) begin
                slot_uid[i] = -1;
                slot_kind[i] = 0;
            end
            late_count = 0;
            gap_active = 0;
            pending.delete();
            quota = 10;
            quota_low = 10;
            quota_high = 10;
            timeout = 64;
            target = is_ofdm(index) ? 64 : 2;
            rate = 0;
            drops_min = 0;
            drops_max = 0;
            lost_min = 0;
            lost_max = 0;
            sent_packets = 0;
            sent_ts = 0;
            null_ts = 0;
            discarded = 0;
            head_doubt = 0;
            guard_headers = 0;
            guard_drops = 0;
            guard_missing.delete();
            guard_followed.delete();
            segment_start.delete();
            segment_floor.delete();
            segment_last.delete();
            segment_held.delete();
            segment_unsure.delete();
            inrate = 0;
            started = 0;
        endfunction

        function int cells_upper();
            int total = 0;
            foreach (pending[i])
                if (!pending[i].truncated)
                    total += pending[i].cells - 3 * (pending[i].mpt ? pending[i].ts_sent : 0);
            return total;
        endfunction

        function int cells_lower();
            int total = 0;
            foreach (pending[i])
                if (!pending[i].optional() && !pending[i].truncated)
                    total += pending[i].cells - 3 * (pending[i].mpt ? pending[i].ts_sent : 0);
            return total;
        endfunction

        // Cells that the output may have freed before the port shows them.
        function int front_cells();
            foreach (pending[i])
                if (!pending[i].truncated) begin
                    foreach (slot_uid[k])
                        if (slot_kind[k] != 0 && slot_uid[k] == int'(pending[i].uid))
                            return 0;
                    return pending[i].cells;
                end
            return 0;
        endfunction

        function void insert_sorted(packet_record p);
            int position = pending.size();
            for (int i = 0; i < pending.size(); i++)
                if (pending[i].vkey > p.vkey) begin
                    position = i;
                    break;
                end
            pending.insert(position, p);
        endfunction

        function packet_record held_packet(int number);
            foreach (pending[i])
                if (pending[i].uid == slot_uid[number % WINDOW])
                    return pending[i];
            return null;
        endfunction

        // A packet seen at the output was admitted and held, so its doubts are settled.
        function void resolve_sent(packet_record p);
            if (!p.counted_held)
                found_held(p);
            drops_max -= p.drop_doubt;
            lost_max -= p.lost_doubt;
            if (p.passed_unsure)
                head_doubt--;
            p.drop_doubt = 0;
            p.lost_doubt = 0;
            p.passed_unsure = 0;
            if (p.admit == ADMIT_EITHER)
                p.admit = ADMIT_MUST;
            p.may_lose = 0;
        endfunction

        function void open_segment();
            segment_start.push_back(vhead);
            segment_floor.push_back(vhead - 1);
            segment_last.push_back(vhead - 1);
            segment_held.push_back(0);
            segment_unsure.push_back(0);
        endfunction

        function void mark_unsure(int segment = -1);
            if (segment < 0)
                segment = segment_start.size() - 1;
            if (segment >= 0 && segment < segment_start.size())
                segment_unsure[segment] = 1;
        endfunction

        function void found_held(packet_record p);
            if (p.segment < 0 || p.segment >= segment_start.size())
                return;
            p.counted_held = 1;
            segment_held[p.segment]++;
            if (p.vkey > segment_last[p.segment])
                segment_last[p.segment] = p.vkey;
        endfunction

        // Returns -1 where the count is not known.
        function int exact_lost();
            int total = 0;
            longint last;
            foreach (segment_start[k]) begin
                if (segment_unsure[k])
                    return -1;
                last = segment_last[k] > segment_floor[k] ? segment_last[k] : segment_floor[k];
                total += int'(last - segment_start[k] + 1) - segment_held[k];
            end
            return total;
        endfunction

        function bit any_held();
            foreach (slot_kind[i])
                if (slot_kind[i] != 0)
                    return 1;
            return 0;
        endfunction

        // A slot held only if admitted may turn out empty and be declared lost later.
        function void advance();
            packet_record p;
            while (slot_kind[head % WINDOW] != 0) begin
                if (slot_kind[head % WINDOW] == 2) begin
                    lost_max++;
                    head_doubt++;
                    p = held_packet(head);
                    if (p != null) begin
                        p.lost_doubt++;
                        p.passed_unsure = 1;
                    end
                end
                slot_kind[head % WINDOW] = 0;
                slot_uid[head % WINDOW] = -1;
                head = (head + 1) % 65536;
                vhead++;
            end
        endfunction

        function void track_gap(longint now);
            bit gap;
            gap = slot_kind[head % WINDOW] == 0 && any_held();
            if (gap && !gap_active) begin
                gap_early = now;
                gap_late = now;
            end
            gap_active = gap;
        endfunction

        // Held maybe-slots may be empty in the design, so they widen the lost range.
        function void declare_slot(int number);
            int kind = slot_kind[number % WINDOW];
            packet_record p;
            if (kind == 0) begin
                lost_min++;
                lost_max++;
            end else if (kind == 2) begin
                lost_max++;
                p = held_packet(number);
                if (p != null)
                    p.lost_doubt++;
            end
            slot_kind[number % WINDOW] = 0;
            slot_uid[number % WINDOW] = -1;
        endfunction

        function int first_held();
            for (int d = 0; d < WINDOW; d++)
                if (slot_kind[(head + d) % WINDOW] != 0)
                    return d;
            return WINDOW;
        endfunction

        function void apply_timeout();
            int first = first_held();
            if (first == 0 || first == WINDOW)
                return;
            for (int d = 0; d < first; d++)
                declare_slot((head + d) % 65536);
            head = (head + first) % 65536;
            vhead += first;
            advance();
        endfunction

        function longint fire_early();
            return gap_early + longint'(timeout - 1) * SCAN_PERIOD - 16;
        endfunction

        function longint fire_late();
            return gap_late + longint'(timeout + 1) * SCAN_PERIOD + 64;
        endfunction

        // Apply every timeout that must have fired by now.
        function void update_time(longint now);
            longint early;
            longint late;
            while (gap_active && now > fire_late()) begin
                early = fire_early();
                late = fire_late();
                apply_timeout();
                gap_active = slot_kind[head % WINDOW] == 0 && any_held();
                gap_early = early;
                gap_late = late;
            end
        endfunction

        function bit timeout_possible(longint now);
            return gap_active && now >= fire_early();
        endfunction

        function void resync();
            bit guarded = 0;
            if (any_held())
                mark_unsure();

            // Slots passed over a header that the guard may have dropped can still be held
            foreach (pending[i])
                if (pending[i].guard_doubt && pending[i].drop_doubt != 0)
                    guarded = 1;
            if (guarded) begin
                mark_unsure();
                lost_max += WINDOW;
            end
            for (int d = 0; d < WINDOW; d++)
                if (slot_kind[(head + d) % WINDOW] == 0 && any_held())
                    lost_max++;
            foreach (slot_kind[i]) begin
                slot_kind[i] = 0;
                slot_uid[i] = -1;
            end
            head_valid = 0;
            late_count = 0;
            gap_active = 0;
        endfunction
    endclass

    // SESSION TABLE ENTRY
    typedef struct {
        bit valid;
        logic [31:0] session;
        int channel;
    } table_entry_t;

    // MODEL
    // Only channels that exist get a model, so a stray number fails at once.
    class dsrx_model;
        channel_model channels[CHANNEL_SPACE];
        table_entry_t way0[128];
        table_entry_t way1[128];
        packet_record by_uid[int unsigned];
        int resync_count;
        int unknown;
        int malformed;
        int truncated;
        int failed_inserts;
        int last_insert;
        bit guard_possible;           // set by the bench while the descriptor queue may fill
        int errors;
        int error_limit;
        string context_name;

        function new();
            foreach (channels[c])
                if (channel_exists(c))
                    channels[c] = new(c);
            error_limit = 30;
            reset();
        endfunction

        function void reset();
            foreach (channels[c])
                if (channels[c] != null)
                    channels[c].reset();
            foreach (way0[i]) begin
                way0[i].valid = 0;
                way1[i].valid = 0;
            end
            by_uid.delete();
            resync_count = 4;
            unknown = 0;
            malformed = 0;
            truncated = 0;
            failed_inserts = 0;
            last_insert = 0;
            guard_possible = 0;
        endfunction

        function void fail(string message);
            errors++;
            if (errors <= error_limit)
                $error("SCOREBOARD %s", message);
        endfunction

        // SESSION TABLE
        function int lookup(logic [31:0] session);
            table_entry_t entry;
            entry = way0[hash_way0(session)];
            if (entry.valid && entry.session == session)
                return entry.channel;
            entry = way1[hash_way1(session)];
            if (entry.valid && entry.session == session)
                return entry.channel;
            return -1;
        endfunction

        function int insert_result(logic [31:0] session);
            table_entry_t entry;
            entry = way0[hash_way0(session)];
            if (!entry.valid || entry.session == session)
                return 0;
            entry = way1[hash_way1(session)];
            if (!entry.valid || entry.session == session)
                return 1;
            return 2;
        endfunction

        function void remove_session(logic [31:0] session);
            if (way0[hash_way0(session)].valid && way0[hash_way0(session)].session == session)
                way0[hash_way0(session)].valid = 0;
            if (way1[hash_way1(session)].valid && way1[hash_way1(session)].session == session)
                way1[hash_way1(session)].valid = 0;
        endfunction

        function int insert(logic [31:0] session, int channel);
            int result;
            int old_channel;
            if (!channel_exists(channel)) begin
                last_insert = 3;
                failed_inserts++;
                return 3;
            end
            old_channel = lookup(session);
            result = insert_result(session);
            if (result == 2) begin
                last_insert = 2;
                failed_inserts++;
                return 2;
            end
            remove_session(session);
            if (result == 0)
                way0[hash_way0(session)] = '{1'b1, session, channel};
            else
                way1[hash_way1(session)] = '{1'b1, session, channel};
            last_insert = result;
            channels[channel].resync();
            if (old_channel >= 0 && old_channel != channel)
                channels[old_channel].resync();
            return result;
        endfunction

        function void delete_session(logic [31:0] session);
            int old_channel;
            old_channel = lookup(session);
            remove_session(session);
            if (old_channel >= 0)
                channels[old_channel].resync();
        endfunction

        // ADMISSION BOUNDS
        // The port shows a cell free late, by at most the TS on the SC-QAM bus and the packet
        // at the head of each OFDM channel, so the lower bounds allow for those alone.
        function int admission(int channel, int cells);
            channel_model ch = channels[channel];
            int upper[CHANNEL_SPACE];
            int lower[CHANNEL_SPACE];
            int in_flight[CHANNEL_SPACE];
            int free_low = TOTAL_CELLS;
            int free_high = TOTAL_CELLS;
            int claim_high = 0;
            int claim_low = 0;
            int settled;
            foreach (channels[c]) begin
                upper[c] = 0;
                lower[c] = 0;
                in_flight[c] = 0;
                if (channels[c] == null)
                    continue;
                upper[c] = channels[c].cells_upper();
                lower[c] = channels[c].cells_lower();
                in_flight[c] = is_ofdm(c) ? channels[c].front_cells() : 6;
                free_low -= upper[c];
                free_high -= lower[c];
            end
            free_high += 6;
            for (int c = FIRST_OFDM; c < CHANNEL_SPACE; c++)
                free_high += in_flight[c];
            foreach (channels[c])
                if (channels[c] != null && c != channel) begin
                    settled = lower[c] - in_flight[c] > 0 ? lower[c] - in_flight[c] : 0;
                    claim_high += channels[c].quota_high - settled > 0 ? channels[c].quota_high - settled : 0;
                    claim_low += channels[c].quota_low - upper[c] > 0 ? channels[c].quota_low - upper[c] : 0;
                end
            if (upper[channel] <= ch.quota_low - cells || free_low - claim_high >= cells)
                return ADMIT_MUST;
            if (lower[channel] - in_flight[channel] > ch.quota_high - cells && free_high - claim_low < cells)
                return ADMIT_NEVER;
            return ADMIT_EITHER;
        endfunction

        // ARRIVAL OF A DATA FRAME HEADER
        // Returns the channel, or -1 when the frame leaves no packet.
        function int arrival(packet_record p, logic [31:0] session, bit frame_malformed, longint now);
            int channel;
            channel_model ch;
            int distance;
            int new_head;
            int kind;
            if (frame_malformed) begin
                malformed++;
                p.admit = ADMIT_NEVER;
                return -1;
            end
            channel = lookup(session);
            if (channel < 0) begin
                unknown++;
                p.admit = ADMIT_NEVER;
                return -1;
            end
            p.channel = channel;
            p.arrival_cycle = now;
            if (!is_ofdm(channel)) begin
                p.mpt = 1;
                if (p.length % 188 != 0 || p.length / 188 < 1 || p.length / 188 > 7) begin
                    malformed++;
                    p.admit = ADMIT_NEVER;
                    return -1;
                end
                p.ts_total = p.length / 188;
                p.cells = 3 * p.ts_total;
            end else begin
                p.mpt = 0;
                p.ts_total = 1;
                p.cells = (p.length + 63) / 64;
            end
            ch = channels[channel];
            ch.update_time(now);

            // Window placement
            // A header dropped by the queue guard leaves the window as it was. The model follows
            // that for in-window headers alone, so any other header under the guard is refused.
            if (guard_possible && !ch.head_valid)
                fail($sformatf("channel %0d: first header after a head reset sent while the queue guard may drop it", channel));
            if (guard_possible && ch.head_valid && ((p.seq - ch.head + 65536) % 65536 >= WINDOW || ch.late_count != 0))
                fail($sformatf("channel %0d: seq %0d outside the window of head %0d, or after late packets, sent while the queue guard may drop it",
                               channel, p.seq, ch.head));
            if (!ch.head_valid) begin
                ch.head_valid = 1;
                ch.head = p.seq;
                ch.vhead = ch.vmax + WINDOW + 1;
                ch.late_count = 0;
                ch.open_segment();
            end
            distance = (p.seq - ch.head + 65536) % 65536;
            if (distance >= 32768) begin
                ch.drops_min++;
                ch.drops_max++;
                ch.late_count++;
                p.admit = ADMIT_NEVER;
                if (ch.late_count >= (resync_count == 0 ? 1 : resync_count)) begin
                    // The last late packet either becomes the head or is dropped, so both count.
                    ch.drops_min--;
                    if (ch.any_held())
                        ch.mark_unsure();
                    for (int d = 0; d < WINDOW; d++)
                        if (ch.slot_kind[(ch.head + d) % WINDOW] != 0) begin
                            ch.slot_kind[(ch.head + d) % WINDOW] = 0;
                            ch.slot_uid[(ch.head + d) % WINDOW] = -1;
                        end
                    ch.head = p.seq;
                    ch.vhead = ch.vmax + WINDOW + 1;
                    ch.late_count = 0;
                    ch.open_segment();
                    distance = 0;
                    p.admit = ADMIT_EITHER;
                    p.may_lose = 1;
                    p.drop_doubt++;
                    p.lost_doubt++;
                    ch.lost_max += 1;
                end else begin
                    return -1;
                end
            end else begin
                ch.late_count = 0;
            end
            // A jump wider than the window leaves at most its 16 slots, however LOST counts the rest.
            // Whatever the timeouts did before it, the head stands at S - 15 or later once the
            // packet has arrived, admitted or not. Slots that never were in the window are unsure.
            if (distance >= WINDOW && distance + ch.head_doubt >= 2 * WINDOW)
                ch.mark_unsure();
            if (ch.segment_floor.size() > 0 && ch.vhead + distance - WINDOW > ch.segment_floor[ch.segment_floor.size() - 1])
                ch.segment_floor[ch.segment_floor.size() - 1] = ch.vhead + distance - WINDOW;
            if (distance >= WINDOW) begin
                new_head = (p.seq - (WINDOW - 1) + 65536) % 65536;
                for (int d = 0; d < distance - (WINDOW - 1) && d < WINDOW; d++)
                    ch.declare_slot((ch.head + d) % 65536);
                if (distance - (WINDOW - 1) > WINDOW)
                    ch.lost_max += distance - (WINDOW - 1) - WINDOW;
                ch.vhead += distance - (WINDOW - 1);
                ch.head = new_head;
                distance = WINDOW - 1;
                ch.advance();
                distance = (p.seq - ch.head + 65536) % 65536;
            end

            // Duplicate
            if (ch.slot_kind[p.seq % WINDOW] != 0) begin
                if (ch.slot_kind[p.seq % WINDOW] == 2)
                    ch.drops_max++;
                else begin
                    ch.drops_min++;
                    ch.drops_max++;
                end
                p.admit = ADMIT_NEVER;
                ch.track_gap(now);
                return -1;
            end

            // Admission
            if (p.admit == ADMIT_MUST)
                p.admit = admission(channel, p.cells);
            if (ch.timeout_possible(now) && distance < ch.first_held()) begin
                p.may_lose = 1;
                p.drop_doubt++;
                p.lost_doubt++;
                ch.lost_max++;
                ch.drops_max++;
            end
            if (p.admit == ADMIT_NEVER) begin
                ch.drops_min++;
                ch.drops_max++;
                ch.track_gap(now);
                return -1;
            end
            if (p.admit == ADMIT_EITHER && !p.may_lose) begin
                ch.drops_max++;
                p.drop_doubt++;
            end

            // Queue guard
            if (guard_possible) begin
                ch.guard_headers++;
                p.admit = ADMIT_EITHER;
                if (p.drop_doubt == 0) begin
                    ch.drops_max++;
                    p.drop_doubt++;
                    p.guard_doubt = 1;
                end
            end
            kind = p.admit == ADMIT_MUST ? 1 : 2;
            ch.slot_kind[p.seq % WINDOW] = kind;
            ch.slot_uid[p.seq % WINDOW] = p.uid;
            p.vkey = ch.vhead + distance;
            p.segment = ch.segment_start.size() - 1;
            if (p.vkey > ch.vmax)
                ch.vmax = p.vkey;
            ch.insert_sorted(p);
            by_uid[p.uid] = p;
            ch.advance();
            ch.track_gap(now);
            return channel;
        endfunction

        // A frame that ended before its stated length never leaves.
        function void mark_truncated(packet_record p);
            if (p.admit == ADMIT_NEVER)
                return;
            p.truncated = 1;
            truncated++;
            if (p.admit != ADMIT_MUST)
                p.may_discard = 1;
        endfunction

        // RELEASE RESETS
        function void release_reset(bit ofdm_domain);
            foreach (channels[c])
                if (channels[c] != null && is_ofdm(c) == ofdm_domain)
                    foreach (channels[c].pending[i])
                        channels[c].pending[i].may_discard = 1;
        endfunction

        // OUTPUT MATCHING
        // Entries ahead of the matched one in send order must be optional. Matched is 0 at the end
        // of a run, where no later packet left.
        function void retire_before(channel_model ch, int position, string where, bit matched = 1);
            packet_record p;
            for (int i = 0; i < position; i++) begin
                p = ch.pending[0];
                if (p.truncated) begin
                    if (p.admit == ADMIT_MUST && !p.may_lose)
                        ch.found_held(p);
                    else
                        ch.mark_unsure(p.segment);
                end else if (p.ts_sent > 0 && !p.may_discard) begin
                    fail($sformatf("%s channel %0d: packet seq %0d cut after %0d of %0d TS",
                                   where, ch.index, p.seq, p.ts_sent, p.ts_total));
                end else if (!p.optional()) begin
                    if (position < ch.pending.size() + i)
                        fail($sformatf("%s channel %0d: packet seq %0d (uid %0d) skipped, seq %0d came first",
                                       where, ch.index, p.seq, p.uid, ch.pending[position - i].seq));
                    else
                        fail($sformatf("%s channel %0d: packet seq %0d (uid %0d) never sent",
                                       where, ch.index, p.seq, p.uid));
                end else if (p.may_discard && p.admit == ADMIT_MUST && !p.may_lose) begin
                    ch.discarded++;
                    if (!p.counted_held)
                        ch.found_held(p);
                end else if (p.may_discard) begin
                    ch.mark_unsure(p.segment);
                end else begin
                    // Admitted packets always leave, so one that never left was dropped.
                    ch.drops_min += p.drop_doubt;
                    p.drop_doubt = 0;
                    if (p.guard_doubt) begin
                        ch.guard_drops++;
                        ch.guard_missing.push_back(p.seq);
                        ch.guard_followed.push_back(matched);
                    end
                end
                by_uid.delete(p.uid);
                void'(ch.pending.pop_front());
            end
        endfunction

        function int find_pending(channel_model ch, int unsigned uid);
            foreach (ch.pending[i])
                if (ch.pending[i].uid == uid)
                    return i;
            return -1;
        endfunction

        function void scq_ts(int channel, logic [7:0] bytes[188], longint now);
            channel_model ch;
            bit is_null = 1;
            int unsigned uid;
            int ts_index;
            int position;
            packet_record p;
            int mismatches = 0;
            if (!channel_exists(channel) || is_ofdm(channel)) begin
                fail($sformatf("SC-QAM word on channel %0d", channel));
                return;
            end
            ch = channels[channel];
            for (int i = 0; i < 188; i++)
                if (bytes[i] !== null_ts_byte(i))
                    is_null = 0;
            if (is_null) begin
                ch.null_ts++;
                return;
            end
            if (bytes[0] !== 8'h47 || bytes[1][7:3] !== 5'b01000) begin
                fail($sformatf("SC-QAM channel %0d: TS neither null nor known data, bytes %02x %02x %02x %02x",
                               channel, bytes[0], bytes[1], bytes[2], bytes[3]));
                return;
            end
            uid = {8'h00, bytes[4], bytes[3], bytes[2]};
            ts_index = bytes[1][2:0];
            position = find_pending(ch, uid);
            if (position < 0) begin
                fail($sformatf("SC-QAM channel %0d: TS %0d of uid %0d not expected (sent twice, dropped or wrong channel)",
                               channel, ts_index, uid));
                return;
            end
            p = ch.pending[position];
            if (p.ts_sent != ts_index) begin
                // A packet cut by a release reset may restart only at its first TS.
                if (!(p.may_discard && ts_index == 0)) begin
                    fail($sformatf("SC-QAM channel %0d seq %0d: TS %0d sent where %0d was due",
                                   channel, p.seq, ts_index, p.ts_sent));
                    return;
                end
            end
            retire_before(ch, position, "SC-QAM");
            for (int i = 0; i < 188; i++)
                if (bytes[i] !== ts_byte(uid, ts_index, i))
                    mismatches++;
            if (mismatches != 0)
                fail($sformatf("SC-QAM channel %0d seq %0d TS %0d: %0d bytes differ", channel, p.seq, ts_index, mismatches));
            if (p.ts_sent > 0 && ts_index == 0)
                fail($sformatf("SC-QAM channel %0d seq %0d: packet sent again from its first TS", channel, p.seq));
            if (ts_index == 0)
                ch.resolve_sent(p);
            p.ts_sent = ts_index + 1;
            ch.sent_ts++;
            ch.started = 1;
            if (p.ts_sent == p.ts_total) begin
                ch.sent_packets++;
                by_uid.delete(p.uid);
                void'(ch.pending.pop_front());
            end
        endfunction

        function void ofdm_packet(int channel, logic [7:0] bytes[$], longint now);
            channel_model ch = channels[channel];
            int position = -1;
            packet_record p;
            bit same;
            foreach (ch.pending[i]) begin
                p = ch.pending[i];
                if (p.truncated || p.length != bytes.size())
                    continue;
                same = 1;
                for (int b = 0; b < bytes.size() && same; b++)
                    if (bytes[b] !== psp_byte(p.uid, b))
                        same = 0;
                if (same) begin
                    position = i;
                    break;
                end
            end
            if (position < 0) begin
                fail($sformatf("OFDM channel %0d: packet of %0d bytes (first %02x %02x %02x) not expected",
                               channel, bytes.size(), bytes.size() > 0 ? bytes[0] : 8'h00,
                               bytes.size() > 1 ? bytes[1] : 8'h00, bytes.size() > 2 ? bytes[2] : 8'h00));
                return;
            end
            retire_before(ch, position, "OFDM");
            p = ch.pending.pop_front();
            ch.resolve_sent(p);
            by_uid.delete(p.uid);
            ch.sent_packets++;
            ch.started = 1;
        endfunction

        // END OF A RUN
        // Call once everything has drained; optional entries left are resolved as not sent.
        function void finish(longint now);
            foreach (channels[c]) begin
                if (channels[c] == null)
                    continue;
                channels[c].update_time(now);
                retire_before(channels[c], channels[c].pending.size(), "end of run", 0);
            end
        endfunction

        function int pending_count();
            int total = 0;
            foreach (channels[c])
                if (channels[c] != null)
                    total += channels[c].pending.size();
            return total;
        endfunction

        function void report_pending(int limit);
            int shown = 0;
            foreach (channels[c])
                if (channels[c] != null)
                    foreach (channels[c].pending[i])
                        if (shown < limit) begin
                            packet_record p = channels[c].pending[i];
                            $display("PENDING channel %0d seq %0d uid %0d admit %0d lose %0d discard %0d TS %0d/%0d head %0d",
                                     c, p.seq, p.uid, p.admit, p.may_lose, p.may_discard, p.ts_sent, p.ts_total,
                                     channels[c].head);
                            shown++;
                        end
        endfunction

        function longint progress();
            longint total = 0;
            foreach (channels[c])
                if (channels[c] != null)
                    total += channels[c].sent_ts + channels[c].sent_packets;
            return total;
        endfunction

        function int pending_required();
            int total = 0;
            foreach (channels[c])
                if (channels[c] != null)
                    foreach (channels[c].pending[i])
                        if (!channels[c].pending[i].optional() && !channels[c].pending[i].truncated)
                            total++;
            return total;
        endfunction
    endclass

endpackage
