// Skid buffer for a registered valid/ready port
module sll_skid_buffer #(
    parameter int WIDTH = 8,
    parameter int CONTROL_WIDTH = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             in_fire;
    logic             out_free;
    logic             skid_enable;
    logic             skid_clk;

    // Clear the top CONTROL_WIDTH bits of the output in reset
    localparam logic [WIDTH-1:0] CONTROL_CLEAR = {WIDTH{1'b1}} >> CONTROL_WIDTH;

    assign in_fire = in_valid && in_ready;
    assign out_free = out_ready || !out_valid;

    // Move the skid or the input into the output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= skid_valid || in_fire;
        end
    end

    always_ff @(posedge clk) begin
        if (out_free) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (in_fire) begin
                out_data <= in_data;
            end
        end
        if (!rst_n) begin
            out_data <= out_data & CONTROL_CLEAR;
        end
    end

    // Park the input while the output stalls
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (out_free) begin
            skid_valid <= 1'b0;
        end else if (in_fire) begin
            skid_valid <= 1'b1;
        end
    end

    // Clock the skid register only while the output holds a beat and the input may bring one
    // The enable leaves out out_ready, which comes late from the port.
    assign skid_enable = out_valid && in_ready;

    sll_clock_gate u_skid_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(skid_enable),
        .test_enable(test_enable),
        .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        if (!out_free && in_fire) begin
            skid_data <= in_data;
        end
    end

    // Register the upstream ready
    // It stays low in reset so that nothing is taken before the buffer runs.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else if (out_free) begin
            in_ready <= 1'b1;
        end else begin
            in_ready <= !(skid_valid || in_fire);
        end
    end

    // Check that the skid register never loads with its gate closed
    always @(posedge clk) begin
        if (rst_n && !skid_enable) begin
            assert (!(!out_free && in_fire));
        end
    end

endmodule
