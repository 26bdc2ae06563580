// SC-QAM release: shared pacing engine, null TS insertion and the SC-QAM output port.
module dsrx_scq_release #(
    parameter NUM_CHANNELS = 32
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        domain_reset,

    output reg  [63:0] scq_data,
    output reg  [4:0]  scq_channel,
    output reg         scq_sop,
    output reg         scq_eop,
    output reg         scq_valid,
    input  wire        scq_ready,

    output reg         scq_request_valid,
    output reg  [4:0]  scq_request_channel,
    output reg         scq_request_start,
    input  wire        scq_response_valid,
    input  wire        scq_response_null,
    input  wire [63:0] scq_response_data,
    input  wire [31:0] scq_level,

    input  wire        scq_config_write,
    input  wire        scq_config_read,
    input  wire [8:0]  scq_config_address,
    input  wire [31:0] scq_config_data,
    output reg  [31:0] scq_config_read_data
);

    localparam CHANNELS = NUM_CHANNELS - 2;     // SC-QAM channels 0 to NUM_CHANNELS-3
    localparam [5:0] CHANNEL_LIMIT = NUM_CHANNELS[5:0] - 6'd2;
    localparam ENTRIES = CHANNELS;              // ring length, one entry per SC-QAM channel
    localparam FIFO_DEPTH = 6;
    localparam [2:0] FIFO_LAST = FIFO_DEPTH - 1;
    localparam LAST_WORD = 5'd23;
    localparam REGISTER_RATE = 4'd3;
    localparam REGISTER_UNDERFLOWS = 4'd6;

    // BOUNDARY REGISTERS
    reg        response_valid;
    reg        response_null;
    reg [63:0] response_data;
    reg [31:0] level;
    reg        config_write;
    reg [8:0]  config_address;
    reg [23:0] write_data;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            response_valid <= 1'b0;
            response_null <= 1'b0;
            level <= 32'd0;
            config_write <= 1'b0;
            config_address <= 9'd0;
            write_data <= 24'd0;
        end else begin
            response_valid <= scq_response_valid;
            response_null <= scq_response_null;
            level <= scq_level;
            config_write <= scq_config_write;
            config_address <= scq_config_address;
            write_data <= scq_config_data[23:0];
        end
    end

    always @(posedge clk) begin
        response_data <= scq_response_data;
    end

    // VISIT COUNTER AND RING PHASE
    // The rings turn by one entry every cycle, so entry k holds channel phase + k (modulo
    // ENTRIES). A lap of 32 visits turns them 32 - ENTRIES entries more than a whole turn, so the
    // visited channel sits at one entry, the tap, for a whole lap, and the tap steps back by as
    // many entries at the end of each lap. With an even ring the tap is always an even entry,
    // which halves the tap muxes, so NUM_CHANNELS must be even. Counter, phase and tap ignore
    // domain_reset.
    localparam [3:0] TAP_STEP = (32 - ENTRIES) / 2;
    localparam [3:0] TAP_BACK = ENTRIES / 2 - TAP_STEP;

    reg [4:0] visit;
    reg [4:0] phase;
    reg [3:0] tap_pair;                  // the tap is entry 2 * tap_pair

    wire [4:0] phase_next = (phase == ENTRIES - 1) ? 5'd0 : phase + 5'd1;
    wire [4:0] tap = {tap_pair, 1'b0};
    wire       ring_visit = ({1'b0, visit} < CHANNEL_LIMIT);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            visit <= 5'd0;
            phase <= 5'd0;
            tap_pair <= 4'd0;
        end else begin
            visit <= visit + 5'd1;
            phase <= phase_next;
            if (visit == 5'd31) begin
                tap_pair <= (tap_pair < TAP_STEP) ? tap_pair + TAP_BACK : tap_pair - TAP_STEP;
            end
        end
    end

    // entry of a channel in a ring whose entry 0 holds channel base
    function [4:0] ring_entry;
        input [4:0] channel;
        input [4:0] base;
        begin
            ring_entry = (channel < base) ? channel - base + ENTRIES[4:0] : channel - base;
        end
    endfunction

    // The visited channel moves to the entry below the tap at the edge.
    wire [4:0] back_entry = (tap == 5'd0) ? ENTRIES[4:0] - 5'd1 : tap - 5'd1;

    // RATE RING
    // A write lands at the entry that holds its channel after the coming edge.
    reg [23:0] rate [0:ENTRIES-1];

    wire [3:0]  config_register = config_address[3:0];
    wire [4:0]  write_channel = config_address[8:4];
    wire        rate_write = config_write && (config_register == REGISTER_RATE) &&
                             ({1'b0, write_channel} < CHANNEL_LIMIT);
    wire [4:0]  rate_entry = ring_entry(write_channel, phase_next);
    wire [23:0] visit_rate = rate[tap];

    always @(posedge clk or negedge reset_n) begin : rate_ring
        integer i;

        if (!reset_n) begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                rate[i] <= 24'd0;
            end
        end else begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (rate_write && (rate_entry == i[4:0])) begin
                    rate[i] <= write_data;
                end else begin
                    rate[i] <= rate[(i + 1) % ENTRIES];
                end
            end
        end
    end

    // CONFIGURATION READS
    // Read data is combinational from the rings, because the configuration side takes it one core
    // cycle after the clk_d4 edge that captured the read. The path from here to that core
    // register is therefore a one-core-cycle path. The entry to read is registered beside the
    // address, which keeps the modulo subtraction off that path.
    reg [15:0] underflows [0:ENTRIES-1];
    reg [4:0]  read_entry;
    reg        read_built;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_entry <= 5'd0;
            read_built <= 1'b0;
        end else begin
            read_entry <= ring_entry(scq_config_address[8:4], phase_next);
            read_built <= ({1'b0, scq_config_address[8:4]} < CHANNEL_LIMIT);
        end
    end

    always @(*) begin
        if (read_built && (config_register == REGISTER_RATE)) begin
            scq_config_read_data = {8'd0, rate[read_entry]};
        end else if (read_built && (config_register == REGISTER_UNDERFLOWS)) begin
            scq_config_read_data = {16'd0, underflows[read_entry]};
        end else begin
            scq_config_read_data = 32'd0;
        end
    end

    // CHANNEL STATE
    reg [CHANNELS-1:0] pending;
    reg [CHANNELS-1:0] started;

    wire [31:0] pending_all = {{(32 - CHANNELS){1'b0}}, pending};
    wire [31:0] started_all = {{(32 - CHANNELS){1'b0}}, started};

    // Start responses report underflows one cycle after entry.
    reg        underflow_event;
    reg [4:0]  underflow_channel;

    // PACING
    // Each step is a multiple of 32, so the accumulators keep only bits 23:5.
    reg [18:0] accumulator [0:ENTRIES-1];
    reg        clear_active;             // accumulators read as zero at the tap
    reg [4:0]  clear_count;              // cycles of clearing left after a domain reset

    wire        clearing = domain_reset || clear_active;
    wire [17:0] rate_step = visit_rate[23:6];
    wire        visit_started = started_all[visit];
    wire        visit_level = level[visit];

    // RATE - floor(RATE/64) is formed as RATE + ~step + 1, so that one adder serves all three cases.
    reg [24:0] trim_operand;
    reg        trim_carry;

    always @(*) begin
        if (!visit_started) begin
            trim_operand = 25'd0;
            trim_carry = 1'b0;
        end else if (visit_level) begin
            trim_operand = {7'd0, rate_step};
            trim_carry = 1'b0;
        end else begin
            trim_operand = {7'h7F, ~rate_step};
            trim_carry = 1'b1;
        end
    end

    wire [24:0] trimmed_rate = {1'b0, visit_rate} + trim_operand + {24'd0, trim_carry};
    wire [18:0] visit_accumulator = clearing ? 19'd0 : accumulator[tap];
    wire [25:0] pacing_sum = {7'd0, visit_accumulator} + {1'b0, trimmed_rate};
    wire        slot_due = (pacing_sum[25:19] != 7'd0);

    always @(posedge clk or negedge reset_n) begin : accumulator_ring
        integer i;

        if (!reset_n) begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                accumulator[i] <= 19'd0;
            end
        end else begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (ring_visit && (back_entry == i[4:0])) begin
                    accumulator[i] <= pacing_sum[18:0];
                end else begin
                    accumulator[i] <= accumulator[(i + 1) % ENTRIES];
                end
            end
        end
    end

    // Accumulators read as zero at the tap during a domain reset and for the whole lap after
    // it, so that every channel starts again from zero at its first visit after the release.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clear_active <= 1'b0;
            clear_count <= 5'd0;
        end else if (domain_reset) begin
            clear_active <= 1'b1;
            clear_count <= 5'd31;
        end else if (clear_active) begin
            clear_active <= (clear_count != 5'd0);
            clear_count <= clear_count - 5'd1;
        end
    end

    // UNDERFLOW RING
    // An underflow waits in one of two holding slots until its channel reaches the tap. Between
    // two start responses come the other 23 responses of a TS, and a slot empties within 32
    // cycles, so no third underflow can arrive while both slots are held.
    reg [1:0] underflow_held;
    reg [4:0] held_channel [0:1];

    wire [1:0] underflow_hit = {underflow_held[1] && (held_channel[1] == visit),
                                underflow_held[0] && (held_channel[0] == visit)};
    wire [1:0] underflow_kept = underflow_held & ~underflow_hit;

    wire [16:0] underflow_sum = {1'b0, underflows[tap]} + {16'd0, underflow_hit[0]} +
                                {16'd0, underflow_hit[1]};
    wire [15:0] underflow_next = underflow_sum[16] ? 16'hFFFF : underflow_sum[15:0];

    always @(posedge clk or negedge reset_n) begin : underflow_ring
        integer i;

        if (!reset_n) begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                underflows[i] <= 16'd0;
            end
        end else begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (ring_visit && (back_entry == i[4:0])) begin
                    underflows[i] <= underflow_next;
                end else begin
                    underflows[i] <= underflows[(i + 1) % ENTRIES];
                end
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            underflow_held <= 2'b00;
            held_channel[0] <= 5'd0;
            held_channel[1] <= 5'd0;
        end else begin
            underflow_held <= underflow_kept;
            if (underflow_event && !underflow_kept[0]) begin
                underflow_held[0] <= 1'b1;
                held_channel[0] <= underflow_channel;
            end else if (underflow_event) begin
                underflow_held[1] <= 1'b1;
                held_channel[1] <= underflow_channel;
            end
        end
    end

    // ROUND-ROBIN SEARCH
    // The search pointer steps one channel per cycle and stops on a pending slot until it is
    // taken. It runs ahead while a TS is being sent, so back-to-back slots lose no cycle.
    reg  [4:0] search;
    wire       pick_valid = pending_all[search];
    wire       pick_go = started_all[search] || level[search];
    reg        pick_take;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            search <= 5'd0;
        end else if (domain_reset) begin
            search <= 5'd0;
        end else if (!pick_valid || pick_take) begin
            search <= search + 5'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin : channel_update
        integer i;

        if (!reset_n) begin
            pending <= {CHANNELS{1'b0}};
            started <= {CHANNELS{1'b0}};
        end else if (domain_reset) begin
            pending <= {CHANNELS{1'b0}};
            started <= {CHANNELS{1'b0}};
        end else begin
            for (i = 0; i < CHANNELS; i = i + 1) begin
                if (slot_due && visit == i[4:0]) begin
                    pending[i] <= 1'b1;
                end else if (pick_take && search == i[4:0]) begin
                    pending[i] <= 1'b0;
                end
                if (pick_take && pick_go && search == i[4:0]) begin
                    started[i] <= 1'b1;
                end else if (underflow_event && underflow_channel == i[4:0]) begin
                    started[i] <= 1'b0;
                end
            end
        end
    end

    // TS ENGINE
    reg        busy;
    reg        local_null;         // TS made here, no queue requests
    reg [4:0]  ts_channel;
    reg [4:0]  ts_count;
    reg [2:0]  drain_count;        // cycles left to drop responses after a domain reset
    reg [3:0]  outstanding;
    reg [2:0]  fifo_count;
    wire       port_take;

    // A word taken by the port frees its credit in the same cycle, and a word reaches the port
    // in the cycle it arrives when the FIFO is empty. The request loop is then six cycles long,
    // and six entries carry one word per cycle.
    wire [3:0] committed = {1'b0, fifo_count} + outstanding - {3'd0, port_take};
    wire       credit = committed < FIFO_DEPTH;
    wire       issue = busy && !local_null && credit;
    wire       local_write = busy && local_null && (outstanding == 4'd0) &&
                             (fifo_count < FIFO_DEPTH);
    wire       ts_done = (issue || local_write) && (ts_count == LAST_WORD);

    wire discard = (drain_count != 3'd0);

    always @(*) begin
        pick_take = !busy && pick_valid && !discard && !domain_reset;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            local_null <= 1'b0;
            ts_channel <= 5'd0;
            ts_count <= 5'd0;
        end else if (domain_reset) begin
            busy <= 1'b0;
            local_null <= 1'b0;
            ts_channel <= 5'd0;
            ts_count <= 5'd0;
        end else if (pick_take) begin
            busy <= 1'b1;
            local_null <= !pick_go;
            ts_channel <= search;
            ts_count <= 5'd0;
        end else if (ts_done) begin
            busy <= 1'b0;
        end else if (issue || local_write) begin
            ts_count <= ts_count + 5'd1;
        end
    end

    // QUEUE REQUESTS
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scq_request_valid <= 1'b0;
            scq_request_channel <= 5'd0;
            scq_request_start <= 1'b0;
        end else begin
            scq_request_valid <= issue && !domain_reset;
            scq_request_channel <= ts_channel;
            scq_request_start <= (ts_count == 5'd0);
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            outstanding <= 4'd0;
        end else if (domain_reset || discard) begin
            outstanding <= 4'd0;
        end else begin
            outstanding <= outstanding + {3'd0, issue} - {3'd0, response_valid};
        end
    end

    // The queue may or may not answer requests that meet a domain reset. Responses are
    // dropped for seven cycles after it, which is longer than the four-cycle response budget.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            drain_count <= 3'd0;
        end else if (domain_reset) begin
            drain_count <= 3'd7;
        end else if (discard) begin
            drain_count <= drain_count - 3'd1;
        end
    end

    // RESPONSES
    // Every TS asks for exactly 24 words and responses come in order, so a word counter replaces
    // per-request tags.
    reg  [4:0] response_index;
    wire       response_start = (response_index == 5'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            response_index <= 5'd0;
        end else if (domain_reset || discard) begin
            response_index <= 5'd0;
        end else if (response_valid) begin
            response_index <= (response_index == LAST_WORD) ? 5'd0 : response_index + 5'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            underflow_event <= 1'b0;
            underflow_channel <= 5'd0;
        end else begin
            underflow_event <= response_valid && response_start && response_null && !discard &&
                               !domain_reset;
            underflow_channel <= ts_channel;
        end
    end

    // NULL TS WORDS
    function [63:0] null_word;
        input [4:0] index;
        begin
            if (index == 5'd0) begin
                null_word = 64'hFFFF_FFFF_10FF_1F47;
            end else if (index == LAST_WORD) begin
                null_word = 64'h0000_0000_FFFF_FFFF;
            end else begin
                null_word = 64'hFFFF_FFFF_FFFF_FFFF;
            end
        end
    endfunction

    // OUTPUT FIFO
    // Entries hold data alone. Words of different TS never interleave, so the port counts sop
    // and eop itself. Credits keep at most six words of a TS between the engine and the port, so
    // the engine is still on a TS while its first word arrives and leaves, and ts_channel names
    // the channel of that word and of an underflow it reports.
    reg [63:0] fifo_data [0:FIFO_DEPTH-1];
    reg [2:0]  fifo_write_pointer;
    reg [2:0]  fifo_read_pointer;
    reg [4:0]  output_index;

    wire        response_write = response_valid && !discard && !domain_reset;
    wire        word_arrives = response_write || local_write;
    wire [4:0]  write_index = response_write ? response_index : ts_count;
    wire [63:0] write_word = (response_write && !response_null) ? response_data :
                             null_word(write_index);

    wire fifo_empty = (fifo_count == 3'd0);
    wire port_load = !scq_valid || scq_ready;
    wire fifo_write = word_arrives && !(fifo_empty && port_load);
    wire fifo_read = !fifo_empty && port_load;

    assign port_take = head_valid && port_load;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fifo_write_pointer <= 3'd0;
            fifo_read_pointer <= 3'd0;
            fifo_count <= 3'd0;
        end else if (domain_reset) begin
            fifo_write_pointer <= 3'd0;
            fifo_read_pointer <= 3'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_write) begin
                fifo_write_pointer <= (fifo_write_pointer == FIFO_LAST) ? 3'd0 :
                                      fifo_write_pointer + 3'd1;
            end
            if (fifo_read) begin
                fifo_read_pointer <= (fifo_read_pointer == FIFO_LAST) ? 3'd0 :
                                     fifo_read_pointer + 3'd1;
            end
            fifo_count <= fifo_count + {2'd0, fifo_write} - {2'd0, fifo_read};
        end
    end

    always @(posedge clk) begin
        if (fifo_write) begin
            fifo_data[fifo_write_pointer] <= write_word;
        end
    end

    wire [63:0] fifo_word = fifo_data[fifo_read_pointer];

    // SC-QAM PORT
    // The head is the FIFO's first word, or the arriving word when the FIFO is empty. It moves
    // into the port registers whenever they are empty or being taken.
    reg         head_valid;
    reg  [63:0] head_data;
    reg  [4:0]  head_channel;
    reg  [4:0]  port_channel;           // channel of the TS on the port

    always @(*) begin
        head_valid = (!fifo_empty || word_arrives) && !domain_reset;
        head_data = fifo_empty ? write_word : fifo_word;
        if (output_index == 5'd0) begin
            head_channel = ts_channel;
        end else begin
            head_channel = port_channel;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            output_index <= 5'd0;
            port_channel <= 5'd0;
        end else if (domain_reset) begin
            output_index <= 5'd0;
        end else if (port_take) begin
            output_index <= (output_index == LAST_WORD) ? 5'd0 : output_index + 5'd1;
            port_channel <= head_channel;
        end
    end

    // Port registers, cleared while the domain is in reset
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scq_valid <= 1'b0;
            scq_data <= 64'd0;
            scq_channel <= 5'd0;
            scq_sop <= 1'b0;
            scq_eop <= 1'b0;
        end else if (domain_reset) begin
            scq_valid <= 1'b0;
            scq_data <= 64'd0;
            scq_channel <= 5'd0;
            scq_sop <= 1'b0;
            scq_eop <= 1'b0;
        end else if (port_take) begin
            scq_valid <= 1'b1;
            scq_data <= head_data;
            scq_channel <= head_channel;
            scq_sop <= output_index == 5'd0;
            scq_eop <= output_index == LAST_WORD;
        end else if (scq_ready) begin
            scq_valid <= 1'b0;
            scq_data <= 64'd0;
            scq_channel <= 5'd0;
            scq_sop <= 1'b0;
            scq_eop <= 1'b0;
        end
    end

endmodule
