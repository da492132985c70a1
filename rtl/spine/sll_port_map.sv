// Wide port map
module sll_port_map #(
    parameter int TX_DEPTH = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         bist_select,
    input  logic [1:0]   lane_enable,
    input  logic [1:0]   lane_flush,
    input  logic         tx_valid,
    output logic         tx_ready,
    input  logic [63:0]  tx_data,
    input  logic         tx_lane,
    input  logic         tx_sof,
    input  logic         tx_eof,
    input  logic         tx_last,
    output logic [1:0]   tx_lane_ready,
    output logic         rx_valid,
    input  logic         rx_ready,
    output logic [63:0]  rx_data,
    output logic         rx_lane,
    output logic         rx_sof,
    output logic         rx_eof,
    output logic         rx_last,
    input  logic [1:0]   rx_lane_ready,
    output logic [1:0]   ingress_valid,
    output logic [1:0]   ingress_clear,
    output logic [1:0]   ingress_hold,
    output logic [1:0]   ingress_flush,
    output logic [63:0]  ingress_data,
    output logic         ingress_sof,
    output logic         ingress_eof,
    output logic         ingress_last,
    input  logic [7:0]   ingress_credit,
    input  logic [1:0]   egress_valid,
    input  logic [127:0] egress_data,
    input  logic [1:0]   egress_sof,
    input  logic [1:0]   egress_eof,
    input  logic [1:0]   egress_last,
    output logic [1:0]   egress_take,
    input  logic [1:0]   egress_flush_done,
    input  logic [1:0]   egress_quiet,
    output logic [1:0]   lane_enable_out,
    output logic [1:0]   dropped,
    output logic [1:0]   spine_idle
);

    // Count the bits that index the given number of values
    function automatic int bits_for(input int values);
        int width = 1;
        while ((1 << width) < values) begin
            width++;
        end
        return width;
    endfunction

    localparam int CREDIT_BITS = bits_for(TX_DEPTH + 1);

    // Hold the lane ready low while fewer beats are free than can still arrive
    // Those are the beat in the pin register, the one in the pin, and the transport's two late beats.
    localparam int TX_RESERVE = 4;

    logic        in_valid;
    logic        in_lane;
    logic [63:0] in_data;
    logic        in_sof;
    logic        in_eof;
    logic        in_last;
    logic [1:0]  flush_request;
    logic [1:0]  flush_waiting;
    logic [1:0]  flush_held;
    logic [1:0]  flush_now;
    logic [1:0]  flush_busy;
    logic [1:0]  enable;
    logic [1:0]  tx_open;
    logic [1:0]  tx_taking;
    logic [1:0]  mine;
    logic [1:0]  take;
    logic [CREDIT_BITS-1:0] credit [2];
    logic [CREDIT_BITS-1:0] credit_next [2];
    logic [1:0]  rx_lane_seen;
    logic [1:0]  eligible;
    logic [1:0]  grant;
    logic        last_granted;
    logic        merge_ready;
    logic [1:0]  rx_open;

    // Register the transmit pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_ready <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            tx_ready <= !bist_select;
            in_valid <= tx_valid && tx_ready;
        end
    end

    always_ff @(posedge clk) begin
        in_lane <= tx_lane;
        in_data <= tx_data;
        in_sof <= tx_sof;
        in_eof <= tx_eof;
        in_last <= tx_last;
    end

    // Hold a flush while a received frame of the lane is open on the port
    // The transport has that frame's sof, so the flush waits for its eof. The lane's enable waits with it, because
    // the flush clears the lane's window and credit and must not land in a connection opened meanwhile.
    for (genvar i = 0; i < 2; i++) begin : g_flush
        assign flush_request[i] = lane_flush[i] || flush_waiting[i];
        assign flush_held[i] = flush_request[i] && rx_open[i];
        assign flush_now[i] = flush_request[i] && !rx_open[i];
        assign enable[i] = lane_enable[i] && !flush_held[i];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                flush_waiting[i] <= 1'b0;
                flush_busy[i] <= 1'b0;
            end else begin
                flush_waiting[i] <= flush_held[i];
                if (flush_now[i]) begin
                    flush_busy[i] <= 1'b1;
                end else if (egress_flush_done[i]) begin
                    flush_busy[i] <= 1'b0;
                end
            end
        end
    end

    // Register the enable for the lanes, which sit up the spine from the port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_enable_out <= '0;
        end else begin
            lane_enable_out <= enable;
        end
    end

    // Take or drop each beat a whole frame at a time
    // The enable is sampled at sof, and a flush turns the rest of an open frame into drops when it is taken.
    // Frames that start while a flush waits are taken and kept in the lane FIFO until the flush has landed.
    for (genvar i = 0; i < 2; i++) begin : g_tx_lane
        assign mine[i] = in_valid && in_lane == i;
        assign take[i] = in_sof ? lane_enable[i] : tx_open[i] && tx_taking[i] && !lane_flush[i];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                tx_open[i] <= 1'b0;
                tx_taking[i] <= 1'b0;
            end else if (mine[i]) begin
                tx_open[i] <= !in_eof && (in_sof || tx_open[i]);
                tx_taking[i] <= take[i];
            end else if (lane_flush[i]) begin
                tx_taking[i] <= 1'b0;
            end
        end

        assign credit_next[i] = credit[i] - CREDIT_BITS'(mine[i] && take[i]) + CREDIT_BITS'(ingress_credit[4*i +: 4]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit[i] <= CREDIT_BITS'(TX_DEPTH);
                tx_lane_ready[i] <= 1'b0;
            end else begin
                credit[i] <= credit_next[i];
                tx_lane_ready[i] <= credit_next[i] >= CREDIT_BITS'(TX_RESERVE) && !bist_select;
            end
        end
    end

    // Send taken beats up the spine and count the drops
    // This register is the middle stage of both lanes' transmit pipelines, between the pins and the lane FIFOs.
    // A taken flush clears the FIFO at once, and the FIFO then holds its beats from the lane until the flush lands.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ingress_valid <= '0;
            ingress_clear <= '0;
            ingress_hold <= '0;
            ingress_flush <= '0;
            dropped <= '0;
        end else begin
            ingress_valid <= mine & take;
            ingress_clear <= lane_flush;
            ingress_hold <= flush_held;
            ingress_flush <= flush_now;
            dropped <= mine & ~take;
        end
    end

    always_ff @(posedge clk) begin
        ingress_data <= in_data;
        ingress_sof <= in_sof;
        ingress_eof <= in_eof;
        ingress_last <= in_last;
    end

    // Register the receive lane ready pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_lane_seen <= '0;
        end else begin
            rx_lane_seen <= rx_lane_ready;
        end
    end

    // Merge the lanes beat by beat, round robin
    // From a flush until the egress FIFO is empty a lane offers nothing, because its next beat starts a flushed frame.
    assign eligible = egress_valid & rx_lane_seen & ~flush_now & ~flush_busy & {2{merge_ready}};

    always_comb begin
        grant = 2'b00;
        if (eligible == 2'b11) begin
            grant[0] = last_granted;
            grant[1] = !last_granted;
        end else begin
            grant = eligible;
        end
    end

    assign egress_take = grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_granted <= 1'b1;
        end else if (grant != 2'b00) begin
            last_granted <= grant[1];
        end
    end

    // Track the receive frames open on the port
    for (genvar i = 0; i < 2; i++) begin : g_rx_lane
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                rx_open[i] <= 1'b0;
            end else if (grant[i]) begin
                rx_open[i] <= !egress_eof[i];
            end
        end
    end

    // Clear the marker bits in reset so that no control output is unknown
    sll_skid_buffer #(
        .WIDTH(68),
        .CONTROL_WIDTH(4)
    ) u_rx_skid (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .in_valid(grant != 2'b00),
        .in_ready(merge_ready),
        .in_data(grant[1] ? {egress_last[1], egress_eof[1], egress_sof[1], 1'b1, egress_data[127:64]}
                          : {egress_last[0], egress_eof[0], egress_sof[0], 1'b0, egress_data[63:0]}),
        .out_valid(rx_valid),
        .out_ready(rx_ready),
        .out_data({rx_last, rx_eof, rx_sof, rx_lane, rx_data})
    );

    // Report the lanes that the spine holds nothing for
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spine_idle <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                spine_idle[i] <= credit[i] == CREDIT_BITS'(TX_DEPTH) && !tx_open[i] && !rx_open[i] && egress_quiet[i];
            end
        end
    end

endmodule
