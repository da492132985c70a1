// Saturating event counter
module sll_event_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        event_pulse,
    output logic [15:0] count
);

    logic update;
    logic count_clk;

    // Clock the counter only when it is cleared or counts
    assign update = clear || (event_pulse && count != 16'hFFFF);

    sll_clock_gate u_count_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(update),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    // Clear first, then count the event of the same cycle
    always_ff @(posedge count_clk) begin
        if (!rst_n) begin
            count <= '0;
        end else if (clear) begin
            count <= {15'd0, event_pulse};
        end else begin
            count <= count + 16'd1;
        end
    end

endmodule
