// Ingress frame parser that checks the headers and realigns the payload.
`default_nettype none

module dsrx_parser (
    input  wire        clk,
    input  wire        reset_n,

    // INGRESS
    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    input  wire        ready_enable,

    // HEADER RECORD
    output reg         header_valid,
    output reg  [31:0] header_session,
    output reg  [15:0] header_sequence,
    output reg  [10:0] header_length,

    // PAYLOAD
    output reg         payload_valid,
    output reg  [63:0] payload_data,
    output reg  [3:0]  payload_bytes,
    output reg         payload_last,
    output reg         payload_short,

    output reg         parser_malformed
);

    localparam [1:0] PHASE_HEADER  = 2'd0;
    localparam [1:0] PHASE_PAYLOAD = 2'd1;
    localparam [1:0] PHASE_DISCARD = 2'd2;

    localparam [7:0] PROTOCOL_L2TP = 8'd115;

    // INPUT REGISTERS
    reg [63:0] beat_data;
    reg [7:0]  beat_keep;
    reg        beat_last;
    reg        beat_valid;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            s_axis_tready <= 1'b0;
            beat_valid <= 1'b0;
            beat_keep <= 8'd0;
            beat_last <= 1'b0;
        end else begin
            s_axis_tready <= ready_enable;
            beat_valid <= s_axis_tvalid & s_axis_tready;
            beat_keep <= s_axis_tkeep;
            beat_last <= s_axis_tlast;
        end
    end

    always @(posedge clk) begin
        beat_data <= s_axis_tdata;
    end

    wire [7:0] lane0 = beat_data[7:0];
    wire [7:0] lane1 = beat_data[15:8];
    wire [7:0] lane2 = beat_data[23:16];
    wire [7:0] lane3 = beat_data[31:24];
    wire [7:0] lane4 = beat_data[39:32];
    wire [7:0] lane5 = beat_data[47:40];
    wire [7:0] lane6 = beat_data[55:48];
    wire [7:0] lane7 = beat_data[63:56];

    // BYTE ENABLES
    wire keep_full = beat_keep == 8'hFF;
    wire keep_contiguous = beat_keep[0] & ((beat_keep & (beat_keep + 8'd1)) == 8'd0);
    wire keep_good = beat_last ? keep_contiguous : keep_full;

    reg [3:0] keep_count;

    always @(*) begin
        case (beat_keep)
            8'h01:   keep_count = 4'd1;
            8'h03:   keep_count = 4'd2;
            8'h07:   keep_count = 4'd3;
            8'h0F:   keep_count = 4'd4;
            8'h1F:   keep_count = 4'd5;
            8'h3F:   keep_count = 4'd6;
            8'h7F:   keep_count = 4'd7;
            default: keep_count = 4'd8;
        endcase
    end

    wire [3:0] beat_bytes = beat_last ? keep_count : 4'd8;

    // FRAME STATE
    reg [1:0]  phase;
    reg [3:0]  word;
    reg        vlan;
    reg        ipv6;
    reg        header_bad;
    reg [15:0] ip_length;
    reg        length_good;
    reg [10:0] stated_length;
    reg [31:0] session;

    // HEADER FIELDS BY WORD
    wire [15:0] ethertype = {lane4, lane5};
    wire [15:0] inner_ethertype = {lane0, lane1};
    wire ethertype_ipv4 = ethertype == 16'h0800;
    wire ethertype_ipv6 = ethertype == 16'h86DD;
    wire inner_ipv4 = inner_ethertype == 16'h0800;
    wire inner_ipv6 = inner_ethertype == 16'h86DD;

    wire shift6 = vlan ^ ipv6;
    wire [3:0] decision_word = ipv6 ? (vlan ? 4'd8 : 4'd7) : 4'd5;
    wire in_header = beat_valid & (phase == PHASE_HEADER);
    wire at_decision = in_header & (word == decision_word);

    reg        check_bad;
    reg        vlan_next;
    reg        ipv6_next;
    reg [15:0] ip_length_next;
    reg [31:0] session_next;
    reg [15:0] sequence_next;

    always @(*) begin
        check_bad = 1'b0;
        vlan_next = vlan;
        ipv6_next = ipv6;
        ip_length_next = ip_length;
        session_next = session;
        sequence_next = {lane0, lane1};

        case (word)
            4'd1: begin
                vlan_next = ethertype == 16'h8100;
                ipv6_next = ethertype_ipv6;
                if (ethertype_ipv4) begin
                    check_bad = lane6 != 8'h45;
                end else if (ethertype_ipv6) begin
                    check_bad = lane6[7:4] != 4'h6;
                end else begin
                    check_bad = ethertype != 16'h8100;
                end
            end

            4'd2: begin
                if (vlan) begin
                    ipv6_next = inner_ipv6;
                    if (inner_ipv4) begin
                        check_bad = lane2 != 8'h45;
                        ip_length_next = {lane4, lane5};
                    end else if (inner_ipv6) begin
                        check_bad = lane2[7:4] != 4'h6;
                        ip_length_next = {lane6, lane7};
                    end else begin
                        check_bad = 1'b1;
                    end
                end else if (ipv6) begin
                    check_bad = lane4 != PROTOCOL_L2TP;
                    ip_length_next = {lane2, lane3};
                end else begin
                    check_bad = lane7 != PROTOCOL_L2TP;
                    ip_length_next = {lane0, lane1};
                end
            end

            4'd3: begin
                if (vlan) begin
                    check_bad = (ipv6 ? lane0 : lane3) != PROTOCOL_L2TP;
                end
            end

            4'd4: begin
                if (vlan) begin
                    session_next[31:16] = {lane6, lane7};
                end else begin
                    session_next = {lane2, lane3, lane4, lane5};
                end
            end

            4'd5: begin
                if (vlan) begin
                    session_next[15:0] = {lane0, lane1};
                    sequence_next = {lane4, lane5};
                end
            end

            4'd6: begin
                session_next[31:16] = {lane6, lane7};
            end

            4'd7: begin
                if (vlan) begin
                    session_next = {lane2, lane3, lane4, lane5};
                end else begin
                    session_next[15:0] = {lane0, lane1};
                    sequence_next = {lane4, lane5};
                end
            end

            default: begin
            end
        endcase
    end

    // The sequence number ends in the decision beat, so a frame whose last beat stops inside it
    // is malformed. One that stops after it, with no payload byte, is a truncated packet with an
    // empty payload.
    wire sequence_present = ~beat_last | (shift6 ? beat_keep[5] : beat_keep[1]);
    wire header_pass = ~header_bad & ~check_bad & keep_good & length_good & sequence_present
                       & (session_next != 32'd0);

    // PAYLOAD STATE
    reg [63:0] held;
    reg [3:0]  held_count;
    reg [10:0] remaining;
    reg        payload_shift6;
    reg        flush_pending;

    wire [3:0] shift_bytes = payload_shift6 ? 4'd6 : 4'd2;
    wire [3:0] low_bytes = (beat_bytes < shift_bytes) ? beat_bytes : shift_bytes;
    wire [3:0] present = held_count + low_bytes;
    wire [3:0] tail_bytes = (beat_bytes > shift_bytes) ? beat_bytes - shift_bytes : 4'd0;
    wire       remaining_small = remaining <= 11'd8;
    wire [3:0] need = remaining_small ? remaining[3:0] : 4'd8;
    wire [3:0] held_take = (remaining < {7'd0, held_count}) ? remaining[3:0] : held_count;
    wire [63:0] combined = payload_shift6 ? {beat_data[47:0], held[63:48]} : {beat_data[15:0], held[63:16]};

    wire in_payload = beat_valid & (phase == PHASE_PAYLOAD);
    wire payload_fault = in_payload & ~keep_good;

    // PHASE CONTROL
    reg [1:0]  phase_next;
    reg [3:0]  word_next;
    reg        emit;
    reg [3:0]  emit_bytes;
    reg        emit_last;
    reg        emit_short;
    reg        malformed_next;
    reg        hold_beat;
    reg [3:0]  hold_count_next;
    reg        flush_next;

    always @(*) begin
        phase_next = phase;
        word_next = word;
        emit = 1'b0;
        emit_bytes = need;
        emit_last = 1'b0;
        emit_short = 1'b0;
        malformed_next = 1'b0;
        hold_beat = 1'b0;
        hold_count_next = 4'd8 - shift_bytes;
        flush_next = 1'b0;

        if (flush_pending) begin
            emit = 1'b1;
            emit_bytes = held_take;
            emit_last = 1'b1;
            emit_short = remaining > {7'd0, held_count};
        end

        if (beat_valid) begin
            case (phase)
                PHASE_HEADER: begin
                    word_next = word + 4'd1;
                    if (at_decision) begin
                        word_next = 4'd0;
                        if (header_pass) begin
                            hold_beat = 1'b1;
                            hold_count_next = beat_bytes - (shift6 ? 4'd6 : 4'd2);
                            flush_next = beat_last;
                            phase_next = beat_last ? PHASE_HEADER : PHASE_PAYLOAD;
                        end else begin
                            malformed_next = 1'b1;
                            phase_next = beat_last ? PHASE_HEADER : PHASE_DISCARD;
                        end
                    end else if (beat_last) begin
                        word_next = 4'd0;
                        malformed_next = 1'b1;
                    end
                end

                PHASE_PAYLOAD: begin
                    emit = 1'b1;
                    if (payload_fault) begin
                        // A bad byte enable after the header record can only end the payload
                        // as short, which drops the frame downstream.
                        emit_bytes = held_take;
                        emit_last = 1'b1;
                        emit_short = 1'b1;
                        malformed_next = 1'b1;
                        phase_next = beat_last ? PHASE_HEADER : PHASE_DISCARD;
                    end else if (need <= present) begin
                        if (remaining_small) begin
                            emit_last = 1'b1;
                            phase_next = beat_last ? PHASE_HEADER : PHASE_DISCARD;
                        end else if (beat_last) begin
                            phase_next = PHASE_HEADER;
                            if (tail_bytes == 4'd0) begin
                                emit_last = 1'b1;
                                emit_short = 1'b1;
                            end else begin
                                hold_beat = 1'b1;
                                hold_count_next = tail_bytes;
                                flush_next = 1'b1;
                            end
                        end else begin
                            hold_beat = 1'b1;
                        end
                    end else begin
                        emit_bytes = present;
                        emit_last = 1'b1;
                        emit_short = 1'b1;
                        phase_next = PHASE_HEADER;
                    end
                end

                default: begin
                    if (beat_last) begin
                        phase_next = PHASE_HEADER;
                    end
                end
            endcase
        end
    end

    // BYTE MASK
    reg [63:0] emit_mask;
    integer lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            emit_mask[8*lane +: 8] = ({28'd0, emit_bytes} > lane) ? 8'hFF : 8'h00;
        end
    end

    // STATE REGISTERS
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= PHASE_HEADER;
            word <= 4'd0;
            vlan <= 1'b0;
            ipv6 <= 1'b0;
            header_bad <= 1'b0;
            length_good <= 1'b0;
            held_count <= 4'd0;
            remaining <= 11'd0;
            payload_shift6 <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            flush_pending <= flush_next;

            if (beat_valid) begin
                phase <= phase_next;
                word <= word_next;
            end

            if (in_header) begin
                vlan <= vlan_next;
                ipv6 <= ipv6_next;
                header_bad <= ((word == 4'd0) ? 1'b0 : header_bad) | check_bad | ~keep_good;
            end

            if (in_header & (word == 4'd3)) begin
                if (ipv6) begin
                    length_good <= (ip_length >= 16'd9) & (ip_length <= 16'd1480);
                end else begin
                    length_good <= (ip_length >= 16'd29) & (ip_length <= 16'd1500);
                end
            end

            if (at_decision) begin
                remaining <= stated_length;
                payload_shift6 <= shift6;
            end else if (in_payload & hold_beat) begin
                remaining <= remaining - 11'd8;
            end

            if (hold_beat) begin
                held_count <= hold_count_next;
            end
        end
    end

    always @(posedge clk) begin
        if (in_header) begin
            ip_length <= ip_length_next;
            session <= session_next;
        end

        if (in_header & (word == 4'd3)) begin
            stated_length <= ipv6 ? ip_length[10:0] - 11'd8 : ip_length[10:0] - 11'd28;
        end

        if (hold_beat) begin
            held <= beat_data;
        end
    end

    // OUTPUT REGISTERS
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            header_valid <= 1'b0;
            payload_valid <= 1'b0;
            payload_bytes <= 4'd0;
            payload_last <= 1'b0;
            payload_short <= 1'b0;
            parser_malformed <= 1'b0;
        end else begin
            header_valid <= at_decision & header_pass;
            payload_valid <= emit;
            payload_bytes <= emit_bytes;
            payload_last <= emit & emit_last;
            payload_short <= emit & emit_short;
            parser_malformed <= malformed_next;
        end
    end

    always @(posedge clk) begin
        if (at_decision) begin
            header_session <= session_next;
            header_sequence <= sequence_next;
            header_length <= stated_length;
        end

        if (emit) begin
            payload_data <= combined & emit_mask;
        end
    end

endmodule

`default_nettype wire
