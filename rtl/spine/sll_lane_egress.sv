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

    // Count the dwords that the ready of the last cycles may still bring
    // The lane sends a dword only in the second cycle after a cycle in which its rxf_ready was high, one for each such
    // cycle, and the lane-edge register here adds one more: a ready of cycle c brings at most one dword, written in
    // cycle c + 3. The ready of this cycle and of the two before it are therefore still owed room.
    localparam int GRANT_CYCLES = 3;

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
    logic [GRANT_CYCLES-2:0] ready_before;
    logic [1:0]  owed;
    logic [COUNT_BITS:0] fill_owed;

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

    // Grant one dword for each free entry that no earlier ready has claimed
    // The fill after this cycle, plus the dwords that the ready of this cycle and of the two before it may still bring,
    // must leave an entry for the dword that a high ready in the next cycle may bring. A ready that brought no dword
    // claims its entry only until its dword would have been written, so a transport that takes one beat frees the lane
    // at once and the lane keeps delivering while the transport takes beats at any rate.
    assign owed = 2'(rxf_ready) + 2'(ready_before[0]) + 2'(ready_before[1]);
    assign fill_owed = (COUNT_BITS+1)'(count_next) + (COUNT_BITS+1)'(owed);

    // Send the ready up to the lane
    // This single flop gets a whole cycle to reach the lane edge and has no pipeline stage.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rxf_ready <= 1'b0;
            ready_before <= '0;
        end else begin
            rxf_ready <= fill_owed <= (COUNT_BITS+1)'(DEPTH - 1);
            ready_before <= {ready_before[GRANT_CYCLES-3:0], rxf_ready};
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

    // Check the fill only once reset has been seen
    // A gate-level run of the top starts every register at a random value, so the count means nothing before reset.
    // Only the assertion reads these two bits, so synthesis removes them.
    logic reset_seen = 1'b0;
    logic checking = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        checking <= rst_n && reset_seen;
    end

    // Check that no dword arrives without an entry for it
    always @(posedge clk) begin
        if (checking && !write_flush) begin
            assert (count_next <= COUNT_BITS'(DEPTH));
        end
    end

endmodule
