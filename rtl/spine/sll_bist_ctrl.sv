// March C- BIST sequencer
module sll_bist_ctrl #(
    parameter int RESULT_DELAY = 3,
    parameter int DRAIN_CYCLES = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         select,
    input  logic         start,
    input  logic         checkerboard,
    output logic         cmd_valid,
    output logic         cmd_write,
    output logic [7:0]   cmd_addr,
    output logic [1:0]   cmd_data,
    output logic         cmd_clear,
    output logic [2:0]   res_sel,
    input  logic [3:0]   res_fail,
    input  logic [31:0]  res_addr,
    output logic         busy,
    output logic         done,
    output logic [23:0]  fail_map,
    output logic [191:0] fail_address
);

    typedef enum logic [2:0] {
        IDLE,
        CLEAR,
        RUN,
        DRAIN,
        COLLECT,
        FINISH
    } phase_t;

    phase_t      phase;
    logic        background;
    logic [2:0]  element;
    logic        second_op;
    logic [7:0]  count;
    logic [5:0]  wait_count;
    logic        two_ops;
    logic        element_done;
    logic        op_write;
    logic        op_value;
    logic [RESULT_DELAY-1:0] capture;
    logic [3*RESULT_DELAY-1:0] capture_sel;
    logic        clear_results;
    logic [8:0]  verdict [24];

    // Elements 1 to 4 read, then write
    assign two_ops = element != 3'd0 && element != 3'd5;
    assign element_done = count == 8'hFF && (second_op || !two_ops);

    // Look up the operation of the element
    always_comb begin
        op_write = 1'b0;
        op_value = 1'b0;
        case (element)
            3'd0: begin
                op_write = 1'b1;
            end
            3'd1, 3'd3: begin
                op_write = second_op;
                op_value = second_op;
            end
            3'd2, 3'd4: begin
                op_write = second_op;
                op_value = !second_op;
            end
            default: begin
                op_write = 1'b0;
            end
        endcase
    end

    // Step through clear, the six elements, drain and collection
    // Deselecting BIST abandons the run at any step.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            background <= 1'b0;
            element <= '0;
            second_op <= 1'b0;
            count <= '0;
            wait_count <= '0;
            res_sel <= '0;
        end else if (!select) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= done && !busy;
            res_sel <= '0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= CLEAR;
                        busy <= 1'b1;
                        done <= 1'b0;
                        background <= checkerboard;
                    end
                end
                CLEAR: begin
                    phase <= RUN;
                    element <= '0;
                    second_op <= 1'b0;
                    count <= '0;
                end
                RUN: begin
                    second_op <= two_ops && !second_op;
                    if (second_op || !two_ops) begin
                        count <= count + 8'd1;
                    end
                    if (element_done) begin
                        element <= element + 3'd1;
                        if (element == 3'd5) begin
                            phase <= DRAIN;
                            wait_count <= '0;
                        end
                    end
                end
                DRAIN: begin
                    wait_count <= wait_count + 6'd1;
                    if (wait_count == 6'(DRAIN_CYCLES - 1)) begin
                        phase <= COLLECT;
                        res_sel <= '0;
                    end
                end
                COLLECT: begin
                    res_sel <= res_sel + 3'd1;
                    if (res_sel == 3'd5) begin
                        phase <= FINISH;
                        wait_count <= '0;
                    end
                end
                default: begin
                    wait_count <= wait_count + 6'd1;
                    if (wait_count == 6'(RESULT_DELAY)) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Register the broadcast command
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_clear <= 1'b0;
        end else begin
            cmd_valid <= select && phase == RUN;
            cmd_clear <= select && phase == CLEAR;
        end
    end

    always_ff @(posedge clk) begin
        cmd_write <= op_write;
        cmd_data <= {background, op_value};
        if (element == 3'd3 || element == 3'd4) begin
            cmd_addr <= ~count;
        end else begin
            cmd_addr <= count;
        end
    end

    // Delay the capture strobe to match the select and result path
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture <= '0;
        end else begin
            capture <= {capture[RESULT_DELAY-2:0], select && phase == COLLECT};
        end
    end

    always_ff @(posedge clk) begin
        capture_sel <= {capture_sel[3*RESULT_DELAY-4:0], res_sel};
    end

    // Store each collar's verdict, one clock gate for each collar position
    // A passing macro stores address 0 in place of whatever its collar reports.
    assign clear_results = (select && phase == IDLE && start) || (!select && busy);

    for (genvar b = 0; b < 6; b++) begin : g_collar
        logic collar_load;
        logic collar_clk;

        assign collar_load = clear_results || (capture[RESULT_DELAY-1] && capture_sel[3*RESULT_DELAY-1 -: 3] == b);

        sll_clock_gate u_result_gate (
            .clk(clk),
            .rst_n(rst_n),
            .enable(collar_load),
            .test_enable(scan_en),
            .gated_clk(collar_clk)
        );

        for (genvar n = 0; n < 4; n++) begin : g_lane
            logic [8:0] stored;

            always_ff @(posedge collar_clk) begin
                if (!rst_n || clear_results) begin
                    stored <= '0;
                end else begin
                    stored <= {res_fail[n], res_fail[n] ? res_addr[8*n +: 8] : 8'd0};
                end
            end

            assign verdict[6*n + b] = stored;
        end
    end

    for (genvar m = 0; m < 24; m++) begin : g_verdict
        assign fail_map[m] = verdict[m][8];
        assign fail_address[8*m +: 8] = verdict[m][7:0];
    end

endmodule
