// Show-ahead FIFO in flip-flops of any depth, with a registered output word.
`default_nettype none

module dsrx_payload_fifo #(
    parameter WIDTH        = 70,
    parameter DEPTH        = 24,
    parameter ADDRESS_BITS = 5,  // enough for DEPTH
    parameter GATE_BITS    = 0   // storage registers clocked by one gate; 0: no gates, a load multiplexer
) (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    test_enable,
    input  wire                    push,
    input  wire [WIDTH-1:0]        push_data,
    input  wire                    pop,
    output reg                     out_valid,
    output reg  [WIDTH-1:0]        out_data,
    output wire [ADDRESS_BITS:0]   level
);

    localparam [ADDRESS_BITS-1:0] LAST = DEPTH - 1;
    localparam [ADDRESS_BITS:0]   FULL = DEPTH;

    wire [WIDTH-1:0]       storage [0:DEPTH-1];
    reg [ADDRESS_BITS-1:0] write_pointer;
    reg [ADDRESS_BITS-1:0] read_pointer;
    reg [ADDRESS_BITS:0]   stored;

    // HANDSHAKE
    wire take         = !out_valid || pop;
    wire from_storage = take && (stored != 0);
    wire bypass       = take && (stored == 0) && push;
    wire into_storage = push && !bypass && (stored != FULL);

    assign level = stored + {{ADDRESS_BITS{1'b0}}, out_valid};

    // STORAGE
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_storage
            wire load = into_storage && (write_pointer == entry);

            if (GATE_BITS > 0) begin : g_gated
                wire [WIDTH-1:0] word;

                dsrx_gated_register #(
                    .WIDTH     (WIDTH),
                    .GATE_BITS (GATE_BITS)
                ) u_word (
                    .clk         (clk),
                    .reset_n     (reset_n),
                    .test_enable (test_enable),
                    .load        (load),
                    .load_data   (push_data),
                    .value       (word)
                );

                assign storage[entry] = word;
            end else begin : g_loaded
                reg [WIDTH-1:0] word;

                always @(posedge clk) begin
                    if (load) begin
                        word <= push_data;
                    end
                end

                assign storage[entry] = word;
            end
        end
    endgenerate

    // POINTERS
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= {ADDRESS_BITS{1'b0}};
            read_pointer  <= {ADDRESS_BITS{1'b0}};
            stored        <= {(ADDRESS_BITS+1){1'b0}};
            out_valid     <= 1'b0;
        end else begin
            if (into_storage) begin
                write_pointer <= (write_pointer == LAST) ? {ADDRESS_BITS{1'b0}} : write_pointer + 1'b1;
            end

            if (from_storage) begin
                read_pointer <= (read_pointer == LAST) ? {ADDRESS_BITS{1'b0}} : read_pointer + 1'b1;
            end

            if (into_storage && !from_storage) begin
                stored <= stored + 1'b1;
            end else if (from_storage && !into_storage) begin
                stored <= stored - 1'b1;
            end

            if (take) begin
                out_valid <= from_storage || bypass;
            end
        end
    end

    // OUTPUT WORD
    always @(posedge clk) begin
        if (from_storage) begin
            out_data <= storage[read_pointer];
        end else if (bypass) begin
            out_data <= push_data;
        end
    end

endmodule

`default_nettype wire
