// Output queues of one release domain: appends, word service, link fetches and purges.
`default_nettype none

module dsrx_queue_engine #(
    parameter       SLOTS        = 30,
    parameter       OFDM         = 0,
    parameter [4:0] CHANNEL_BASE = 5'd0
) (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               domain_reset,

    // WORD REQUESTS
    input  wire               request_valid,
    input  wire [4:0]         request_channel,
    input  wire               request_start,

    // HANDOVERS
    input  wire               handover_valid,
    output wire               handover_ready,
    input  wire [4:0]         handover_channel,
    input  wire [8:0]         handover_first,
    input  wire [8:0]         handover_last,
    input  wire [8:0]         handover_units,
    input  wire [11:0]        handover_words,

    // LINKS
    output wire               link_read_valid,
    input  wire               link_read_ready,
    output reg  [8:0]         link_read_cell,
    input  wire               link_return_valid,
    input  wire [15:0]        link_return_data,
    output reg                link_append_valid,
    input  wire               link_append_ready,
    output reg  [8:0]         link_append_cell,
    output reg  [8:0]         link_append_next,

    // BANK READS
    output reg                read_valid,
    input  wire               read_ready,
    output reg  [8:0]         read_cell,
    output reg  [2:0]         read_word,

    // FREES
    output reg                free_valid,
    input  wire               free_ready,
    output reg  [4:0]         free_channel,
    output reg  [8:0]         free_cell,

    // RESPONSE ORDER
    output reg                response_push,
    output reg                response_null,
    output reg                response_first,
    output reg                response_last,
    output reg  [7:0]         response_keep,
    input  wire               response_room,

    // STATUS
    output wire [SLOTS*9-1:0]  ready_counts,
    output wire [SLOTS*5-1:0]  positions,  // phase and word of the head cell
    output wire [SLOTS*12-1:0] depths,     // zero in the SC-QAM engine
    output wire [SLOTS-1:0]    purging     // a discarded packet is still to purge
);

    localparam       PIPELINED      = (OFDM == 0);
    localparam       OFDM_SLOTS     = (OFDM != 0) ? SLOTS : 1;
    localparam       SLOT_BITS      = (SLOTS > 16) ? 5 : (SLOTS > 8) ? 4 : (SLOTS > 4) ? 3 : (SLOTS > 2) ? 2 : 1;
    localparam [2:0] EVENT_RETURN   = 3'd0;
    localparam [2:0] EVENT_REQUEST  = 3'd1;
    localparam [2:0] EVENT_HANDOVER = 3'd2;
    localparam [2:0] EVENT_PURGE    = 3'd3;
    localparam [2:0] EVENT_FETCH    = 3'd4;

    integer scan_index;
    integer slot_index;

    // ------------------------------------------------------------------
    // CHANNEL STATE
    // ------------------------------------------------------------------

    reg        nonempty    [0:SLOTS-1];
    reg [8:0]  head        [0:SLOTS-1];
    reg [2:0]  word        [0:SLOTS-1];
    reg [8:0]  tail        [0:SLOTS-1];
    reg        info_valid  [0:SLOTS-1];  // link of the head cell is known
    reg        info_last   [0:SLOTS-1];
    reg [8:0]  info_next   [0:SLOTS-1];
    reg        next_known  [0:SLOTS-1];
    reg        open        [0:SLOTS-1];  // TS or packet open
    reg [1:0]  phase       [0:SLOTS-1];  // cell within the TS
    reg        mid         [0:SLOTS-1];  // inside a DEPI packet
    reg        abandon     [0:SLOTS-1];
    reg [8:0]  ready_count [0:SLOTS-1];  // whole TS or packets not opened

    // OFDM ONLY
    // The SC-QAM engine needs no look-ahead or byte counts, and its depth is
    // derived from ready_counts and positions, so it keeps one unused entry.
    reg [5:0]  info_bytes  [0:OFDM_SLOTS-1];
    reg        ahead_valid [0:OFDM_SLOTS-1];  // link of the following cell is known
    reg        ahead_last  [0:OFDM_SLOTS-1];
    reg [5:0]  ahead_bytes [0:OFDM_SLOTS-1];
    reg [8:0]  ahead_next  [0:OFDM_SLOTS-1];
    reg        ahead_known [0:OFDM_SLOTS-1];
    reg [11:0] depth       [0:OFDM_SLOTS-1];

    wire [SLOTS-1:0] ahead_wanted;  // the link after the head cell is still to fetch
    wire [5:0]       pending_bytes;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_status
            assign ready_counts[9*slot +: 9] = ready_count[slot];
            assign positions[5*slot +: 5]    = {phase[slot], word[slot]};
            assign purging[slot]             = abandon[slot];
            if (OFDM != 0) begin : g_ofdm
                assign depths[12*slot +: 12] = depth[slot];
                assign ahead_wanted[slot]    = nonempty[slot] && info_valid[slot] && next_known[slot]
                                               && !ahead_valid[slot];
            end else begin : g_scq
                assign depths[12*slot +: 12] = 12'd0;
                assign ahead_wanted[slot]    = 1'b0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // REQUEST FIFO
    // ------------------------------------------------------------------

    wire       pending_valid;
    wire [5:0] pending;
    wire       pending_pop;
    wire       pending_full;
    wire [4:0] pending_level;

    // Requests have no ready, so the FIFO holds every request that a release unit may have
    // outstanding (8 OFDM, 6 SC-QAM). The engine can leave them waiting for a link while it
    // takes a run of handovers.
    dsrx_word_fifo #(
        .WIDTH        (6),
        .ADDRESS_BITS (3)
    ) u_requests (
        .clk       (clk),
        .reset_n   (reset_n),
        .flush     (domain_reset),
        .push      (request_valid),
        .push_data ({request_start, request_channel}),
        .pop       (pending_pop),
        .out_valid (pending_valid),
        .out_data  (pending),
        .full      (pending_full),
        .level     (pending_level)
    );

    wire [4:0] pending_channel = pending[4:0];
    wire       pending_start   = pending[5];
    wire       pending_exists  = ({27'd0, pending_channel} < SLOTS);
    wire [4:0] pending_slot    = pending_exists ? pending_channel : 5'd0;

    wire [SLOT_BITS-1:0] pending_index = pending_slot[SLOT_BITS-1:0];

    // ------------------------------------------------------------------
    // EVENT SELECTION
    // ------------------------------------------------------------------


    reg        r2_valid;
    reg [2:0]  r2_event;
    reg [4:0]  r2_channel;
    reg        return_valid;
    reg [15:0] return_data;
    reg        fetch_outstanding;
    reg [4:0]  fetch_channel;
    reg        fetch_tail;
    reg        fetch_ahead;
    reg        link_wanted;

    // the channel in stage 2 is written back at the end of this cycle
    wire stage_busy = (PIPELINED != 0) && r2_valid;

    // output registers that are empty or handed on in this cycle
    wire read_free = !read_valid || read_ready;
    wire free_free = !free_valid || free_ready;

    // channels that need a link fetch or a purge step
    reg        scan_fetch_found;
    reg [4:0]  scan_fetch_slot;
    reg        scan_fetch_ahead;
    reg        scan_purge_found;
    reg [4:0]  scan_purge_slot;

    always @(*) begin
        scan_fetch_found = 1'b0;
        scan_fetch_slot  = 5'd0;
        scan_fetch_ahead = 1'b0;
        scan_purge_found = 1'b0;
        scan_purge_slot  = 5'd0;
        for (scan_index = SLOTS - 1; scan_index >= 0; scan_index = scan_index - 1) begin
            if (nonempty[scan_index] && !info_valid[scan_index]) begin
                scan_fetch_found = 1'b1;
                scan_fetch_slot  = scan_index[4:0];
                scan_fetch_ahead = 1'b0;
            end else if (ahead_wanted[scan_index]) begin
                scan_fetch_found = 1'b1;
                scan_fetch_slot  = scan_index[4:0];
                scan_fetch_ahead = 1'b1;
            end
            if (nonempty[scan_index] && info_valid[scan_index] && abandon[scan_index]) begin
                scan_purge_found = 1'b1;
                scan_purge_slot  = scan_index[4:0];
            end
        end
    end

    // The SC-QAM engine takes the scan results one cycle late. Only the
    // channel written back at the end of the last cycle can have changed
    // since, so a result naming that channel is dropped for one cycle.
    reg        written_valid;
    reg [4:0]  written_channel;
    reg        late_fetch_found;
    reg [4:0]  late_fetch_slot;
    reg        late_purge_found;
    reg [4:0]  late_purge_slot;

    wire s2_commit;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            written_valid    <= 1'b0;
            written_channel  <= 5'd0;
            late_fetch_found <= 1'b0;
            late_fetch_slot  <= 5'd0;
            late_purge_found <= 1'b0;
            late_purge_slot  <= 5'd0;
        end else begin
            written_valid    <= s2_commit;
            written_channel  <= r2_channel;
            late_fetch_found <= scan_fetch_found;
            late_fetch_slot  <= scan_fetch_slot;
            late_purge_found <= scan_purge_found;
            late_purge_slot  <= scan_purge_slot;
        end
    end

    wire       fetch_found       = (PIPELINED != 0) ? late_fetch_found && !(written_valid && (written_channel == late_fetch_slot))
                                                    : scan_fetch_found;
    wire [4:0] fetch_slot        = (PIPELINED != 0) ? late_fetch_slot : scan_fetch_slot;
    wire       fetch_found_ahead = (PIPELINED == 0) && scan_fetch_ahead;
    wire       purge_found       = (PIPELINED != 0) ? late_purge_found && !(written_valid && (written_channel == late_purge_slot))
                                                    : scan_purge_found;
    wire [4:0] purge_slot        = (PIPELINED != 0) ? late_purge_slot : scan_purge_slot;

    // a request waits until the link it needs is known
    wire fetch_busy   = fetch_outstanding && (fetch_channel == pending_slot);
    wire pending_end  = (word[pending_index] == ((info_last[pending_index] && (OFDM != 0)) ? pending_bytes[5:3]
                                                                                          : 3'd7));
    wire pending_serves = pending_start ? (!open[pending_index] && (ready_count[pending_index] != 9'd0)
                                           && !abandon[pending_index])
                                        : open[pending_index];
    wire request_info = !pending_exists || !nonempty[pending_index] || !pending_serves
                        || (info_valid[pending_index] && !(fetch_busy && pending_end))
                        || ((OFDM == 0) && (word[pending_index] != 3'd7));

    // The OFDM engine chooses its event from registers alone. The port
    // handshakes and its domain reset arrive late in the cycle, so they hold
    // the chosen event in s2_stall instead of passing it over.
    wire take_return   = return_valid && !(stage_busy && (r2_channel == fetch_channel));
    wire take_fetch    = !take_return && fetch_found && !fetch_outstanding && !link_append_valid
                         && !(stage_busy && (r2_channel == fetch_slot));
    wire take_request  = !take_return && !take_fetch && pending_valid && request_info
                         && ((PIPELINED == 0) || !domain_reset)
                         && !(pending_exists && (stage_busy && (r2_channel == pending_slot)));
    wire take_handover = !take_return && !take_fetch && !take_request && handover_valid
                         && !(stage_busy && (r2_channel == handover_channel));
    wire take_purge    = !take_return && !take_fetch && !take_request && !take_handover && purge_found
                         && !(stage_busy && (r2_channel == purge_slot)) && !(fetch_outstanding && (fetch_channel == purge_slot));

    wire       take_any    = take_return || take_fetch || take_request || take_handover || take_purge;
    wire [4:0] select_slot = take_return   ? fetch_channel :
                             take_fetch    ? fetch_slot :
                             take_request  ? pending_slot :
                             take_handover ? handover_channel : purge_slot;

    wire [SLOT_BITS-1:0] select_index = select_slot[SLOT_BITS-1:0];

    // Every event but a request picks its channel from registers, so the
    // SC-QAM snapshot reads the request channel on a path of its own.
    wire       handover_free = handover_valid && !(stage_busy && (r2_channel == handover_channel));
    wire [4:0] other_slot    = take_return   ? fetch_channel :
                               take_fetch    ? fetch_slot :
                               handover_free ? handover_channel : purge_slot;

    wire [SLOT_BITS-1:0] other_index = other_slot[SLOT_BITS-1:0];

    wire [2:0] select_event = take_return ? EVENT_RETURN : take_fetch ? EVENT_FETCH : take_request ? EVENT_REQUEST :
                              take_handover ? EVENT_HANDOVER : EVENT_PURGE;

    // the update stage waits for its output registers
    wire       stall_valid = (PIPELINED != 0) ? r2_valid : take_any;
    wire [2:0] stall_event = (PIPELINED != 0) ? r2_event : select_event;

    wire s2_stall = stall_valid
                    && (((stall_event == EVENT_REQUEST) && !(read_free && free_free && response_room))
                        || ((stall_event == EVENT_REQUEST) && (PIPELINED == 0) && domain_reset)
                        || ((stall_event == EVENT_HANDOVER) && link_append_valid)
                        || ((stall_event == EVENT_PURGE) && !free_free)
                        || ((stall_event == EVENT_FETCH) && link_wanted));

    wire select = !s2_stall && take_any;

    assign pending_pop    = !s2_stall && take_request;
    assign handover_ready = !s2_stall && take_handover;

    // ------------------------------------------------------------------
    // STAGE 2 SNAPSHOT
    // ------------------------------------------------------------------

    reg        r2_exists;
    reg        r2_start;
    reg [8:0]  r2_first;
    reg [8:0]  r2_last;
    reg [8:0]  r2_units;
    reg [11:0] r2_words;
    reg [15:0] r2_link;
    reg        r2_tail_read;
    reg        r2_ahead;     // the fetch is for the cell after the head

    reg        r_nonempty;
    reg [8:0]  r_head;
    reg [2:0]  r_word;
    reg [8:0]  r_tail;
    reg        r_info_valid;
    reg        r_info_last;
    reg [8:0]  r_info_next;
    reg        r_next_known;
    reg        r_open;
    reg [1:0]  r_phase;
    reg        r_mid;
    reg [8:0]  r_ready;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            r2_valid     <= 1'b0;
            r2_event     <= EVENT_RETURN;
            r2_channel   <= 5'd0;
            r2_exists    <= 1'b0;
            r2_start     <= 1'b0;
            r2_first     <= 9'd0;
            r2_last      <= 9'd0;
            r2_units     <= 9'd0;
            r2_words     <= 12'd0;
            r2_link      <= 16'd0;
            r2_tail_read <= 1'b0;
            r2_ahead     <= 1'b0;
            r_nonempty   <= 1'b0;
            r_head       <= 9'd0;
            r_word       <= 3'd0;
            r_tail       <= 9'd0;
            r_info_valid <= 1'b0;
            r_info_last  <= 1'b0;
            r_info_next  <= 9'd0;
            r_next_known <= 1'b0;
            r_open       <= 1'b0;
            r_phase      <= 2'd0;
            r_mid        <= 1'b0;
            r_ready      <= 9'd0;
        end else if (!s2_stall) begin
            r2_valid     <= select;
            r2_channel   <= select_slot;
            r2_event     <= select_event;
            r2_exists    <= !take_request || pending_exists;
            r2_start     <= pending_start;
            r2_first     <= handover_first;
            r2_last      <= handover_last;
            r2_units     <= handover_units;
            r2_words     <= handover_words;
            r2_link      <= return_data;
            r2_tail_read <= fetch_tail;
            r2_ahead     <= take_return ? fetch_ahead : fetch_found_ahead;
            r_tail       <= tail[other_index];
            if (take_request) begin
                r_nonempty   <= nonempty[pending_index];
                r_head       <= head[pending_index];
                r_word       <= word[pending_index];
                r_info_valid <= info_valid[pending_index];
                r_info_last  <= info_last[pending_index];
                r_info_next  <= info_next[pending_index];
                r_next_known <= next_known[pending_index];
                r_open       <= open[pending_index];
                r_phase      <= phase[pending_index];
                r_mid        <= mid[pending_index];
                r_ready      <= ready_count[pending_index];
            end else begin
                r_nonempty   <= nonempty[other_index];
                r_head       <= head[other_index];
                r_word       <= word[other_index];
                r_info_valid <= info_valid[other_index];
                r_info_last  <= info_last[other_index];
                r_info_next  <= info_next[other_index];
                r_next_known <= next_known[other_index];
                r_open       <= open[other_index];
                r_phase      <= phase[other_index];
                r_mid        <= mid[other_index];
                r_ready      <= ready_count[other_index];
            end
        end
    end


    // The OFDM engine has two channels and works in one cycle. The SC-QAM
    // engine takes the 1-of-N state selection into a stage of its own.
    wire        s2_valid;
    wire [2:0]  s2_event;
    wire [4:0]  s2_channel;
    wire        s2_exists;
    wire        s2_start;
    wire [8:0]  s2_first;
    wire [8:0]  s2_last;
    wire [8:0]  s2_units;
    wire [11:0] s2_words;
    wire [15:0] s2_link;
    wire        s2_tail_read;
    wire        s2_ahead;
    wire        s_nonempty;
    wire [8:0]  s_head;
    wire [2:0]  s_word;
    wire [8:0]  s_tail;
    wire        s_info_valid;
    wire        s_info_last;
    wire [5:0]  s_info_bytes;
    wire [8:0]  s_info_next;
    wire        s_next_known;
    wire        s_ahead_valid;
    wire        s_ahead_last;
    wire [5:0]  s_ahead_bytes;
    wire [8:0]  s_ahead_next;
    wire        s_ahead_known;
    wire        s_open;
    wire [1:0]  s_phase;
    wire        s_mid;
    wire [8:0]  s_ready;
    wire [11:0] s_depth;

    generate
        if (PIPELINED != 0) begin : g_registered
            assign s2_valid = r2_valid;
            assign s2_event = r2_event;
            assign s2_channel = r2_channel;
            assign s2_exists = r2_exists;
            assign s2_start = r2_start;
            assign s2_first = r2_first;
            assign s2_last = r2_last;
            assign s2_units = r2_units;
            assign s2_words = r2_words;
            assign s2_link = r2_link;
            assign s2_tail_read = r2_tail_read;
            assign s2_ahead = r2_ahead;
            assign s_nonempty = r_nonempty;
            assign s_head = r_head;
            assign s_word = r_word;
            assign s_tail = r_tail;
            assign s_info_valid = r_info_valid;
            assign s_info_last = r_info_last;
            assign s_info_bytes = 6'd0;
            assign s_info_next = r_info_next;
            assign s_next_known = r_next_known;
            assign s_ahead_valid = 1'b0;
            assign s_ahead_last = 1'b0;
            assign s_ahead_bytes = 6'd0;
            assign s_ahead_next = 9'd0;
            assign s_ahead_known = 1'b0;
            assign s_open = r_open;
            assign s_phase = r_phase;
            assign s_mid = r_mid;
            assign s_ready = r_ready;
            assign s_depth = 12'd0;
            assign pending_bytes = 6'd0;
        end else begin : g_direct
            assign s2_valid = select;
            assign s2_event = select_event;
            assign s2_channel = select_slot;
            assign s2_exists = !take_request || pending_exists;
            assign s2_start = pending_start;
            assign s2_first = handover_first;
            assign s2_last = handover_last;
            assign s2_units = handover_units;
            assign s2_words = handover_words;
            assign s2_link = return_data;
            assign s2_tail_read = fetch_tail;
            assign s2_ahead = take_return ? fetch_ahead : fetch_found_ahead;
            assign s_nonempty = nonempty[select_index];
            assign s_head = head[select_index];
            assign s_word = word[select_index];
            assign s_tail = tail[select_index];
            assign s_info_valid = info_valid[select_index];
            assign s_info_last = info_last[select_index];
            assign s_info_bytes = info_bytes[select_index];
            assign s_info_next = info_next[select_index];
            assign s_next_known = next_known[select_index];
            assign s_ahead_valid = ahead_valid[select_index];
            assign s_ahead_last = ahead_last[select_index];
            assign s_ahead_bytes = ahead_bytes[select_index];
            assign s_ahead_next = ahead_next[select_index];
            assign s_ahead_known = ahead_known[select_index];
            assign s_open = open[select_index];
            assign s_phase = phase[select_index];
            assign s_mid = mid[select_index];
            assign s_ready = ready_count[select_index];
            assign s_depth = depth[select_index];
            assign pending_bytes = info_bytes[pending_index];
        end
    endgenerate

    // ------------------------------------------------------------------
    // STAGE 2 UPDATE
    // ------------------------------------------------------------------

    wire [2:0] last_word  = ((OFDM != 0) && s_info_last) ? s_info_bytes[5:3] : 3'd7;
    wire       cell_end   = (s_word == last_word);
    wire       packet_end = (OFDM != 0) ? (cell_end && s_info_last) : (cell_end && (s_phase == 2'd2));
    wire [7:0] last_keep  = (8'd2 << s_info_bytes[2:0]) - 8'd1;

    wire       opens  = s2_start && !s_open && !abandon[s2_channel[SLOT_BITS-1:0]] && (s_ready != 9'd0);
    wire       serves = s2_exists && s_nonempty && (opens || (!s2_start && s_open));

    reg        n_nonempty;
    reg [8:0]  n_head;
    reg [2:0]  n_word;
    reg [8:0]  n_tail;
    reg        n_info_valid;
    reg        n_info_last;
    reg [5:0]  n_info_bytes;
    reg [8:0]  n_info_next;
    reg        n_next_known;
    reg        n_ahead_valid;
    reg        n_ahead_last;
    reg [5:0]  n_ahead_bytes;
    reg [8:0]  n_ahead_next;
    reg        n_ahead_known;
    reg        n_open;
    reg [1:0]  n_phase;
    reg        n_mid;
    reg        n_abandon_clear;
    reg [8:0]  n_ready;
    reg [11:0] n_depth;
    reg        leave_cell;

    always @(*) begin
        n_nonempty      = s_nonempty;
        n_head          = s_head;
        n_word          = s_word;
        n_tail          = s_tail;
        n_info_valid    = s_info_valid;
        n_info_last     = s_info_last;
        n_info_bytes    = s_info_bytes;
        n_info_next     = s_info_next;
        n_next_known    = s_next_known;
        n_ahead_valid   = s_ahead_valid;
        n_ahead_last    = s_ahead_last;
        n_ahead_bytes   = s_ahead_bytes;
        n_ahead_next    = s_ahead_next;
        n_ahead_known   = s_ahead_known;
        n_open          = s_open;
        n_phase         = s_phase;
        n_mid           = s_mid;
        n_abandon_clear = 1'b0;
        n_ready         = s_ready;
        n_depth         = s_depth;
        leave_cell      = 1'b0;

        case (s2_event)
            EVENT_RETURN: begin
                // a link read while the cell was the tail has a stale next field
                if (s2_ahead) begin
                    n_ahead_valid = 1'b1;
                    n_ahead_last  = s2_link[6];
                    n_ahead_bytes = s2_link[5:0];
                    if (!s2_link[6] || !s2_tail_read) begin
                        n_ahead_next  = s2_link[15:7];
                        n_ahead_known = 1'b1;
                    end
                end else begin
                    n_info_valid = 1'b1;
                    n_info_last  = s2_link[6];
                    n_info_bytes = s2_link[5:0];
                    if (!s2_link[6] || !s2_tail_read) begin
                        n_info_next  = s2_link[15:7];
                        n_next_known = 1'b1;
                    end
                end
            end

            EVENT_REQUEST: begin
                if (serves) begin
                    n_depth = s_depth - 12'd1;
                    if (opens) begin
                        n_open  = 1'b1;
                        n_mid   = 1'b1;
                        n_ready = s_ready - 9'd1;
                    end
                    if (cell_end) begin
                        leave_cell = 1'b1;
                        if (packet_end) begin
                            n_open = 1'b0;
                        end
                        if (OFDM == 0) begin
                            n_phase = (s_phase == 2'd2) ? 2'd0 : s_phase + 2'd1;
                        end
                        if (packet_end && s_info_last) begin
                            n_mid = 1'b0;
                        end
                    end else begin
                        n_word = s_word + 3'd1;
                    end
                end
            end

            EVENT_HANDOVER: begin
                if (s_nonempty) begin
                    if (s_head == s_tail) begin
                        n_info_next  = s2_first;
                        n_next_known = 1'b1;
                    end
                    if (s_next_known && (s_info_next == s_tail)) begin
                        n_ahead_next  = s2_first;
                        n_ahead_known = 1'b1;
                    end
                end else begin
                    n_nonempty   = 1'b1;
                    n_head       = s2_first;
                    n_word       = 3'd0;
                    n_phase      = 2'd0;
                    n_info_valid = 1'b0;
                    n_next_known = 1'b0;
                end
                n_tail  = s2_last;
                n_ready = s_ready + s2_units;
                n_depth = s_depth + s2_words;
            end

            EVENT_PURGE: begin
                leave_cell = 1'b1;
                n_depth    = s_depth - {8'd0, {1'b0, last_word} + 4'd1 - {1'b0, s_word}};
                n_open     = 1'b0;
                if ((OFDM == 0) && (s_phase == 2'd0) && (s_word == 3'd0) && !s_open) begin
                    n_ready = s_ready - 9'd1;
                end
                if (OFDM == 0) begin
                    n_phase = (s_phase == 2'd2) ? 2'd0 : s_phase + 2'd1;
                end
                if (s_info_last) begin
                    n_mid           = 1'b0;
                    n_phase         = 2'd0;
                    n_abandon_clear = 1'b1;
                end
            end

            default: begin
            end
        endcase

        // move to the next cell, or the queue runs empty
        if (leave_cell) begin
            n_word        = 3'd0;
            n_info_valid  = s_ahead_valid;
            n_info_last   = s_ahead_last;
            n_info_bytes  = s_ahead_bytes;
            n_info_next   = s_ahead_next;
            n_next_known  = s_ahead_valid && s_ahead_known;
            n_ahead_valid = 1'b0;
            n_ahead_known = 1'b0;
            if (s_next_known) begin
                n_head = s_info_next;
            end else begin
                n_nonempty = 1'b0;
            end
        end
    end

    assign s2_commit = s2_valid && !s2_stall;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
                nonempty[slot_index]    <= 1'b0;
                head[slot_index]        <= 9'd0;
                word[slot_index]        <= 3'd0;
                tail[slot_index]        <= 9'd0;
                info_valid[slot_index]  <= 1'b0;
                info_last[slot_index]   <= 1'b0;
                info_next[slot_index]   <= 9'd0;
                next_known[slot_index]  <= 1'b0;
                open[slot_index]        <= 1'b0;
                phase[slot_index]       <= 2'd0;
                mid[slot_index]         <= 1'b0;
                abandon[slot_index]     <= 1'b0;
                ready_count[slot_index] <= 9'd0;
            end
        end else begin
            for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
                if (s2_commit && (s2_channel == slot_index[4:0]) && s2_exists) begin
                    nonempty[slot_index]    <= n_nonempty;
                    head[slot_index]        <= n_head;
                    word[slot_index]        <= n_word;
                    info_valid[slot_index]  <= n_info_valid;
                    info_last[slot_index]   <= n_info_last;
                    info_next[slot_index]   <= n_info_next;
                    next_known[slot_index]  <= n_next_known;
                    open[slot_index]        <= n_open;
                    phase[slot_index]       <= n_phase;
                    mid[slot_index]         <= n_mid;
                    ready_count[slot_index] <= n_ready;
                    if (s2_event == EVENT_HANDOVER) begin
                        tail[slot_index] <= n_tail;
                    end
                    abandon[slot_index]     <= (abandon[slot_index] || (domain_reset && mid[slot_index])) && !n_abandon_clear;
                end else begin
                    abandon[slot_index] <= abandon[slot_index] || (domain_reset && mid[slot_index]);
                end
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (slot_index = 0; slot_index < OFDM_SLOTS; slot_index = slot_index + 1) begin
                info_bytes[slot_index]  <= 6'd0;
                ahead_valid[slot_index] <= 1'b0;
                ahead_last[slot_index]  <= 1'b0;
                ahead_bytes[slot_index] <= 6'd0;
                ahead_next[slot_index]  <= 9'd0;
                ahead_known[slot_index] <= 1'b0;
                depth[slot_index]       <= 12'd0;
            end
        end else if (OFDM != 0) begin
            for (slot_index = 0; slot_index < OFDM_SLOTS; slot_index = slot_index + 1) begin
                if (s2_commit && (s2_channel == slot_index[4:0]) && s2_exists) begin
                    info_bytes[slot_index]  <= n_info_bytes;
                    ahead_valid[slot_index] <= n_ahead_valid;
                    ahead_last[slot_index]  <= n_ahead_last;
                    ahead_bytes[slot_index] <= n_ahead_bytes;
                    ahead_next[slot_index]  <= n_ahead_next;
                    ahead_known[slot_index] <= n_ahead_known;
                    depth[slot_index]       <= n_depth;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // OUTPUT REGISTERS
    // ------------------------------------------------------------------

    assign link_read_valid = link_wanted && !link_append_valid;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            link_wanted       <= 1'b0;
            link_read_cell    <= 9'd0;
            link_append_valid <= 1'b0;
            link_append_cell  <= 9'd0;
            link_append_next  <= 9'd0;
            read_valid        <= 1'b0;
            read_cell         <= 9'd0;
            read_word         <= 3'd0;
            free_valid        <= 1'b0;
            free_channel      <= 5'd0;
            free_cell         <= 9'd0;
            response_push     <= 1'b0;
            response_null     <= 1'b0;
            response_first    <= 1'b0;
            response_last     <= 1'b0;
            response_keep     <= 8'd0;
            return_valid      <= 1'b0;
            return_data       <= 16'd0;
            fetch_outstanding <= 1'b0;
            fetch_channel     <= 5'd0;
            fetch_tail        <= 1'b0;
            fetch_ahead       <= 1'b0;
        end else begin
            if (link_read_valid && link_read_ready) begin
                link_wanted <= 1'b0;
            end
            if (link_append_valid && link_append_ready) begin
                link_append_valid <= 1'b0;
            end
            if (read_valid && read_ready) begin
                read_valid <= 1'b0;
            end
            if (free_valid && free_ready) begin
                free_valid <= 1'b0;
            end

            if (link_return_valid) begin
                return_valid <= 1'b1;
                return_data  <= link_return_data;
            end else if (select && take_return) begin
                return_valid <= 1'b0;
            end

            if (select && take_return) begin
                fetch_outstanding <= 1'b0;
            end else if (select && take_fetch) begin
                fetch_outstanding <= 1'b1;
                fetch_channel     <= fetch_slot;
                fetch_ahead       <= fetch_found_ahead;
            end

            response_push <= 1'b0;

            if (s2_commit) begin
                case (s2_event)
                    EVENT_REQUEST: begin
                        response_push  <= 1'b1;
                        response_null  <= !serves;
                        response_first <= opens;
                        response_last  <= packet_end;
                        response_keep  <= (packet_end && (OFDM != 0)) ? last_keep : 8'hFF;
                        if (serves) begin
                            read_valid <= 1'b1;
                            read_cell  <= s_head;
                            read_word  <= s_word;
                            if (cell_end) begin
                                free_valid   <= 1'b1;
                                free_channel <= CHANNEL_BASE + s2_channel;
                                free_cell    <= s_head;
                            end
                        end
                    end

                    EVENT_HANDOVER: begin
                        if (s_nonempty) begin
                            link_append_valid <= 1'b1;
                            link_append_cell  <= s_tail;
                            link_append_next  <= s2_first;
                        end
                    end

                    EVENT_PURGE: begin
                        free_valid   <= 1'b1;
                        free_channel <= CHANNEL_BASE + s2_channel;
                        free_cell    <= s_head;
                    end

                    EVENT_FETCH: begin
                        link_wanted    <= 1'b1;
                        link_read_cell <= s2_ahead ? s_info_next : s_head;
                        fetch_tail     <= s2_ahead ? (s_info_next == s_tail) : (s_head == s_tail);
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

endmodule

`default_nettype wire
