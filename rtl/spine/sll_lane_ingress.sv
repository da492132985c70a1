// Lane transmit FIFO
module sll_lane_ingress #(
    parameter int DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        beat_valid,
    input  logic        beat_clear,
    input  logic        beat_hold,
    input  logic        beat_flush,
    input  logic [63:0] beat_data,
    input  logic        beat_sof,
    input  logic        beat_eof,
    input  logic        beat_last,
    output logic [3:0]  credit_return,
    output logic        txf_valid,
    output logic [31:0] txf_dword,
    output logic        txf_sof,
    output logic        txf_eof,
    input  logic        txf_ready,
    output logic        flush_out
);

    // Count the bits that index the given number of values
    function automatic int bits_for(input int values);
        int width = 1;
        while ((1 << width) < values) begin
            width++;
        end
        return width;
    endfunction

    localparam int POINTER_BITS = bits_for(DEPTH);
    localparam int COUNT_BITS = bits_for(DEPTH + 1);

    logic [66:0] write_beat;
    logic [66:0] entry [DEPTH];
    logic [DEPTH-1:0] entry_write;
    wire  [DEPTH-1:0] entry_clk;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [POINTER_BITS-1:0] write_pointer_next;
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic        ready_seen;
    logic        upper_half;
    logic [66:0] head;
    logic        head_single;
    logic        send;
    logic        pop;
    logic [3:0]  freed;

    // Pack the beat from the port map
    // Beat fields are sof, eof, last and data, from the top bit down.
    assign write_beat = {beat_sof, beat_eof, beat_last, beat_data};

    // Write the FIFO entries through their own clock gates
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        assign entry_write[i] = beat_valid && write_pointer == i;

        sll_clock_gate u_entry_gate (
            .clk(clk),
            .rst_n(rst_n),
            .enable(entry_write[i]),
            .test_enable(scan_en),
            .gated_clk(entry_clk[i])
        );

        logic [66:0] stored;

        always_ff @(posedge entry_clk[i]) begin
            stored <= write_beat;
        end

        assign entry[i] = stored;
    end

    // Register the lane ready at the lane edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= txf_ready;
        end
    end

    // Split the head beat into dwords
    // A beat that ends a frame with last set carries one dword, in [31:0].
    assign head = entry[read_pointer];
    assign head_single = head[65] && head[64];
    assign send = ready_seen && count != '0 && !beat_clear && !beat_hold && !beat_flush;
    assign pop = send && (upper_half || head_single);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            txf_valid <= 1'b0;
        end else begin
            txf_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (upper_half) begin
            txf_dword <= head[63:32];
            txf_sof <= 1'b0;
            txf_eof <= head[65];
        end else begin
            txf_dword <= head[31:0];
            txf_sof <= head[66];
            txf_eof <= head_single;
        end
    end

    // Track pointers, the half and the fill
    // A clear empties the FIFO before the beat that travels with it is written.
    assign write_pointer_next = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
    assign read_pointer_next = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            upper_half <= 1'b0;
        end else begin
            if (beat_valid) begin
                write_pointer <= write_pointer_next;
            end
            if (beat_clear) begin
                read_pointer <= write_pointer;
                count <= COUNT_BITS'(beat_valid);
                upper_half <= 1'b0;
            end else begin
                if (pop) begin
                    read_pointer <= read_pointer_next;
                end
                count <= count + COUNT_BITS'(beat_valid) - COUNT_BITS'(pop);
                if (send) begin
                    upper_half <= !pop;
                end
            end
        end
    end

    // Return credit for every freed entry
    assign freed = beat_clear ? 4'(count) : {3'd0, pop};

    sll_pipe #(
        .WIDTH(4),
        .STAGES(2)
    ) u_credit_pipe (
        .clk(clk),
        .d(freed),
        .q(credit_return)
    );

    // Pass the flush on to the lane
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_out <= 1'b0;
        end else begin
            flush_out <= beat_flush;
        end
    end

endmodule
