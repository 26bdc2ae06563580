// OFDM release: start decisions, packet selection and the OFDM output port.
module dsrx_ofdm_release (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        domain_reset,

    output reg  [63:0] ofdm_data,
    output reg  [7:0]  ofdm_keep,
    output reg         ofdm_channel,
    output reg         ofdm_first,
    output reg         ofdm_last,
    output reg         ofdm_valid,
    input  wire        ofdm_ready,

    output reg         ofdm_request_valid,
    output reg         ofdm_request_channel,
    output reg         ofdm_request_start,
    input  wire        ofdm_response_valid,
    input  wire        ofdm_response_null,
    input  wire [63:0] ofdm_response_data,
    input  wire [7:0]  ofdm_response_keep,
    input  wire        ofdm_response_first,
    input  wire        ofdm_response_last,
    input  wire [1:0]  ofdm_level,
    input  wire [1:0]  ofdm_ready_packet
);

    localparam FIFO_DEPTH = 8;

    // BOUNDARY REGISTERS
    reg        response_valid;
    reg        response_null;
    reg [63:0] response_data;
    reg [7:0]  response_keep;
    reg        response_first;
    reg        response_last;
    reg [1:0]  level;
    reg [1:0]  ready_packet;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            response_valid <= 1'b0;
            response_null <= 1'b0;
            response_first <= 1'b0;
            response_last <= 1'b0;
            level <= 2'b00;
            ready_packet <= 2'b00;
        end else begin
            response_valid <= ofdm_response_valid;
            response_null <= ofdm_response_null;
            response_first <= ofdm_response_first;
            response_last <= ofdm_response_last;
            level <= ofdm_level;
            ready_packet <= ofdm_ready_packet;
        end
    end

    always @(posedge clk) begin
        response_data <= ofdm_response_data;
        response_keep <= ofdm_response_keep;
    end

    // REQUEST ENGINE
    reg        running;            // requests go out for the current packet
    reg        packet_channel;
    reg        start_pending;      // next request opens the packet
    reg        last_channel;
    reg [1:0]  started;
    reg [2:0]  drain_count;        // cycles left to drop responses after a domain reset
    reg [3:0]  outstanding;
    reg [3:0]  fifo_count;

    wire       discard = (drain_count != 3'd0);
    wire       packet_end;
    wire       null_start;
    wire       null_start_channel;

    // At a packet boundary a started channel without a whole packet goes back to waiting.
    wire [1:0] eligible = (started & ready_packet) | (~started & level);
    wire       choose = !running && !discard && !domain_reset && (eligible != 2'b00);
    wire       chosen_channel = (eligible == 2'b11) ? !last_channel : eligible[1];

    wire credit = ({1'b0, fifo_count} + {1'b0, outstanding}) < FIFO_DEPTH;
    wire issue = running && credit && !packet_end && !domain_reset;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            packet_channel <= 1'b0;
            start_pending <= 1'b0;
            last_channel <= 1'b1;
        end else if (domain_reset) begin
            running <= 1'b0;
            packet_channel <= 1'b0;
            start_pending <= 1'b0;
            last_channel <= 1'b1;
        end else if (choose) begin
            running <= 1'b1;
            packet_channel <= chosen_channel;
            start_pending <= 1'b1;
            last_channel <= chosen_channel;
        end else if (running && packet_end) begin
            running <= 1'b0;
        end else if (issue) begin
            start_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            started <= 2'b00;
        end else if (domain_reset) begin
            started <= 2'b00;
        end else begin
            if (!running && !discard) begin
                started <= eligible;
            end
            if (null_start) begin
                started[null_start_channel] <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ofdm_request_valid <= 1'b0;
            ofdm_request_channel <= 1'b0;
            ofdm_request_start <= 1'b0;
        end else begin
            ofdm_request_valid <= issue;
            ofdm_request_channel <= packet_channel;
            ofdm_request_start <= start_pending;
        end
    end

    // REQUEST TAGS
    reg       tag_channel [0:FIFO_DEPTH-1];
    reg       tag_start [0:FIFO_DEPTH-1];
    reg [2:0] tag_write_pointer;
    reg [2:0] tag_read_pointer;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tag_write_pointer <= 3'd0;
            tag_read_pointer <= 3'd0;
            outstanding <= 4'd0;
        end else if (domain_reset || discard) begin
            tag_write_pointer <= 3'd0;
            tag_read_pointer <= 3'd0;
            outstanding <= 4'd0;
        end else begin
            if (issue) begin
                tag_write_pointer <= tag_write_pointer + 3'd1;
            end
            if (response_valid) begin
                tag_read_pointer <= tag_read_pointer + 3'd1;
            end
            outstanding <= outstanding + {3'd0, issue} - {3'd0, response_valid};
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            tag_channel[tag_write_pointer] <= packet_channel;
            tag_start[tag_write_pointer] <= start_pending;
        end
    end

    // The queue may or may not answer requests that meet a domain reset. Responses are
    // dropped for seven cycles after it, which is longer than the response latency.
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
    // Responses after the one with last are null and are dropped until the next start.
    reg  in_packet;
    wire response_live = response_valid && !discard && !domain_reset;
    wire response_start = tag_start[tag_read_pointer];
    wire response_write = response_live && !response_null && (response_start || in_packet);

    assign null_start = response_live && response_start && response_null;
    assign null_start_channel = tag_channel[tag_read_pointer];
    assign packet_end = null_start || (response_write && response_last);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            in_packet <= 1'b0;
        end else if (domain_reset || discard) begin
            in_packet <= 1'b0;
        end else if (response_write) begin
            in_packet <= !response_last;
        end else if (null_start) begin
            in_packet <= 1'b0;
        end
    end

    // OUTPUT FIFO
    reg [63:0] fifo_data [0:FIFO_DEPTH-1];
    reg [7:0]  fifo_keep [0:FIFO_DEPTH-1];
    reg        fifo_channel [0:FIFO_DEPTH-1];
    reg        fifo_first [0:FIFO_DEPTH-1];
    reg        fifo_last [0:FIFO_DEPTH-1];
    reg [2:0]  fifo_write_pointer;
    reg [2:0]  fifo_read_pointer;

    wire fifo_read = (fifo_count != 4'd0) && (!ofdm_valid || ofdm_ready);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fifo_write_pointer <= 3'd0;
            fifo_read_pointer <= 3'd0;
            fifo_count <= 4'd0;
        end else if (domain_reset) begin
            fifo_write_pointer <= 3'd0;
            fifo_read_pointer <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (response_write) begin
                fifo_write_pointer <= fifo_write_pointer + 3'd1;
            end
            if (fifo_read) begin
                fifo_read_pointer <= fifo_read_pointer + 3'd1;
            end
            fifo_count <= fifo_count + {3'd0, response_write} - {3'd0, fifo_read};
        end
    end

    always @(posedge clk) begin
        if (response_write) begin
            fifo_data[fifo_write_pointer] <= response_data;
            fifo_keep[fifo_write_pointer] <= response_keep;
            fifo_channel[fifo_write_pointer] <= tag_channel[tag_read_pointer];
            fifo_first[fifo_write_pointer] <= response_first;
            fifo_last[fifo_write_pointer] <= response_last;
        end
    end

    // OFDM PORT
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ofdm_valid <= 1'b0;
            ofdm_data <= 64'd0;
            ofdm_keep <= 8'd0;
            ofdm_channel <= 1'b0;
            ofdm_first <= 1'b0;
            ofdm_last <= 1'b0;
        end else if (domain_reset) begin
            ofdm_valid <= 1'b0;
            ofdm_data <= 64'd0;
            ofdm_keep <= 8'd0;
            ofdm_channel <= 1'b0;
            ofdm_first <= 1'b0;
            ofdm_last <= 1'b0;
        end else if (fifo_read) begin
            ofdm_valid <= 1'b1;
            ofdm_data <= fifo_data[fifo_read_pointer];
            ofdm_keep <= fifo_keep[fifo_read_pointer];
            ofdm_channel <= fifo_channel[fifo_read_pointer];
            ofdm_first <= fifo_first[fifo_read_pointer];
            ofdm_last <= fifo_last[fifo_read_pointer];
        end else if (ofdm_ready) begin
            ofdm_valid <= 1'b0;
        end
    end

endmodule
