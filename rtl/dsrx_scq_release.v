// SC-QAM release: per-channel pacing, null TS insertion and the SC-QAM output port.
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
    localparam FIFO_DEPTH = 8;
    localparam LAST_WORD = 5'd23;
    localparam REGISTER_RATE = 4'd3;
    localparam REGISTER_UNDERFLOWS = 4'd6;

    // BOUNDARY REGISTERS
    reg        response_valid;
    reg        response_null;
    reg [63:0] response_data;
    reg [31:0] level;
    reg        config_write;
    reg        config_read;
    reg [8:0]  config_address;
    reg [23:0] config_data;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            response_valid <= 1'b0;
            response_null <= 1'b0;
            level <= 32'd0;
            config_write <= 1'b0;
            config_read <= 1'b0;
            config_address <= 9'd0;
            config_data <= 24'd0;
        end else begin
            response_valid <= scq_response_valid;
            response_null <= scq_response_null;
            level <= scq_level;
            config_write <= scq_config_write;
            config_read <= scq_config_read;
            config_address <= scq_config_address;
            config_data <= scq_config_data[23:0];
        end
    end

    always @(posedge clk) begin
        response_data <= scq_response_data;
    end

    wire [4:0] config_channel = config_address[8:4];
    wire [3:0] config_register = config_address[3:0];

    // CHANNEL REGISTERS
    reg [23:0] rate [0:CHANNELS-1];
    reg [15:0] underflows [0:CHANNELS-1];

    // Start responses report underflows one clk_d4 cycle after entry.
    reg        underflow_event;
    reg [4:0]  underflow_channel;
    reg [15:0] underflow_count;

    always @(posedge clk or negedge reset_n) begin : register_update
        integer i;

        if (!reset_n) begin
            for (i = 0; i < CHANNELS; i = i + 1) begin
                rate[i] <= 24'd0;
                underflows[i] <= 16'd0;
            end
        end else begin
            for (i = 0; i < CHANNELS; i = i + 1) begin
                if (config_write && config_register == REGISTER_RATE &&
                    config_channel == i[4:0]) begin
                    rate[i] <= config_data;
                end
                if (underflow_event && underflow_channel == i[4:0]) begin
                    underflows[i] <= underflow_count;
                end
            end
        end
    end

    reg [23:0] selected_rate;
    reg [15:0] selected_underflows;

    always @(*) begin : config_select
        integer i;

        selected_rate = 24'd0;
        selected_underflows = 16'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (config_channel == i[4:0]) begin
                selected_rate = rate[i];
                selected_underflows = underflows[i];
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scq_config_read_data <= 32'd0;
        end else if (config_read) begin
            if (config_register == REGISTER_RATE) begin
                scq_config_read_data <= {8'd0, selected_rate};
            end else if (config_register == REGISTER_UNDERFLOWS) begin
                scq_config_read_data <= {16'd0, selected_underflows};
            end else begin
                scq_config_read_data <= 32'd0;
            end
        end
    end

    // PACING
    reg [23:0]         accumulator [0:CHANNELS-1];
    reg [CHANNELS-1:0] pending;
    reg [CHANNELS-1:0] started;
    reg [CHANNELS-1:0] slot_due;
    reg [25:0]         trim [0:CHANNELS-1];
    reg [25:0]         sum [0:CHANNELS-1];

    reg                pick_valid;
    reg [4:0]          pick_channel;
    reg                pick_take;        // engine takes the picked slot this cycle
    reg                pick_go;          // the picked channel asks its queue

    // The trim of RATE/64 enters as a third operand, negated by inversion and a carry in, so
    // that each channel has a single three-input adder.
    always @(*) begin : pacing_sum
        integer i;

        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (!started[i]) begin
                trim[i] = 26'd0;
            end else if (level[i]) begin
                trim[i] = {8'd0, rate[i][23:6]};
            end else begin
                trim[i] = ~{8'd0, rate[i][23:6]};
            end
            sum[i] = {2'b00, accumulator[i]} + {2'b00, rate[i]} + trim[i] +
                     {25'd0, started[i] && !level[i]};
            slot_due[i] = (sum[i][25:24] != 2'b00);
        end
    end

    always @(posedge clk or negedge reset_n) begin : pacing_update
        integer i;

        if (!reset_n) begin
            for (i = 0; i < CHANNELS; i = i + 1) begin
                accumulator[i] <= 24'd0;
            end
            pending <= {CHANNELS{1'b0}};
            started <= {CHANNELS{1'b0}};
        end else if (domain_reset) begin
            for (i = 0; i < CHANNELS; i = i + 1) begin
                accumulator[i] <= 24'd0;
            end
            pending <= {CHANNELS{1'b0}};
            started <= {CHANNELS{1'b0}};
        end else begin
            for (i = 0; i < CHANNELS; i = i + 1) begin
                accumulator[i] <= sum[i][23:0];
                if (slot_due[i]) begin
                    pending[i] <= 1'b1;
                end else if (pick_take && pick_channel == i[4:0]) begin
                    pending[i] <= 1'b0;
                end
                if (pick_take && pick_go && pick_channel == i[4:0]) begin
                    started[i] <= 1'b1;
                end else if (underflow_event && underflow_channel == i[4:0]) begin
                    started[i] <= 1'b0;
                end
            end
        end
    end

    // ROUND-ROBIN SELECTION
    reg [4:0] last_channel;

    always @(*) begin : round_robin
        integer i;

        pick_valid = 1'b0;
        pick_channel = 5'd0;
        for (i = CHANNELS - 1; i >= 0; i = i - 1) begin
            if (pending[i]) begin
                pick_valid = 1'b1;
                pick_channel = i[4:0];
            end
        end
        for (i = CHANNELS - 1; i >= 0; i = i - 1) begin
            if (pending[i] && i > last_channel) begin
                pick_channel = i[4:0];
            end
        end
        pick_go = 1'b0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (pick_channel == i[4:0]) begin
                pick_go = started[i] || level[i];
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
    reg [3:0]  fifo_count;

    wire credit = ({1'b0, fifo_count} + {1'b0, outstanding}) < FIFO_DEPTH;
    wire issue = busy && !local_null && credit;
    wire local_write = busy && local_null && (outstanding == 4'd0) && (fifo_count < FIFO_DEPTH);
    wire ts_done = (issue || local_write) && (ts_count == LAST_WORD);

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
            last_channel <= 5'd0;
        end else if (domain_reset) begin
            busy <= 1'b0;
            local_null <= 1'b0;
            ts_channel <= 5'd0;
            ts_count <= 5'd0;
            last_channel <= 5'd0;
        end else if (pick_take) begin
            busy <= 1'b1;
            local_null <= !pick_go;
            ts_channel <= pick_channel;
            ts_count <= 5'd0;
            last_channel <= pick_channel;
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

    // REQUEST TAGS
    reg [4:0] tag_channel [0:FIFO_DEPTH-1];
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
            if (issue && !domain_reset) begin
                tag_write_pointer <= tag_write_pointer + 3'd1;
            end
            if (response_valid) begin
                tag_read_pointer <= tag_read_pointer + 3'd1;
            end
            outstanding <= outstanding + {3'd0, issue && !domain_reset} - {3'd0, response_valid};
        end
    end

    always @(posedge clk) begin
        if (issue && !domain_reset) begin
            tag_channel[tag_write_pointer] <= ts_channel;
            tag_start[tag_write_pointer] <= (ts_count == 5'd0);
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
    reg [4:0]  response_index;
    wire [4:0] response_channel = tag_channel[tag_read_pointer];
    wire       response_start = tag_start[tag_read_pointer];
    wire [4:0] word_index = response_start ? 5'd0 : response_index + 5'd1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            response_index <= 5'd0;
            underflow_event <= 1'b0;
            underflow_channel <= 5'd0;
        end else begin
            if (response_valid) begin
                response_index <= word_index;
            end
            underflow_event <= response_valid && response_start && response_null && !discard &&
                               !domain_reset;
            underflow_channel <= response_channel;
        end
    end

    reg [15:0] response_underflows;

    always @(*) begin : underflow_select
        integer i;

        response_underflows = 16'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (response_channel == i[4:0]) begin
                response_underflows = underflows[i];
            end
        end
    end

    always @(posedge clk) begin
        if (response_underflows == 16'hFFFF) begin
            underflow_count <= 16'hFFFF;
        end else begin
            underflow_count <= response_underflows + 16'd1;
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
    reg [63:0] fifo_data [0:FIFO_DEPTH-1];
    reg [4:0]  fifo_channel [0:FIFO_DEPTH-1];
    reg        fifo_sop [0:FIFO_DEPTH-1];
    reg        fifo_eop [0:FIFO_DEPTH-1];
    reg [2:0]  fifo_write_pointer;
    reg [2:0]  fifo_read_pointer;

    wire       response_write = response_valid && !discard && !domain_reset;
    wire       fifo_write = response_write || local_write;
    wire [4:0] write_index = response_write ? word_index : ts_count;
    wire [4:0] write_channel = response_write ? response_channel : ts_channel;
    wire [63:0] write_data = (response_write && !response_null) ? response_data :
                             null_word(write_index);
    wire       fifo_read = (fifo_count != 4'd0) && (!scq_valid || scq_ready);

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
            if (fifo_write) begin
                fifo_write_pointer <= fifo_write_pointer + 3'd1;
            end
            if (fifo_read) begin
                fifo_read_pointer <= fifo_read_pointer + 3'd1;
            end
            fifo_count <= fifo_count + {3'd0, fifo_write} - {3'd0, fifo_read};
        end
    end

    always @(posedge clk) begin
        if (fifo_write) begin
            fifo_data[fifo_write_pointer] <= write_data;
            fifo_channel[fifo_write_pointer] <= write_channel;
            fifo_sop[fifo_write_pointer] <= (write_index == 5'd0);
            fifo_eop[fifo_write_pointer] <= (write_index == LAST_WORD);
        end
    end

    // SC-QAM PORT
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
        end else if (fifo_read) begin
            scq_valid <= 1'b1;
            scq_data <= fifo_data[fifo_read_pointer];
            scq_channel <= fifo_channel[fifo_read_pointer];
            scq_sop <= fifo_sop[fifo_read_pointer];
            scq_eop <= fifo_eop[fifo_read_pointer];
        end else if (scq_ready) begin
            scq_valid <= 1'b0;
        end
    end

endmodule
