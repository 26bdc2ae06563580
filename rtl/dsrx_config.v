// Configuration command queue, register access, replies and global counters.
`default_nettype none

module dsrx_config #(
    parameter NUM_CHANNELS = 32,
    parameter GATE_BITS    = 4             // registers clocked by one gate
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // COMMANDS
    input  wire        command_valid,
    input  wire [63:0] command_data,

    // REPLIES
    output reg  [31:0] rsp_tdata,
    output reg         rsp_tlast,
    output reg         rsp_tvalid,
    input  wire        rsp_tready,

    // REGISTER BUS
    output reg         register_write,
    output reg         register_read,
    output reg  [15:0] register_address,
    output reg  [31:0] register_write_data,
    input  wire        register_ack,
    input  wire [31:0] register_read_data,

    // SESSION TABLE
    output reg         table_valid,
    input  wire        table_ready,
    output reg         table_insert,
    output reg  [31:0] table_session,
    output reg  [4:0]  table_channel,
    input  wire        table_done,
    input  wire [1:0]  table_result,
    input  wire        table_old_valid,
    input  wire [4:0]  table_old_channel,

    // RESYNCHRONIZATION
    output reg         resync_valid,
    output reg  [4:0]  resync_channel,

    // COUNTER EVENTS
    input  wire        parser_malformed,
    input  wire        lookup_malformed,
    input  wire        lookup_unknown,

    // SC-QAM BRIDGE
    input  wire        d4_load,
    output reg         scq_config_write,
    output reg         scq_config_read,
    output reg  [8:0]  scq_config_address,
    output reg  [31:0] scq_config_data,
    input  wire [31:0] scq_config_read_data
);

    localparam [31:0] BLOCK_ID = 32'h44535258;

    localparam [2:0] OP_NOP    = 3'd0;
    localparam [2:0] OP_WRITE  = 3'd1;
    localparam [2:0] OP_READ   = 3'd2;
    localparam [2:0] OP_INSERT = 3'd3;
    localparam [2:0] OP_DELETE = 3'd4;

    localparam [3:0] EXEC_IDLE        = 4'd0;
    localparam [3:0] EXEC_DISPATCH    = 4'd1;
    localparam [3:0] EXEC_BUS_WAIT    = 4'd2;
    localparam [3:0] EXEC_REPLY       = 4'd3;
    localparam [3:0] EXEC_BRIDGE_SET  = 4'd4;
    localparam [3:0] EXEC_BRIDGE_HOLD = 4'd5;
    localparam [3:0] EXEC_TABLE_SEND  = 4'd6;
    localparam [3:0] EXEC_TABLE_WAIT  = 4'd7;
    localparam [3:0] EXEC_RESYNC_NEW  = 4'd8;
    localparam [3:0] EXEC_RESYNC_OLD  = 4'd9;

    localparam [4:0] REPLY_WORDS = 5'd16;

    // COMMAND FIELDS
    wire [7:0]  command_opcode = command_data[7:0];
    wire [7:0]  command_tag = command_data[15:8];
    wire [15:0] command_address = {command_data[23:16], command_data[31:24]};
    wire [31:0] command_value = {command_data[39:32], command_data[47:40], command_data[55:48], command_data[63:56]};

    reg [2:0] command_op;

    always @(*) begin
        case (command_opcode)
            8'h01:   command_op = OP_WRITE;
            8'h02:   command_op = OP_READ;
            8'h03:   command_op = OP_INSERT;
            8'h04:   command_op = OP_DELETE;
            default: command_op = OP_NOP;
        endcase
    end

    // COMMAND QUEUE
    wire [58:0] queue_entry [0:15];
    reg [3:0]  queue_write_pointer;
    reg [3:0]  queue_read_pointer;
    reg [4:0]  queue_count;
    reg [4:0]  owed_words;

    wire queue_full = queue_count == 5'd16;
    wire reply_room = owed_words <= REPLY_WORDS - 5'd2;
    wire command_accept = command_valid & ~queue_full & ((command_op != OP_READ) | reply_room);
    wire command_refuse = command_valid & ~command_accept;
    wire accept_read = command_accept & (command_op == OP_READ);

    reg  [3:0] exec_state;
    wire queue_pop = (exec_state == EXEC_IDLE) & (queue_count != 5'd0);

    genvar queue_index;
    generate
        for (queue_index = 0; queue_index < 16; queue_index = queue_index + 1) begin : g_queue
            wire [58:0] entry_value;

            dsrx_gated_register #(
                .WIDTH     (59),
                .GATE_BITS (GATE_BITS)
            ) u_entry (
                .clk         (clk),
                .reset_n     (reset_n),
                .test_enable (scan_en),
                .load        (command_accept && (queue_write_pointer == queue_index)),
                .load_data   ({command_op, command_tag, command_address, command_value}),
                .value       (entry_value)
            );

            assign queue_entry[queue_index] = entry_value;
        end
    endgenerate

    // REPLY BUFFER
    wire [31:0] reply_word [0:15];
    reg [3:0]  reply_write_pointer;
    reg [3:0]  reply_read_pointer;
    reg [4:0]  reply_count;

    wire rsp_taken = rsp_tvalid & rsp_tready;
    wire rsp_load = (~rsp_tvalid | rsp_tready) & (reply_count != 5'd0);
    wire reply_push = exec_state == EXEC_REPLY;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_write_pointer <= 4'd0;
            queue_read_pointer <= 4'd0;
            queue_count <= 5'd0;
            owed_words <= 5'd0;
            reply_write_pointer <= 4'd0;
            reply_read_pointer <= 4'd0;
            reply_count <= 5'd0;
            rsp_tvalid <= 1'b0;
            rsp_tlast <= 1'b0;
        end else begin
            if (command_accept) begin
                queue_write_pointer <= queue_write_pointer + 4'd1;
            end
            if (queue_pop) begin
                queue_read_pointer <= queue_read_pointer + 4'd1;
            end
            queue_count <= queue_count + {4'd0, command_accept} - {4'd0, queue_pop};

            owed_words <= owed_words + {3'd0, accept_read, 1'b0} - {4'd0, rsp_taken};

            if (reply_push) begin
                reply_write_pointer <= reply_write_pointer + 4'd2;
            end
            if (rsp_load) begin
                reply_read_pointer <= reply_read_pointer + 4'd1;
                rsp_tlast <= reply_read_pointer[0];
                rsp_tvalid <= 1'b1;
            end else if (rsp_taken) begin
                rsp_tvalid <= 1'b0;
            end
            reply_count <= reply_count + {3'd0, reply_push, 1'b0} - {4'd0, rsp_load};
        end
    end

    // EXECUTION REGISTERS
    wire [2:0]  exec_op;
    wire [7:0]  exec_tag;
    wire [15:0] exec_address;
    wire [31:0] exec_data;
    reg [31:0] reply_data;
    reg [3:0]  wait_count;
    reg        resync_old_pending;
    reg [4:0]  resync_old_channel;

    // Reset unlike other data registers, because every output must be low in core reset.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            rsp_tdata <= 32'd0;
        end else if (rsp_load) begin
            rsp_tdata <= reply_word[reply_read_pointer];
        end
    end

    genvar reply_index;
    generate
        for (reply_index = 0; reply_index < 16; reply_index = reply_index + 1) begin : g_reply
            wire        header = reply_write_pointer == reply_index;
            wire        data = (reply_write_pointer + 4'd1) == reply_index;
            wire [31:0] word_value;

            dsrx_gated_register #(
                .WIDTH     (32),
                .GATE_BITS (GATE_BITS)
            ) u_word (
                .clk         (clk),
                .reset_n     (reset_n),
                .test_enable (scan_en),
                .load        (reply_push && (header || data)),
                .load_data   (header ? {exec_tag, 8'h00, exec_address} : reply_data),
                .value       (word_value)
            );

            assign reply_word[reply_index] = word_value;
        end
    endgenerate

    dsrx_gated_register #(
        .WIDTH     (59),
        .GATE_BITS (GATE_BITS)
    ) u_exec (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (scan_en),
        .load        (queue_pop),
        .load_data   (queue_entry[queue_read_pointer]),
        .value       ({exec_op, exec_tag, exec_address, exec_data})
    );

    // ADDRESS DECODE
    wire [4:0] address_channel = exec_address[8:4];
    wire [3:0] address_register = exec_address[3:0];
    wire channel_block = exec_address[15:9] == 7'b0001000;
    wire scq_channel = {27'd0, address_channel} <= NUM_CHANNELS - 3;
    wire release_register = channel_block & ((address_register == 4'd3) | (address_register == 4'd6));
    wire bridge_read = release_register & scq_channel;
    wire bridge_write = channel_block & (address_register == 4'd3) & scq_channel;
    wire local_register = (exec_address == 16'h0000) | ((exec_address >= 16'h0003) & (exec_address <= 16'h0006));

    // GLOBAL REGISTERS
    reg [15:0] insert_failed;
    reg [1:0]  insert_last;
    reg [15:0] refused_count;
    reg [15:0] unknown_count;
    reg [15:0] malformed_count;

    reg [31:0] local_data;

    always @(*) begin
        case (exec_address[2:0])
            3'd3:    local_data = {14'd0, insert_last, insert_failed};
            3'd4:    local_data = {16'd0, refused_count};
            3'd5:    local_data = {16'd0, unknown_count};
            3'd6:    local_data = {16'd0, malformed_count};
            default: local_data = BLOCK_ID;
        endcase
    end

    wire [1:0]  malformed_events = {1'b0, parser_malformed} + {1'b0, lookup_malformed};
    wire [16:0] malformed_sum = {1'b0, malformed_count} + {15'd0, malformed_events};
    wire        insert_fail = table_result[1];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            insert_failed <= 16'd0;
            insert_last <= 2'd0;
            refused_count <= 16'd0;
            unknown_count <= 16'd0;
            malformed_count <= 16'd0;
        end else begin
            if (command_refuse & (refused_count != 16'hFFFF)) begin
                refused_count <= refused_count + 16'd1;
            end

            if (lookup_unknown & (unknown_count != 16'hFFFF)) begin
                unknown_count <= unknown_count + 16'd1;
            end

            malformed_count <= malformed_sum[16] ? 16'hFFFF : malformed_sum[15:0];

            if ((exec_state == EXEC_TABLE_WAIT) & table_done & table_insert) begin
                insert_last <= table_result;
                if (insert_fail & (insert_failed != 16'hFFFF)) begin
                    insert_failed <= insert_failed + 16'd1;
                end
            end
        end
    end

    // COMMAND EXECUTION
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            exec_state <= EXEC_IDLE;
            wait_count <= 4'd0;
            register_write <= 1'b0;
            register_read <= 1'b0;
            register_address <= 16'd0;
            register_write_data <= 32'd0;
            table_valid <= 1'b0;
            table_insert <= 1'b0;
            table_session <= 32'd0;
            table_channel <= 5'd0;
            resync_valid <= 1'b0;
            resync_channel <= 5'd0;
            resync_old_pending <= 1'b0;
            resync_old_channel <= 5'd0;
            scq_config_write <= 1'b0;
            scq_config_read <= 1'b0;
            scq_config_address <= 9'd0;
            scq_config_data <= 32'd0;
            reply_data <= 32'd0;
        end else begin
            register_write <= 1'b0;
            register_read <= 1'b0;
            resync_valid <= 1'b0;

            case (exec_state)
                EXEC_IDLE: begin
                    if (queue_pop) begin
                        exec_state <= EXEC_DISPATCH;
                    end
                end

                EXEC_DISPATCH: begin
                    register_address <= exec_address;
                    register_write_data <= exec_data;
                    wait_count <= 4'd0;
                    case (exec_op)
                        OP_WRITE: begin
                            if (bridge_write) begin
                                exec_state <= EXEC_BRIDGE_SET;
                            end else begin
                                register_write <= 1'b1;
                                exec_state <= EXEC_IDLE;
                            end
                        end

                        OP_READ: begin
                            if (local_register) begin
                                reply_data <= local_data;
                                exec_state <= EXEC_REPLY;
                            end else if (bridge_read) begin
                                exec_state <= EXEC_BRIDGE_SET;
                            end else if (release_register) begin
                                reply_data <= 32'd0;
                                exec_state <= EXEC_REPLY;
                            end else begin
                                register_read <= 1'b1;
                                exec_state <= EXEC_BUS_WAIT;
                            end
                        end

                        OP_INSERT, OP_DELETE: begin
                            table_valid <= 1'b1;
                            table_insert <= exec_op == OP_INSERT;
                            table_session <= exec_data;
                            table_channel <= exec_address[4:0];
                            exec_state <= EXEC_TABLE_SEND;
                        end

                        default: begin
                            exec_state <= EXEC_IDLE;
                        end
                    endcase
                end

                EXEC_BUS_WAIT: begin
                    wait_count <= wait_count + 4'd1;
                    if (register_ack) begin
                        reply_data <= register_read_data;
                        exec_state <= EXEC_REPLY;
                    end else if (wait_count == 4'd8) begin
                        reply_data <= 32'd0;
                        exec_state <= EXEC_REPLY;
                    end
                end

                EXEC_REPLY: begin
                    exec_state <= EXEC_IDLE;
                end

                // Bridge registers change only at d4_load, so an access is seen in exactly one
                // clk_d4 cycle, and read data is taken at the d4_load that ends it.
                EXEC_BRIDGE_SET: begin
                    if (d4_load) begin
                        scq_config_write <= exec_op == OP_WRITE;
                        scq_config_read <= exec_op == OP_READ;
                        scq_config_address <= {address_channel, address_register};
                        scq_config_data <= exec_data;
                        exec_state <= EXEC_BRIDGE_HOLD;
                    end
                end

                EXEC_BRIDGE_HOLD: begin
                    if (d4_load) begin
                        scq_config_write <= 1'b0;
                        scq_config_read <= 1'b0;
                        reply_data <= scq_config_read_data;
                        exec_state <= (exec_op == OP_READ) ? EXEC_REPLY : EXEC_IDLE;
                    end
                end

                EXEC_TABLE_SEND: begin
                    if (table_ready) begin
                        table_valid <= 1'b0;
                        exec_state <= EXEC_TABLE_WAIT;
                    end
                end

                EXEC_TABLE_WAIT: begin
                    if (table_done) begin
                        resync_old_channel <= table_old_channel;
                        resync_old_pending <= table_old_valid & (~table_insert | (table_old_channel != table_channel));
                        exec_state <= (table_insert & ~insert_fail) ? EXEC_RESYNC_NEW : EXEC_RESYNC_OLD;
                    end
                end

                EXEC_RESYNC_NEW: begin
                    resync_valid <= 1'b1;
                    resync_channel <= table_channel;
                    exec_state <= EXEC_RESYNC_OLD;
                end

                EXEC_RESYNC_OLD: begin
                    if (resync_old_pending) begin
                        resync_valid <= 1'b1;
                        resync_channel <= resync_old_channel;
                    end
                    resync_old_pending <= 1'b0;
                    exec_state <= EXEC_IDLE;
                end

                default: begin
                    exec_state <= EXEC_IDLE;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
