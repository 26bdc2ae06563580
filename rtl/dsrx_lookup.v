// Two-way session table with header lookup, inserts and deletes.
`default_nettype none

module dsrx_lookup #(
    parameter NUM_CHANNELS = 32
) (
    input  wire        clk,
    input  wire        reset_n,

    // HEADER RECORD
    input  wire        header_valid,
    input  wire [31:0] header_session,
    input  wire [15:0] header_sequence,
    input  wire [10:0] header_length,

    // LOOKUP RESULT
    output reg         lookup_valid,
    output reg  [1:0]  lookup_kind,
    output reg  [4:0]  lookup_channel,
    output reg  [15:0] lookup_sequence,
    output reg  [5:0]  lookup_cells,
    output reg  [10:0] lookup_length,
    output reg         lookup_unknown,
    output reg         lookup_malformed,

    // TABLE COMMANDS
    input  wire        table_valid,
    output wire        table_ready,
    input  wire        table_insert,
    input  wire [31:0] table_session,
    input  wire [4:0]  table_channel,
    output reg         table_done,
    output reg  [1:0]  table_result,
    output reg         table_old_valid,
    output reg  [4:0]  table_old_channel,

    output reg         init_done
);

    localparam [31:0] CONFIG_SESSION = 32'hFFFFFFFF;

    localparam [1:0] KIND_MISS      = 2'd0;
    localparam [1:0] KIND_HIT       = 2'd1;
    localparam [1:0] KIND_CONFIG    = 2'd2;
    localparam [1:0] KIND_MALFORMED = 2'd3;

    localparam [2:0] TABLE_IDLE   = 3'd0;
    localparam [2:0] TABLE_READ0  = 3'd1;
    localparam [2:0] TABLE_READ1  = 3'd2;
    localparam [2:0] TABLE_WAIT   = 3'd3;
    localparam [2:0] TABLE_DECIDE = 3'd4;
    localparam [2:0] TABLE_WRITE  = 3'd5;

    // HASHES
    function [6:0] hash_way0;
        input [31:0] session;
        begin
            hash_way0 = session[6:0] ^ session[13:7] ^ session[20:14] ^ session[27:21]
                        ^ {3'b000, session[31:28]};
        end
    endfunction

    function [6:0] hash_way1;
        input [31:0] session;
        integer bit_index;
        reg [6:0] crc;
        reg feedback;
        begin
            crc = 7'd0;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback = crc[6] ^ session[bit_index];
                crc = {crc[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
            end
            hash_way1 = crc;
        end
    endfunction

    function channel_exists;
        input [4:0] channel;
        begin
            channel_exists = ({27'd0, channel} <= NUM_CHANNELS - 3) | (channel >= 5'd30);
        end
    endfunction

    // SESSION SRAM
    reg         sram_enable;
    reg         sram_write;
    reg  [7:0]  sram_address;
    reg  [47:0] sram_write_data;
    wire [47:0] sram_read_data;

    dsrx_sram_256x48 u_session (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    wire        entry_valid = sram_read_data[47];
    wire [31:0] entry_session = sram_read_data[46:15];
    wire [4:0]  entry_channel = sram_read_data[14:10];

    // HEADER PIPELINE
    // One register set holds the header in flight. The parser needs at least six beats for
    // an accepted frame, so the next header comes after this one has left in cycle five.
    reg  [3:0]  header_stage;
    reg         record_config;
    reg  [31:0] record_session;
    reg  [15:0] record_sequence;
    reg  [10:0] record_length;
    reg  [6:0]  record_hash1;
    reg         record_mpt_good;
    reg  [5:0]  record_mpt_cells;
    reg  [5:0]  record_psp_cells;
    reg         way0_valid;
    reg  [31:0] way0_session;
    reg  [4:0]  way0_channel;

    wire header_config = header_session == CONFIG_SESSION;
    wire header_read0 = header_valid & ~header_config;
    wire header_read1 = header_stage[0] & ~record_config;
    wire sram_busy = header_read0 | header_read1;

    // MPT LENGTHS
    reg        mpt_good;
    reg [5:0]  mpt_cells;

    always @(*) begin
        mpt_good = 1'b1;
        case (header_length)
            11'd188:  mpt_cells = 6'd3;
            11'd376:  mpt_cells = 6'd6;
            11'd564:  mpt_cells = 6'd9;
            11'd752:  mpt_cells = 6'd12;
            11'd940:  mpt_cells = 6'd15;
            11'd1128: mpt_cells = 6'd18;
            11'd1316: mpt_cells = 6'd21;
            default: begin
                mpt_good = 1'b0;
                mpt_cells = 6'd0;
            end
        endcase
    end

    wire [11:0] psp_round = {1'b0, header_length} + 12'd63;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            header_stage <= 4'd0;
            record_config <= 1'b0;
        end else begin
            header_stage <= {header_stage[2:0], header_valid};
            if (header_valid) begin
                record_config <= header_config;
            end
        end
    end

    always @(posedge clk) begin
        if (header_valid) begin
            record_session <= header_session;
            record_sequence <= header_sequence;
            record_length <= header_length;
            record_hash1 <= hash_way1(header_session);
            record_mpt_good <= mpt_good;
            record_mpt_cells <= mpt_cells;
            record_psp_cells <= psp_round[11:6];
        end

        if (header_stage[2]) begin
            way0_valid <= entry_valid;
            way0_session <= entry_session;
            way0_channel <= entry_channel;
        end
    end

    // HIT AND KIND
    wire       hit0 = way0_valid & (way0_session == record_session);
    wire       hit1 = entry_valid & (entry_session == record_session);
    wire [4:0] hit_channel = hit0 ? way0_channel : entry_channel;
    wire       hit_mpt = hit_channel < 5'd30;

    reg [1:0] result_kind;

    always @(*) begin
        if (record_config) begin
            result_kind = KIND_CONFIG;
        end else if (~hit0 & ~hit1) begin
            result_kind = KIND_MISS;
        end else if (hit_mpt & ~record_mpt_good) begin
            result_kind = KIND_MALFORMED;
        end else begin
            result_kind = KIND_HIT;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_valid <= 1'b0;
            lookup_kind <= KIND_MISS;
            lookup_channel <= 5'd0;
            lookup_cells <= 6'd0;
            lookup_unknown <= 1'b0;
            lookup_malformed <= 1'b0;
        end else begin
            lookup_valid <= header_stage[3];
            lookup_unknown <= header_stage[3] & (result_kind == KIND_MISS);
            lookup_malformed <= header_stage[3] & (result_kind == KIND_MALFORMED);
            if (header_stage[3]) begin
                lookup_kind <= result_kind;
                lookup_channel <= (result_kind == KIND_HIT || result_kind == KIND_MALFORMED) ? hit_channel : 5'd0;
                if (result_kind != KIND_HIT) begin
                    lookup_cells <= 6'd0;
                end else if (hit_mpt) begin
                    lookup_cells <= record_mpt_cells;
                end else begin
                    lookup_cells <= record_psp_cells;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (header_stage[3]) begin
            lookup_sequence <= record_sequence;
            lookup_length <= record_length;
        end
    end

    // TABLE COMMAND STATE
    reg  [2:0]  table_state;
    reg         command_insert;
    reg  [31:0] command_session;
    reg  [4:0]  command_channel;
    reg  [2:0]  table_read_pipe0;
    reg  [2:0]  table_read_pipe1;
    reg         table_got0;
    reg         table_got1;
    reg         table0_valid;
    reg  [31:0] table0_session;
    reg  [4:0]  table0_channel;
    reg         table1_valid;
    reg  [31:0] table1_session;
    reg  [4:0]  table1_channel;
    reg         pending_way;
    reg  [47:0] pending_entry;

    reg         init_active;
    reg  [7:0]  init_count;

    assign table_ready = init_done & (table_state == TABLE_IDLE);

    wire table_free = ~init_active & ~sram_busy;
    wire issue_read0 = table_free & (table_state == TABLE_READ0);
    wire issue_read1 = table_free & (table_state == TABLE_READ1);
    wire issue_write = table_free & (table_state == TABLE_WRITE);

    // INSERT AND DELETE DECISION
    wire match0 = table0_valid & (table0_session == command_session);
    wire match1 = table1_valid & (table1_session == command_session);

    reg       decide_write;
    reg       decide_way;
    reg [1:0] decide_result;
    reg       decide_old_valid;
    reg [4:0] decide_old_channel;

    always @(*) begin
        decide_write = 1'b1;
        decide_way = 1'b0;
        decide_result = 2'd0;
        decide_old_valid = 1'b0;
        decide_old_channel = 5'd0;

        if (match0) begin
            decide_old_valid = 1'b1;
            decide_old_channel = table0_channel;
        end else if (match1) begin
            decide_way = 1'b1;
            decide_result = command_insert ? 2'd1 : 2'd0;
            decide_old_valid = 1'b1;
            decide_old_channel = table1_channel;
        end else if (command_insert & ~table0_valid) begin
            decide_way = 1'b0;
        end else if (command_insert & ~table1_valid) begin
            decide_way = 1'b1;
            decide_result = 2'd1;
        end else begin
            decide_write = 1'b0;
            decide_result = 2'd2;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            table_state <= TABLE_IDLE;
            table_read_pipe0 <= 3'd0;
            table_read_pipe1 <= 3'd0;
            table_got0 <= 1'b0;
            table_got1 <= 1'b0;
            table_done <= 1'b0;
            table_result <= 2'd0;
            table_old_valid <= 1'b0;
            table_old_channel <= 5'd0;
            pending_way <= 1'b0;
        end else begin
            table_done <= 1'b0;
            table_read_pipe0 <= {table_read_pipe0[1:0], issue_read0};
            table_read_pipe1 <= {table_read_pipe1[1:0], issue_read1};

            if (table_read_pipe0[2]) begin
                table_got0 <= 1'b1;
            end
            if (table_read_pipe1[2]) begin
                table_got1 <= 1'b1;
            end

            case (table_state)
                TABLE_IDLE: begin
                    table_got0 <= 1'b0;
                    table_got1 <= 1'b0;
                    if (table_valid & table_ready) begin
                        if (table_insert & ~channel_exists(table_channel)) begin
                            table_done <= 1'b1;
                            table_result <= 2'd3;
                            table_old_valid <= 1'b0;
                            table_old_channel <= 5'd0;
                        end else begin
                            table_state <= TABLE_READ0;
                        end
                    end
                end

                TABLE_READ0: begin
                    if (issue_read0) begin
                        table_state <= TABLE_READ1;
                    end
                end

                TABLE_READ1: begin
                    if (issue_read1) begin
                        table_state <= TABLE_WAIT;
                    end
                end

                TABLE_WAIT: begin
                    if (table_got0 & table_got1) begin
                        table_state <= TABLE_DECIDE;
                    end
                end

                TABLE_DECIDE: begin
                    table_result <= decide_result;
                    table_old_valid <= decide_old_valid;
                    table_old_channel <= decide_old_channel;
                    pending_way <= decide_way;
                    if (decide_write) begin
                        table_state <= TABLE_WRITE;
                    end else begin
                        table_done <= 1'b1;
                        table_state <= TABLE_IDLE;
                    end
                end

                TABLE_WRITE: begin
                    if (issue_write) begin
                        table_done <= 1'b1;
                        table_state <= TABLE_IDLE;
                    end
                end

                default: begin
                    table_state <= TABLE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (table_valid & table_ready) begin
            command_insert <= table_insert;
            command_session <= table_session;
            command_channel <= table_channel;
        end

        if (table_read_pipe0[2]) begin
            table0_valid <= entry_valid;
            table0_session <= entry_session;
            table0_channel <= entry_channel;
        end

        if (table_read_pipe1[2]) begin
            table1_valid <= entry_valid;
            table1_session <= entry_session;
            table1_channel <= entry_channel;
        end

        if (table_state == TABLE_DECIDE) begin
            pending_entry <= command_insert ? {1'b1, command_session, command_channel, 10'd0} : 48'd0;
        end
    end

    // SRAM PORT AND INITIALIZATION
    // Header reads take the port first, so a table command waits for free cycles. The two
    // reads of a header are in consecutive cycles, and no table write can fall between them.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            init_active <= 1'b1;
            init_count <= 8'd0;
            init_done <= 1'b0;
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            sram_address <= 8'd0;
        end else begin
            init_done <= ~init_active;
            sram_enable <= 1'b0;
            sram_write <= 1'b0;

            if (init_active) begin
                sram_enable <= 1'b1;
                sram_write <= 1'b1;
                sram_address <= init_count;
                init_count <= init_count + 8'd1;
                if (init_count == 8'd255) begin
                    init_active <= 1'b0;
                end
            end else if (header_read0) begin
                sram_enable <= 1'b1;
                sram_address <= {1'b0, hash_way0(header_session)};
            end else if (header_read1) begin
                sram_enable <= 1'b1;
                sram_address <= {1'b1, record_hash1};
            end else if (issue_read0) begin
                sram_enable <= 1'b1;
                sram_address <= {1'b0, hash_way0(command_session)};
            end else if (issue_read1) begin
                sram_enable <= 1'b1;
                sram_address <= {1'b1, hash_way1(command_session)};
            end else if (issue_write) begin
                sram_enable <= 1'b1;
                sram_write <= 1'b1;
                sram_address <= {pending_way, pending_way ? hash_way1(command_session) : hash_way0(command_session)};
            end
        end
    end

    always @(posedge clk) begin
        if (init_active) begin
            sram_write_data <= 48'd0;
        end else if (issue_write) begin
            sram_write_data <= pending_entry;
        end
    end

endmodule

`default_nettype wire
