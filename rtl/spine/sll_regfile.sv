// Register file
module sll_regfile (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         access_valid,
    input  logic         access_write,
    input  logic [11:0]  access_addr,
    input  logic [31:0]  access_wdata,
    output logic         access_done,
    output logic [31:0]  access_rdata,
    input  logic [11:0]  lane_state,
    input  logic [3:0]   lane_link_up,
    input  logic [3:0]   lane_idle,
    input  logic [23:0]  lane_window,
    input  logic [7:0]   lane_credit,
    input  logic [3:0]   lane_tx_frame,
    input  logic [3:0]   lane_rx_frame,
    input  logic [3:0]   lane_rx_error,
    input  logic [3:0]   lane_nak,
    input  logic [3:0]   lane_timeout,
    input  logic [3:0]   lane_dropped,
    input  logic [3:0]   lane_protocol_error,
    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic [23:0]  bist_fail_map,
    input  logic [191:0] bist_fail_address,
    output logic         bist_select,
    output logic         bist_lane_select,
    output logic         bist_start,
    output logic         bist_checker,
    output logic [15:0]  timebase,
    output logic [3:0]   lane_enable,
    output logic [63:0]  lane_timeout_ticks,
    output logic [3:0]   lane_flush
);

    localparam logic [31:0] BLOCK_ID = 32'h534C4C31;
    localparam logic [2:0] STATE_CLOSED = 3'd0;

    logic        write_strobe;
    logic        global_page;
    logic        lane_page;
    logic        result_page;
    logic [5:0]  word;
    logic [1:0]  lane_number;
    logic [3:0]  lane_word;
    logic        bist_refused;
    logic        enable_refused;
    logic        flush_refused;
    logic [3:0]  lane_closed;
    logic        all_quiet;
    logic [3:0]  control_write;
    logic [3:0]  timeout_write;
    logic [27:0] counter_clear;
    logic [27:0] counter_event;
    logic [447:0] counter_value;
    logic        select_delayed;
    logic [31:0] global_data;
    logic [31:0] lane_data;
    logic [31:0] result_data;
    logic        access_clk;

    // Decode the address
    assign write_strobe = access_valid && access_write;
    assign global_page = access_addr[11:8] == 4'h0;
    assign lane_page = access_addr[11:8] == 4'h1;
    assign result_page = access_addr[11:8] == 4'h4;
    assign word = access_addr[7:2];
    assign lane_number = access_addr[7:6];
    assign lane_word = access_addr[5:2];

    for (genvar n = 0; n < 4; n++) begin : g_lane_decode
        assign control_write[n] = write_strobe && lane_page && lane_number == n && lane_word == 4'd0;
        assign timeout_write[n] = write_strobe && lane_page && lane_number == n && lane_word == 4'd1;
        assign lane_closed[n] = lane_state[3*n +: 3] == STATE_CLOSED;
    end

    assign all_quiet = lane_enable == 4'b0000 && lane_idle == 4'b1111;

    // Global control and refusals
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_select <= 1'b0;
            bist_refused <= 1'b0;
            enable_refused <= 1'b0;
            flush_refused <= 1'b0;
        end else begin
            if (write_strobe && global_page && word == 6'd1) begin
                if (access_wdata[0] && !bist_select) begin
                    if (all_quiet) begin
                        bist_select <= 1'b1;
                    end else begin
                        bist_refused <= 1'b1;
                    end
                end else if (!access_wdata[0]) begin
                    bist_select <= 1'b0;
                end
            end
            if (write_strobe && global_page && word == 6'd2) begin
                bist_refused <= bist_refused && !access_wdata[1];
                enable_refused <= enable_refused && !access_wdata[2];
                flush_refused <= flush_refused && !access_wdata[3];
            end
            for (int n = 0; n < 4; n++) begin
                if (control_write[n] && access_wdata[0] && bist_select) begin
                    enable_refused <= 1'b1;
                end
                if (control_write[n] && access_wdata[1] && (lane_enable[n] || !lane_closed[n])) begin
                    flush_refused <= 1'b1;
                end
            end
        end
    end

    // Hold the lanes' select until the last command has reached them
    // The sequencer stops as the select register falls, but its last command is still on the way. The lanes' copy falls two cycles later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_delayed <= 1'b0;
            bist_lane_select <= 1'b0;
        end else begin
            select_delayed <= bist_select;
            bist_lane_select <= bist_select || select_delayed;
        end
    end

    // Start the BIST sequencer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
            bist_checker <= 1'b0;
        end else begin
            bist_start <= write_strobe && global_page && word == 6'd4 && access_wdata[0];
            if (write_strobe && global_page && word == 6'd4) begin
                bist_checker <= access_wdata[1];
            end
        end
    end

    // Clock the timebase, the timeouts and the read data only in access cycles
    sll_clock_gate u_access_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(access_valid),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (!rst_n) begin
            timebase <= 16'd1124;
            lane_timeout_ticks <= {4{16'd1000}};
        end else begin
            if (write_strobe && global_page && word == 6'd3) begin
                timebase <= access_wdata[15:0];
            end
            for (int n = 0; n < 4; n++) begin
                if (timeout_write[n]) begin
                    lane_timeout_ticks[16*n +: 16] <= access_wdata[15:0];
                end
            end
        end
    end

    // Lane control and flush
    // A flush is judged on the enable in force before the write, and leaving BIST flushes every lane.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_enable <= '0;
            lane_flush <= '0;
        end else begin
            for (int n = 0; n < 4; n++) begin
                lane_flush[n] <= 1'b0;
                if (control_write[n]) begin
                    lane_enable[n] <= access_wdata[0] && !bist_select;
                    lane_flush[n] <= access_wdata[1] && !lane_enable[n] && lane_closed[n];
                end
            end
            if (write_strobe && global_page && word == 6'd1 && !access_wdata[0] && bist_select) begin
                lane_flush <= 4'b1111;
            end
        end
    end

    // Count lane events
    // Counter k of lane n sits at offset 0x0C + 4 * k.
    assign counter_event = {lane_protocol_error, lane_dropped, lane_timeout, lane_nak,
                            lane_rx_error, lane_rx_frame, lane_tx_frame};

    for (genvar k = 0; k < 7; k++) begin : g_counter_kind
        for (genvar n = 0; n < 4; n++) begin : g_counter_lane
            assign counter_clear[4*k + n] = write_strobe && lane_page && lane_number == n && lane_word == k + 3;

            sll_event_counter u_counter (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .clear(counter_clear[4*k + n]),
                .event_pulse(counter_event[4*k + n]),
                .count(counter_value[16*(4*k + n) +: 16])
            );
        end
    end

    // Select the read data
    always_comb begin
        case (word)
            6'd0: global_data = BLOCK_ID;
            6'd1: global_data = {31'd0, bist_select};
            6'd2: global_data = {28'd0, flush_refused, enable_refused, bist_refused, bist_select};
            6'd3: global_data = {16'd0, timebase};
            6'd5: global_data = {bist_fail_map, 5'd0, |bist_fail_map, bist_done, bist_busy};
            default: global_data = '0;
        endcase
    end

    always_comb begin
        lane_data = '0;
        for (int n = 0; n < 4; n++) begin
            if (lane_number == 2'(n)) begin
                case (lane_word)
                    4'd0: lane_data = {31'd0, lane_enable[n]};
                    4'd1: lane_data = {16'd0, lane_timeout_ticks[16*n +: 16]};
                    4'd2: lane_data = {14'd0, lane_credit[2*n +: 2], 2'd0, lane_window[6*n +: 6],
                                       3'd0, lane_idle[n], lane_link_up[n], lane_state[3*n +: 3]};
                    4'd3: lane_data = {16'd0, counter_value[16*(0 + n) +: 16]};
                    4'd4: lane_data = {16'd0, counter_value[16*(4 + n) +: 16]};
                    4'd5: lane_data = {16'd0, counter_value[16*(8 + n) +: 16]};
                    4'd6: lane_data = {16'd0, counter_value[16*(12 + n) +: 16]};
                    4'd7: lane_data = {16'd0, counter_value[16*(16 + n) +: 16]};
                    4'd8: lane_data = {16'd0, counter_value[16*(20 + n) +: 16]};
                    4'd9: lane_data = {16'd0, counter_value[16*(24 + n) +: 16]};
                    default: lane_data = '0;
                endcase
            end
        end
    end

    always_comb begin
        result_data = '0;
        for (int m = 0; m < 24; m++) begin
            if (word == 6'(m)) begin
                result_data = {22'd0, bist_done, bist_fail_map[m], bist_fail_address[8*m +: 8]};
            end
        end
    end

    // Answer every access one cycle later
    // The read data register has no reset and changes only at an access, which the register crossing relies on.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= access_valid;
        end
    end

    always_ff @(posedge access_clk) begin
        if (access_valid) begin
            if (access_write) begin
                access_rdata <= '0;
            end else if (global_page) begin
                access_rdata <= global_data;
            end else if (lane_page) begin
                access_rdata <= lane_data;
            end else if (result_page) begin
                access_rdata <= result_data;
            end else begin
                access_rdata <= '0;
            end
        end
    end

endmodule
