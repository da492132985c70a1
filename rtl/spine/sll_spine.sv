// Spine logic between the lanes
module sll_spine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         tp0_tx_valid,
    output logic         tp0_tx_ready,
    input  logic [63:0]  tp0_tx_data,
    input  logic         tp0_tx_lane,
    input  logic         tp0_tx_sof,
    input  logic         tp0_tx_eof,
    input  logic         tp0_tx_last,
    output logic [1:0]   tp0_tx_lane_ready,
    output logic         tp0_rx_valid,
    input  logic         tp0_rx_ready,
    output logic [63:0]  tp0_rx_data,
    output logic         tp0_rx_lane,
    output logic         tp0_rx_sof,
    output logic         tp0_rx_eof,
    output logic         tp0_rx_last,
    input  logic [1:0]   tp0_rx_lane_ready,
    input  logic         tp1_tx_valid,
    output logic         tp1_tx_ready,
    input  logic [63:0]  tp1_tx_data,
    input  logic         tp1_tx_lane,
    input  logic         tp1_tx_sof,
    input  logic         tp1_tx_eof,
    input  logic         tp1_tx_last,
    output logic [1:0]   tp1_tx_lane_ready,
    output logic         tp1_rx_valid,
    input  logic         tp1_rx_ready,
    output logic [63:0]  tp1_rx_data,
    output logic         tp1_rx_lane,
    output logic         tp1_rx_sof,
    output logic         tp1_rx_eof,
    output logic         tp1_rx_last,
    input  logic [1:0]   tp1_rx_lane_ready,
    input  logic         scan_en,
    input  logic [10:0]  scan_in,
    output logic [10:0]  scan_out,
    output logic         lane_rst_n,
    output logic [3:0]   lane_txf_valid,
    output logic [127:0] lane_txf_dword,
    output logic [3:0]   lane_txf_sof,
    output logic [3:0]   lane_txf_eof,
    input  logic [3:0]   lane_txf_ready,
    input  logic [3:0]   lane_rxf_valid,
    input  logic [127:0] lane_rxf_dword,
    input  logic [3:0]   lane_rxf_sof,
    input  logic [3:0]   lane_rxf_eof,
    output logic [3:0]   lane_rxf_ready,
    output logic [3:0]   lane_cfg_enable,
    output logic [63:0]  lane_cfg_timeout,
    output logic [3:0]   lane_cfg_flush,
    output logic         lane_tick,
    input  logic [11:0]  lane_sts_state,
    input  logic [3:0]   lane_sts_idle,
    input  logic [3:0]   lane_sts_link_up,
    input  logic [23:0]  lane_sts_window,
    input  logic [7:0]   lane_sts_credit,
    input  logic [3:0]   lane_sts_tx_frame,
    input  logic [3:0]   lane_sts_rx_frame,
    input  logic [3:0]   lane_sts_rx_error,
    input  logic [3:0]   lane_sts_nak,
    input  logic [3:0]   lane_sts_timeout,
    input  logic [3:0]   lane_sts_protocol_error,
    output logic         lane_bist_sel,
    output logic         lane_bist_cmd_valid,
    output logic         lane_bist_cmd_write,
    output logic [7:0]   lane_bist_cmd_addr,
    output logic [1:0]   lane_bist_cmd_data,
    output logic         lane_bist_cmd_clear,
    output logic [2:0]   lane_bist_res_sel,
    input  logic [3:0]   lane_bist_res_fail,
    input  logic [31:0]  lane_bist_res_addr
);

    // Registers on the way to and from the lanes for reset, tick and status
    localparam int LANE_STAGES = 1;

    // Transmit FIFO depth in beats, shared by the port map's credit and the FIFO
    // A beat's credit is out of the port map's count for five cycles, from its pin register until the return pipe
    // hands it back, which at a dword a cycle is up to three beats. The other four are the port map's reserve.
    localparam int TX_DEPTH = 7;

    logic         core_rst_n;
    logic         reg_rst_n_core;
    logic         reg_side_rst_n;
    logic         core_rst_n_reg;
    logic         access_valid;
    logic         access_write;
    logic [11:0]  access_addr;
    logic [31:0]  access_wdata;
    logic         access_done;
    logic [31:0]  access_rdata;
    logic         bist_select;
    logic         bist_lane_select;
    logic         bist_start;
    logic         bist_checker;
    logic         bist_busy;
    logic         bist_done;
    logic [23:0]  bist_fail_map;
    logic [191:0] bist_fail_address;
    logic [3:0]   res_fail;
    logic [31:0]  res_addr;
    logic [15:0]  timebase;
    logic         tick;
    logic [3:0]   lane_enable;
    logic [3:0]   lane_flush;
    logic [3:0]   lane_idle;
    logic [3:0]   spine_idle;
    logic [3:0]   dropped;
    logic [11:0]  state;
    logic [3:0]   link_up;
    logic [3:0]   sts_idle;
    logic [23:0]  window;
    logic [7:0]   credit;
    logic [3:0]   tx_frame;
    logic [3:0]   rx_frame;
    logic [3:0]   rx_error;
    logic [3:0]   nak;
    logic [3:0]   timeout;
    logic [3:0]   protocol_error;
    logic [3:0]   ingress_valid;
    logic [3:0]   ingress_clear;
    logic [3:0]   ingress_hold;
    logic [3:0]   ingress_flush;
    logic [127:0] ingress_data;
    logic [1:0]   ingress_sof;
    logic [1:0]   ingress_eof;
    logic [1:0]   ingress_last;
    logic [15:0]  ingress_credit;
    logic [3:0]   egress_valid;
    logic [255:0] egress_data;
    logic [3:0]   egress_sof;
    logic [3:0]   egress_eof;
    logic [3:0]   egress_last;
    logic [3:0]   egress_take;
    logic [3:0]   egress_flush_done;
    logic [3:0]   egress_quiet;

    // Spine chains are stitched after placement
    assign scan_out = '0;

    sll_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .core_rst_n_sync(core_rst_n),
        .reg_rst_n_core(reg_rst_n_core),
        .reg_rst_n_sync(reg_side_rst_n),
        .core_rst_n_reg(core_rst_n_reg)
    );

    sll_reg_cdc u_reg_cdc (
        .reg_clk(reg_clk),
        .reg_rst_n(reg_side_rst_n),
        .core_rst_n_reg(core_rst_n_reg),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk(clk),
        .rst_n(core_rst_n),
        .reg_rst_n_core(reg_rst_n_core),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_done(access_done),
        .access_rdata(access_rdata)
    );

    // Lane status as the registers see it
    // A lane reads idle only when it is closed and neither it nor the spine holds anything for it.
    for (genvar n = 0; n < 4; n++) begin : g_lane_idle
        assign lane_idle[n] = sts_idle[n] && state[3*n +: 3] == 3'd0 && spine_idle[n];
    end

    sll_regfile u_regfile (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_done(access_done),
        .access_rdata(access_rdata),
        .lane_state(state),
        .lane_link_up(link_up),
        .lane_idle(lane_idle),
        .lane_window(window),
        .lane_credit(credit),
        .lane_tx_frame(tx_frame),
        .lane_rx_frame(rx_frame),
        .lane_rx_error(rx_error),
        .lane_nak(nak),
        .lane_timeout(timeout),
        .lane_dropped(dropped),
        .lane_protocol_error(protocol_error),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_fail_map(bist_fail_map),
        .bist_fail_address(bist_fail_address),
        .bist_select(bist_select),
        .bist_lane_select(bist_lane_select),
        .bist_start(bist_start),
        .bist_checker(bist_checker),
        .timebase(timebase),
        .lane_enable(lane_enable),
        .lane_timeout_ticks(lane_cfg_timeout),
        .lane_flush(lane_flush)
    );

    // Drive the lanes' test select through a kit buffer
    // Mode constraints set case analysis on this buffer's output, never on the select flop.
    BUFx2_ASAP7_75t_L u_bist_sel_buf (
        .A(bist_lane_select),
        .Y(lane_bist_sel)
    );

    // Broadcast one BIST command a cycle to every lane
    // A result returns LANE_STAGES + 2 cycles after its select: two in the lane and the status register on the way back.
    sll_bist_ctrl #(
        .RESULT_DELAY(LANE_STAGES + 2)
    ) u_bist_ctrl (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .select(bist_select),
        .start(bist_start),
        .checkerboard(bist_checker),
        .cmd_valid(lane_bist_cmd_valid),
        .cmd_write(lane_bist_cmd_write),
        .cmd_addr(lane_bist_cmd_addr),
        .cmd_data(lane_bist_cmd_data),
        .cmd_clear(lane_bist_cmd_clear),
        .res_sel(lane_bist_res_sel),
        .res_fail(res_fail),
        .res_addr(res_addr),
        .busy(bist_busy),
        .done(bist_done),
        .fail_map(bist_fail_map),
        .fail_address(bist_fail_address)
    );

    sll_timebase u_timebase (
        .clk(clk),
        .rst_n(core_rst_n),
        .period(timebase),
        .tick(tick)
    );

    // Register the lanes' reset and tick once more
    // One flop each drives all four lanes, which register them again.
    sll_pipe #(
        .WIDTH(2),
        .STAGES(LANE_STAGES)
    ) u_control_pipe (
        .clk(clk),
        .d({core_rst_n, tick}),
        .q({lane_rst_n, lane_tick})
    );

    // Register each lane's status at the lane edge
    // The status changes in few cycles, so its register is clocked only when its input differs from it.
    // That compare covers a single stage, which is what LANE_STAGES gives.
    for (genvar n = 0; n < 4; n++) begin : g_lane_pipe
        logic [27:0] status_in;
        logic [27:0] status_out;
        logic        status_clk;

        assign status_in = {lane_sts_state[3*n +: 3], lane_sts_idle[n], lane_sts_link_up[n], lane_sts_window[6*n +: 6],
                            lane_sts_credit[2*n +: 2], lane_sts_tx_frame[n], lane_sts_rx_frame[n], lane_sts_rx_error[n],
                            lane_sts_nak[n], lane_sts_timeout[n], lane_sts_protocol_error[n],
                            lane_bist_res_fail[n], lane_bist_res_addr[8*n +: 8]};

        sll_clock_gate u_status_gate (
            .clk(clk),
            .rst_n(core_rst_n),
            .enable(status_in != status_out),
            .test_enable(scan_en),
            .gated_clk(status_clk)
        );

        sll_pipe #(
            .WIDTH(28),
            .STAGES(LANE_STAGES)
        ) u_status_pipe (
            .clk(status_clk),
            .d(status_in),
            .q(status_out)
        );

        assign {state[3*n +: 3], sts_idle[n], link_up[n], window[6*n +: 6],
                credit[2*n +: 2], tx_frame[n], rx_frame[n], rx_error[n],
                nak[n], timeout[n], protocol_error[n],
                res_fail[n], res_addr[8*n +: 8]} = status_out;
    end

    // Transport port 0, lanes 0 and 1
    sll_port_map #(
        .TX_DEPTH(TX_DEPTH)
    ) u_port_map0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .bist_select(bist_select),
        .lane_enable(lane_enable[1:0]),
        .lane_flush(lane_flush[1:0]),
        .tx_valid(tp0_tx_valid),
        .tx_ready(tp0_tx_ready),
        .tx_data(tp0_tx_data),
        .tx_lane(tp0_tx_lane),
        .tx_sof(tp0_tx_sof),
        .tx_eof(tp0_tx_eof),
        .tx_last(tp0_tx_last),
        .tx_lane_ready(tp0_tx_lane_ready),
        .rx_valid(tp0_rx_valid),
        .rx_ready(tp0_rx_ready),
        .rx_data(tp0_rx_data),
        .rx_lane(tp0_rx_lane),
        .rx_sof(tp0_rx_sof),
        .rx_eof(tp0_rx_eof),
        .rx_last(tp0_rx_last),
        .rx_lane_ready(tp0_rx_lane_ready),
        .ingress_valid(ingress_valid[1:0]),
        .ingress_clear(ingress_clear[1:0]),
        .ingress_hold(ingress_hold[1:0]),
        .ingress_flush(ingress_flush[1:0]),
        .ingress_data(ingress_data[63:0]),
        .ingress_sof(ingress_sof[0]),
        .ingress_eof(ingress_eof[0]),
        .ingress_last(ingress_last[0]),
        .ingress_credit(ingress_credit[7:0]),
        .egress_valid(egress_valid[1:0]),
        .egress_data(egress_data[127:0]),
        .egress_sof(egress_sof[1:0]),
        .egress_eof(egress_eof[1:0]),
        .egress_last(egress_last[1:0]),
        .egress_take(egress_take[1:0]),
        .egress_flush_done(egress_flush_done[1:0]),
        .egress_quiet(egress_quiet[1:0]),
        .lane_enable_out(lane_cfg_enable[1:0]),
        .dropped(dropped[1:0]),
        .spine_idle(spine_idle[1:0])
    );

    // Transport port 1, lanes 2 and 3
    sll_port_map #(
        .TX_DEPTH(TX_DEPTH)
    ) u_port_map1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .bist_select(bist_select),
        .lane_enable(lane_enable[3:2]),
        .lane_flush(lane_flush[3:2]),
        .tx_valid(tp1_tx_valid),
        .tx_ready(tp1_tx_ready),
        .tx_data(tp1_tx_data),
        .tx_lane(tp1_tx_lane),
        .tx_sof(tp1_tx_sof),
        .tx_eof(tp1_tx_eof),
        .tx_last(tp1_tx_last),
        .tx_lane_ready(tp1_tx_lane_ready),
        .rx_valid(tp1_rx_valid),
        .rx_ready(tp1_rx_ready),
        .rx_data(tp1_rx_data),
        .rx_lane(tp1_rx_lane),
        .rx_sof(tp1_rx_sof),
        .rx_eof(tp1_rx_eof),
        .rx_last(tp1_rx_last),
        .rx_lane_ready(tp1_rx_lane_ready),
        .ingress_valid(ingress_valid[3:2]),
        .ingress_clear(ingress_clear[3:2]),
        .ingress_hold(ingress_hold[3:2]),
        .ingress_flush(ingress_flush[3:2]),
        .ingress_data(ingress_data[127:64]),
        .ingress_sof(ingress_sof[1]),
        .ingress_eof(ingress_eof[1]),
        .ingress_last(ingress_last[1]),
        .ingress_credit(ingress_credit[15:8]),
        .egress_valid(egress_valid[3:2]),
        .egress_data(egress_data[255:128]),
        .egress_sof(egress_sof[3:2]),
        .egress_eof(egress_eof[3:2]),
        .egress_last(egress_last[3:2]),
        .egress_take(egress_take[3:2]),
        .egress_flush_done(egress_flush_done[3:2]),
        .egress_quiet(egress_quiet[3:2]),
        .lane_enable_out(lane_cfg_enable[3:2]),
        .dropped(dropped[3:2]),
        .spine_idle(spine_idle[3:2])
    );

    // Lane FIFOs
    for (genvar n = 0; n < 4; n++) begin : g_lane_fifo
        sll_lane_ingress #(
            .DEPTH(TX_DEPTH)
        ) u_ingress (
            .clk(clk),
            .rst_n(core_rst_n),
            .scan_en(scan_en),
            .beat_valid(ingress_valid[n]),
            .beat_clear(ingress_clear[n]),
            .beat_hold(ingress_hold[n]),
            .beat_flush(ingress_flush[n]),
            .beat_data(ingress_data[64*(n/2) +: 64]),
            .beat_sof(ingress_sof[n/2]),
            .beat_eof(ingress_eof[n/2]),
            .beat_last(ingress_last[n/2]),
            .credit_return(ingress_credit[4*n +: 4]),
            .txf_valid(lane_txf_valid[n]),
            .txf_dword(lane_txf_dword[32*n +: 32]),
            .txf_sof(lane_txf_sof[n]),
            .txf_eof(lane_txf_eof[n]),
            .txf_ready(lane_txf_ready[n]),
            .flush_out(lane_cfg_flush[n])
        );

        sll_lane_egress u_egress (
            .clk(clk),
            .rst_n(core_rst_n),
            .scan_en(scan_en),
            .rxf_valid(lane_rxf_valid[n]),
            .rxf_dword(lane_rxf_dword[32*n +: 32]),
            .rxf_sof(lane_rxf_sof[n]),
            .rxf_eof(lane_rxf_eof[n]),
            .rxf_ready(lane_rxf_ready[n]),
            .flush_in(lane_cfg_flush[n]),
            .beat_valid(egress_valid[n]),
            .beat_data(egress_data[64*n +: 64]),
            .beat_sof(egress_sof[n]),
            .beat_eof(egress_eof[n]),
            .beat_last(egress_last[n]),
            .beat_take(egress_take[n]),
            .flush_done(egress_flush_done[n]),
            .quiet(egress_quiet[n])
        );
    end

endmodule
