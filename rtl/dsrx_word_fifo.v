// Show-ahead FIFO in flip-flops with a registered output word.
`default_nettype none

module dsrx_word_fifo #(
    parameter WIDTH = 8,
    parameter ADDRESS_BITS = 2
) (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    flush,
    input  wire                    push,
    input  wire [WIDTH-1:0]        push_data,
    input  wire                    pop,
    output reg                     out_valid,
    output reg  [WIDTH-1:0]        out_data,
    output wire                    full,
    output wire [ADDRESS_BITS+1:0] level
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    reg [WIDTH-1:0]        storage [0:DEPTH-1];
    reg [ADDRESS_BITS-1:0] write_pointer;
    reg [ADDRESS_BITS-1:0] read_pointer;
    reg [ADDRESS_BITS:0]   stored;

    // HANDSHAKE
    wire take         = out_valid ? pop : 1'b1;
    wire from_storage = take && (stored != 0);
    wire bypass       = take && (stored == 0) && push;
    wire into_storage = push && !bypass && (stored != DEPTH);

    assign full  = (stored == DEPTH) && out_valid;
    assign level = {1'b0, stored} + {{(ADDRESS_BITS+1){1'b0}}, out_valid};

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
        end else if (flush) begin
            write_pointer <= {ADDRESS_BITS{1'b0}};
            read_pointer  <= {ADDRESS_BITS{1'b0}};
            stored        <= {(ADDRESS_BITS+1){1'b0}};
            out_valid     <= 1'b0;
        end else begin
            if (into_storage) begin
                write_pointer <= write_pointer + 1'b1;
            end

            if (from_storage) begin
                read_pointer <= read_pointer + 1'b1;
            end

            stored <= stored + {{ADDRESS_BITS{1'b0}}, into_storage} - {{ADDRESS_BITS{1'b0}}, from_storage};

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
