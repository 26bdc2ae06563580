// Random read and write testbench for the five SRAM wrappers against a reference memory.
`timescale 1ns/1ps
module dsrx_sram_tb;

    localparam int CYCLES = 4000;

    reg clk = 1'b0;
    always #4.069 clk = ~clk;

    int errors = 0;

    // SINGLE-PORT STIMULUS
    reg         enable;
    reg         write;
    reg  [8:0]  address;
    reg  [63:0] write_data;

    wire [63:0] data_512x64;
    wire [31:0] data_512x32;
    wire [47:0] data_256x48;
    wire [63:0] data_64x64;

    dsrx_sram_512x64 u_512x64 (
        .clk (clk), .enable (enable), .write (write), .address (address),
        .write_data (write_data), .read_data (data_512x64)
    );

    dsrx_sram_512x32 u_512x32 (
        .clk (clk), .enable (enable), .write (write), .address (address),
        .write_data (write_data[31:0]), .read_data (data_512x32)
    );

    dsrx_sram_256x48 u_256x48 (
        .clk (clk), .enable (enable), .write (write), .address (address[7:0]),
        .write_data (write_data[47:0]), .read_data (data_256x48)
    );

    dsrx_sram_64x64 u_64x64 (
        .clk (clk), .enable (enable), .write (write), .address (address[5:0]),
        .write_data (write_data), .read_data (data_64x64)
    );

    // TWO-PORT STIMULUS
    reg         read_enable;
    reg  [8:0]  read_address;
    reg         write_enable;
    reg  [8:0]  write_address;
    reg  [15:0] link_write_data;
    reg  [15:0] write_mask;
    wire [15:0] link_read_data;

    dsrx_sram_2p_512x16 u_2p_512x16 (
        .clk (clk),
        .read_enable (read_enable), .read_address (read_address), .read_data (link_read_data),
        .write_enable (write_enable), .write_address (write_address),
        .write_data (link_write_data), .write_mask (write_mask)
    );

    // REFERENCE MODELS
    reg [63:0] model_512x64 [0:511];
    reg [31:0] model_512x32 [0:511];
    reg [47:0] model_256x48 [0:255];
    reg [63:0] model_64x64  [0:63];
    reg [15:0] model_link   [0:511];
    reg        written_512  [0:511];
    reg        written_256  [0:255];
    reg        written_64   [0:63];

    // Expected read_data, shifted along a two-stage pipeline.
    reg [63:0] expect_512x64 [0:2];
    reg [31:0] expect_512x32 [0:2];
    reg [47:0] expect_256x48 [0:2];
    reg [63:0] expect_64x64  [0:2];
    reg [15:0] expect_link   [0:2];
    reg        read_valid    [0:2];
    reg        link_valid    [0:2];
    reg        known_512 [0:2];
    reg        known_256 [0:2];
    reg        known_64  [0:2];

    reg [63:0] hold_512x64;
    reg [31:0] hold_512x32;
    reg [47:0] hold_256x48;
    reg [63:0] hold_64x64;
    reg [15:0] hold_link;
    reg        hold_known_512;
    reg        hold_known_256;
    reg        hold_known_64;
    reg        hold_known_link;
    int        reads = 0;
    int        link_reads = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 10) $display("ERROR %0t %s", $time, what);
    endtask

    initial begin
        for (int i = 0; i < 512; i++) begin
            written_512[i] = 1'b0;
            model_link[i] = 16'h0000;
        end
        for (int i = 0; i < 256; i++) written_256[i] = 1'b0;
        for (int i = 0; i < 64; i++) written_64[i] = 1'b0;
        for (int i = 0; i < 3; i++) begin
            read_valid[i] = 1'b0;
            link_valid[i] = 1'b0;
        end
        hold_known_512 = 1'b0;
        hold_known_256 = 1'b0;
        hold_known_64 = 1'b0;
        hold_known_link = 1'b0;

        enable = 1'b0;
        write = 1'b0;
        address = '0;
        write_data = '0;
        read_enable = 1'b0;
        read_address = '0;
        write_enable = 1'b0;
        write_address = '0;
        link_write_data = '0;
        write_mask = '0;

        // Fill the link memory once so that every link read has a known value.
        @(negedge clk);
        for (int i = 0; i < 512; i++) begin
            write_enable = 1'b1;
            write_address = i[8:0];
            link_write_data = 16'(i * 16'h9E37);
            write_mask = 16'hFFFF;
            model_link[i] = link_write_data;
            @(negedge clk);
        end
        write_enable = 1'b0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            // Checks for the values registered at the last edge
            if (read_valid[2] || (cycle > 3)) begin
                if (read_valid[2]) begin
                    hold_512x64 = expect_512x64[2];
                    hold_512x32 = expect_512x32[2];
                    hold_256x48 = expect_256x48[2];
                    hold_64x64 = expect_64x64[2];
                    hold_known_512 = known_512[2];
                    hold_known_256 = known_256[2];
                    hold_known_64 = known_64[2];
                    reads++;
                end
                if (hold_known_512 && data_512x64 !== hold_512x64)
                    fail($sformatf("512x64 got %h expected %h", data_512x64, hold_512x64));
                if (hold_known_512 && data_512x32 !== hold_512x32)
                    fail($sformatf("512x32 got %h expected %h", data_512x32, hold_512x32));
                if (hold_known_256 && data_256x48 !== hold_256x48)
                    fail($sformatf("256x48 got %h expected %h", data_256x48, hold_256x48));
                if (hold_known_64 && data_64x64 !== hold_64x64)
                    fail($sformatf("64x64 got %h expected %h", data_64x64, hold_64x64));
            end
            if (link_valid[2]) begin
                hold_link = expect_link[2];
                hold_known_link = 1'b1;
                link_reads++;
            end
            if (hold_known_link && link_read_data !== hold_link)
                fail($sformatf("2p_512x16 got %h expected %h", link_read_data, hold_link));

            // New single-port access
            enable = ($urandom % 4) != 0;
            write = ($urandom % 2) != 0;
            address = 9'($urandom);
            write_data = {$urandom, $urandom};
            if (enable && !write) begin
                expect_512x64[0] = model_512x64[address];
                expect_512x32[0] = model_512x32[address];
                expect_256x48[0] = model_256x48[address[7:0]];
                expect_64x64[0] = model_64x64[address[5:0]];
                known_512[0] = written_512[address];
                known_256[0] = written_256[address[7:0]];
                known_64[0] = written_64[address[5:0]];
            end
            read_valid[0] = enable && !write;
            if (enable && write) begin
                model_512x64[address] = write_data;
                model_512x32[address] = write_data[31:0];
                model_256x48[address[7:0]] = write_data[47:0];
                model_64x64[address[5:0]] = write_data;
                written_512[address] = 1'b1;
                written_256[address[7:0]] = 1'b1;
                written_64[address[5:0]] = 1'b1;
            end

            // New two-port access, reads see the memory before a write in the same cycle
            read_enable = ($urandom % 3) != 0;
            read_address = 9'($urandom % 64);
            write_enable = ($urandom % 2) != 0;
            write_address = 9'($urandom % 64);
            link_write_data = 16'($urandom);
            write_mask = 16'($urandom);
            if (read_enable && write_enable && read_address == write_address) begin
                read_enable = 1'b0;
            end
            if (read_enable) expect_link[0] = model_link[read_address];
            link_valid[0] = read_enable;
            if (write_enable) begin
                model_link[write_address] = (model_link[write_address] & ~write_mask) |
                                            (link_write_data & write_mask);
            end

            @(negedge clk);
            for (int s = 2; s > 0; s--) begin
                expect_512x64[s] = expect_512x64[s-1];
                expect_512x32[s] = expect_512x32[s-1];
                expect_256x48[s] = expect_256x48[s-1];
                expect_64x64[s] = expect_64x64[s-1];
                expect_link[s] = expect_link[s-1];
                read_valid[s] = read_valid[s-1];
                link_valid[s] = link_valid[s-1];
                known_512[s] = known_512[s-1];
                known_256[s] = known_256[s-1];
                known_64[s] = known_64[s-1];
            end
        end

        if (reads < CYCLES / 8 || link_reads < CYCLES / 4) fail("too few reads checked");
        $display("reads checked %0d, link reads checked %0d", reads, link_reads);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #(CYCLES * 20 * 1ns);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
