// Show-ahead FIFO in flip-flops of any depth, with a registered output word.
`default_nettype none

module dsrx_payload_fifo #(
    parameter WIDTH        = 70,
    parameter DEPTH        = 24,
    parameter ADDRESS_BITS = 5   // enough for DEPTH
) (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    push,
    input  wire [WIDTH-1:0]        push_data,
    input  wire                    pop,
    output reg                     out_valid,
    output reg  [WIDTH-1:0]        out_data,
    output wire [ADDRESS_BITS:0]   level
);

    localparam [ADDRESS_BITS-1:0] LAST = DEPTH - 1;
    localparam [ADDRESS_BITS:0]   FULL = DEPTH;

    reg [WIDTH-1:0]        storage [0:DEPTH-1];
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
    always @(posedge clk) begin
        if (into_storage) begin
            storage[write_pointer] <= push_data;
        end
    end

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
