// Lane receive FIFO
module sll_lane_egress #(
    parameter int ROWS = 4,
    parameter int BLANK_CYCLES = 15
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rxf_valid,
    input  logic [31:0] rxf_dword,
    input  logic        rxf_sof,
    input  logic        rxf_eof,
    output logic        rxf_ready,
    input  logic        flush_in,
    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic        beat_sof,
    output logic        beat_eof,
    output logic        beat_last,
    input  logic        beat_take,
    output logic        flush_done,
    output logic        quiet
);

    // Count the bits that index the given number of values
    function automatic int bits_for(input int values);
        int width = 1;
        while ((1 << width) < values) begin
            width++;
        end
        return width;
    endfunction

    localparam int DEPTH = 2 * ROWS;
    localparam int ROW_BITS = bits_for(ROWS);
    localparam int COUNT_BITS = bits_for(DEPTH + 1);

    // Keep room for every dword that can still arrive after the ready is computed
    // That is the lane's four after its ready falls, one for the ready register and one for the lane-edge register.
    localparam int RESERVE = 6;

    logic [3:0]  blank_count;
    logic        dropping;
    logic        pass;
    logic [35:0] captured;
    logic        write_valid;
    logic        write_flush;
    logic [33:0] write_dword;
    logic [33:0] entry [ROWS][2];
    logic [DEPTH-1:0] entry_write;
    wire  [DEPTH-1:0] entry_clk;
    logic [ROW_BITS-1:0] write_row;
    logic        write_bank;
    logic [ROW_BITS-1:0] read_row;
    logic        read_bank;
    logic [ROW_BITS-1:0] read_row_next;
    logic [ROW_BITS-1:0] even_row;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic [33:0] even_word;
    logic [33:0] odd_word;
    logic [33:0] first;
    logic [32:0] second;
    logic        single;
    logic        pop;
    logic [COUNT_BITS-1:0] fill_if_held;
    logic        room_if_held;
    logic        room_if_one;
    logic        room_if_two;

    // Discard the lane output after a flush
    // The lane may still send the tail of a flushed frame. Its dwords are blanked for BLANK_CYCLES and then dropped until the next sof.
    assign pass = rxf_valid && blank_count == 4'd0 && (!dropping || rxf_sof) && !flush_in;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            blank_count <= '0;
            dropping <= 1'b1;
        end else if (flush_in) begin
            blank_count <= 4'(BLANK_CYCLES);
            dropping <= 1'b1;
        end else if (blank_count != 4'd0) begin
            blank_count <= blank_count - 4'd1;
        end else if (rxf_valid && rxf_sof) begin
            dropping <= 1'b0;
        end
    end

    // Register the lane output at the lane edge
    // Dword fields are valid, flush, sof, eof and the dword, from the top bit down.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            captured[35:34] <= 2'b00;
        end else begin
            captured[35:34] <= {pass, flush_in};
        end
        captured[33:0] <= {rxf_sof, rxf_eof, rxf_dword};
    end

    assign write_valid = captured[35];
    assign write_flush = captured[34];
    assign write_dword = captured[33:0];

    // Write the FIFO entries through their own clock gates
    // Entry {row, bank} holds dword 2 * row + bank of the ring.
    for (genvar r = 0; r < ROWS; r++) begin : g_row
        for (genvar b = 0; b < 2; b++) begin : g_bank
            assign entry_write[2*r + b] = write_valid && write_row == r && write_bank == b;

            sll_clock_gate u_entry_gate (
                .clk(clk),
                .rst_n(rst_n),
                .enable(entry_write[2*r + b]),
                .test_enable(scan_en),
                .gated_clk(entry_clk[2*r + b])
            );

            logic [33:0] stored;

            always_ff @(posedge entry_clk[2*r + b]) begin
                stored <= write_dword;
            end

            assign entry[r][b] = stored;
        end
    end

    // Read the two oldest dwords, one from each bank
    assign read_row_next = read_row == ROW_BITS'(ROWS - 1) ? '0 : read_row + 1'b1;
    assign even_row = read_bank ? read_row_next : read_row;
    assign even_word = entry[even_row][0];
    assign odd_word = entry[read_row][1];
    assign first = read_bank ? odd_word : even_word;
    assign second = read_bank ? even_word[32:0] : odd_word[32:0];

    // Offer them as a beat
    // A dword with eof ends the beat on its own, because a beat never holds two frames.
    assign single = first[32];
    assign beat_valid = !write_flush && (count > COUNT_BITS'(1) || (count == COUNT_BITS'(1) && single));
    assign beat_data = {second[31:0], first[31:0]};
    assign beat_sof = first[33];
    assign beat_eof = single || second[32];
    assign beat_last = single;
    assign pop = beat_valid && beat_take;

    // Track the ring and the fill
    assign count_next = count + COUNT_BITS'(write_valid) - (pop ? (single ? COUNT_BITS'(1) : COUNT_BITS'(2)) : '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_row <= '0;
            write_bank <= 1'b0;
            read_row <= '0;
            read_bank <= 1'b0;
            count <= '0;
        end else if (write_flush) begin
            read_row <= write_row;
            read_bank <= write_bank;
            count <= '0;
        end else begin
            if (write_valid) begin
                write_bank <= !write_bank;
                if (write_bank) begin
                    write_row <= write_row == ROW_BITS'(ROWS - 1) ? '0 : write_row + 1'b1;
                end
            end
            if (pop) begin
                read_bank <= read_bank ^ single;
                if (read_bank || !single) begin
                    read_row <= read_row_next;
                end
            end
            count <= count_next;
        end
    end

    // Compare the fill for each possible pop before the merge decides
    assign fill_if_held = count + COUNT_BITS'(write_valid);
    assign room_if_held = fill_if_held <= COUNT_BITS'(DEPTH - RESERVE);
    assign room_if_one = fill_if_held <= COUNT_BITS'(DEPTH - RESERVE + 1);
    assign room_if_two = fill_if_held <= COUNT_BITS'(DEPTH - RESERVE + 2);

    // Send the ready up to the lane
    // This single flop gets a whole cycle to reach the lane edge and has no pipeline stage, which keeps RESERVE low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rxf_ready <= 1'b0;
        end else if (pop) begin
            rxf_ready <= single ? room_if_one : room_if_two;
        end else begin
            rxf_ready <= room_if_held;
        end
    end

    // Report the flush and an empty path to the port map
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_done <= 1'b0;
            quiet <= 1'b0;
        end else begin
            flush_done <= write_flush;
            quiet <= count == '0 && captured[35:34] == 2'b00;
        end
    end

endmodule
