// Timeout timebase
module sll_timebase (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] period,
    output logic        tick
);

    logic [15:0] count;

    // Count to TIMEBASE, then tick and restart
    // The compare is greater-or-equal so that a period lowered below the count restarts at once.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
            tick <= 1'b0;
        end else if (count >= period) begin
            count <= '0;
            tick <= 1'b1;
        end else begin
            count <= count + 16'd1;
            tick <= 1'b0;
        end
    end

endmodule
